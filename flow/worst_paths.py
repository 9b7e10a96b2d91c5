#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


MODE = "func"

# names of design blocks, first match wins
BLOCKS = {
    "pasni_cvt": [
        (r"u_hit_ingress(\d)\.u_fifo\.u_macro\b", r"hit FIFO \1"),
        (r"u_hit_ingress(\d)\.", r"hit ingress \1"),
        (r"u_merger\.u_geometry\.u_macro\b", "geometry table"),
        (r"u_merger\.(u_geometry|strip|scaled_|origin_|broadcast_|valid[1-4]|end[1-4]|memory_"
         r"|ring_read_stage|geometry_)", "geometry"),
        (r"u_merger\.", "merger"),
        (r"u_decision\.u_cluster_ingress\.u_buffer(\d)\.u_macro\b", r"cluster buffer \1"),
        (r"u_decision\.u_cluster_ingress\.", "cluster ingress"),
        (r"u_decision\.u_top_four\.", "top four"),
        (r"u_decision\.u_match(\d)\.", r"match unit \1"),
        (r"u_decision\.u_decision_output\.", "decision output"),
        (r"u_decision\.", "decision path"),
        (r"u_ring_node\.", "ring node"),
        (r"u_registers\.", "registers"),
        (r"u_(core|ring)_reset_sync\.", r"\1 reset synchronizer"),
        (r"u_tile(\d)\b", r"tile \1"),
        (r"hit([01])_", r"hit link \1 port"),
        (r"cluster_", "cluster port"),
        (r"decision_", "decision port"),
        (r"ring_(in|out)_", "ring port"),
        (r"(core|ring)_rst_n$", "reset port"),
        (r"scan_", "scan port"),
    ],
    "hough_tile": [
        (r"row\[(\d)\]\.u_row\.column\[", r"row \1 counters"),
        (r"row\[(\d)\]\.u_row\.(onehot_|group\[)", r"row \1 bin decode"),
        (r"row\[(\d)\]\.u_row\.", r"row \1 r pipeline"),
        (r"(input_|end_pipeline|scan_select)", "input registers"),
        (r"(bin_entry|read_)", "row select"),
        (r"(group_|best_)", "best bin"),
        (r"candidate_.*\$", "output registers"),
        (r"hit_", "hit port"),
        (r"tile_index", "tile index port"),
        (r"candidate_", "candidate port"),
        (r"core_rst_n$", "reset port"),
        (r"scan_", "scan port"),
    ],
}

BUFFER = re.compile(r"^sg13g2_(buf|dly)")

HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
CONTINUED = re.compile(r"^\s+\((.*)\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
TYPE = re.compile(r"^Path Type: (max|min)$")
NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*(?:\d+\s+{NUMBER}\s+)?{NUMBER}\s+{NUMBER}\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
OTHER_LINE = re.compile(rf"^\s*(?:{NUMBER}\s+)*({NUMBER})\s+(?:[\^v]\s+)?(.+)$")
KNOWN = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \(\w+\)"
                   r"|input external delay|output external delay|clock uncertainty"
                   r"|clock reconvergence pessimism|library (setup|hold|recovery|removal) time"
                   r"|max_delay|min_delay|data required time|data arrival time)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")


def parse_paths(path, side):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    starts = [number for number, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise ReportError(f"{path}: no path in the report")
    for number, line in enumerate(lines[:starts[0]]):
        if line.strip():
            raise ReportError(f"{path}:{number + 1}: text before the first path")
    paths = []
    for start, end in zip(starts, starts[1:] + [len(lines)]):
        paths.append(parse_path(path, lines, start, end, side))
    return paths


def parse_path(path, lines, first, last, side):
    def fail(number, text):
        raise ReportError(f"{path}:{number + 1}: {text}")

    fields = {}
    number = first
    for key in ("Startpoint", "Endpoint"):
        match = HEADER.match(lines[number])
        if not match or match.group(1) != key:
            fail(number, f"expected {key}")
        name, detail = match.group(2), match.group(3)
        if detail is None:
            number += 1
            more = CONTINUED.match(lines[number]) if number < last else None
            if not more:
                fail(number, f"no description of the {key.lower()}")
            detail = more.group(1)
        fields[key] = (name, detail)
        number += 1
    match = GROUP.match(lines[number]) if number < last else None
    if not match:
        fail(number, "expected Path Group")
    group = match.group(1)
    number += 1
    match = TYPE.match(lines[number]) if number < last else None
    if not match:
        fail(number, "expected Path Type")
    if match.group(1) != side:
        fail(number, f"a {match.group(1)} path in a report of {side} paths")

    rules = [number for number in range(number, last) if lines[number].startswith("-----")]
    if len(rules) != 3:
        fail(last - 1, "path is cut short")
    data = []
    arrival = required = slack = None
    for number in range(rules[0] + 1, rules[1]):
        line = lines[number]
        if not line.strip():
            continue
        match = PIN_LINE.match(line)
        if match:
            if arrival is None:
                data.append((match.group(2), match.group(3), float(match.group(1))))
            continue
        match = OTHER_LINE.match(line)
        if not match or not KNOWN.match(match.group(2)):
            fail(number, f"cannot read: {line.strip()}")
        if match.group(2) == "data arrival time" and arrival is None:
            arrival = float(match.group(1))
    for number in range(rules[1] + 1, rules[2]):
        match = OTHER_LINE.match(lines[number])
        if match and match.group(2) == "data required time":
            required = float(match.group(1))
    for number in range(rules[2] + 1, last):
        line = lines[number]
        match = SLACK.match(line)
        if match and slack is None:
            slack = float(match.group(1))
        elif line.strip():
            fail(number, f"unexpected text after the slack: {line.strip()}")
    if arrival is None or required is None or slack is None:
        fail(last - 1, "path has no arrival, required time or slack")
    computed = required - arrival if side == "max" else arrival - required
    if abs(computed - slack) > 0.00015:
        fail(last - 1, f"slack {slack} does not match required {required} and arrival {arrival}")
    if not data or abs(data[-1][2] - arrival) > 0.00015:
        fail(last - 1, "the last pin does not arrive at the data arrival time")

    start = fields["Startpoint"][0]
    end, end_detail = fields["Endpoint"]
    launch = None
    for index, (pin, cell, _) in enumerate(data):
        if pin.startswith(start + "/") or (pin == start and cell == "in"):
            launch = index
            break
    if launch is None:
        fail(first, f"start point {start} not on the path")
    end_pin = data[-1][0]
    if end_pin != end and not end_pin.startswith(end + "/"):
        fail(first, f"path ends at {end_pin}, not at {end}")

    # cells after the launching register or port, up to the end point, clock tree left out
    cells = []
    for pin, cell, _ in data[launch:-1]:
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if instance == start or cell in ("in", "out"):
            continue
        if not cells or cells[-1][0] != instance:
            cells.append((instance, cell))

    if "recovery" in end_detail:
        check = "recovery"
    elif "removal" in end_detail:
        check = "removal"
    elif group == "path delay":
        check = "max delay" if side == "max" else "min delay"
    elif "output port" in end_detail:
        check = "output"
    else:
        check = "setup" if side == "max" else "hold"

    return {
        "start": start,
        "end": end_pin,
        "slack": slack,
        "cells": len(cells),
        "buffers": sum(1 for _, cell in cells if BUFFER.match(cell)),
        "check": check,
        "group": group,
    }


def endpoint_slacks(path, side):
    found = []
    try:
        with path.open() as facts:
            for number, line in enumerate(facts, 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise ReportError(f"{path}:{number}: cannot read: {line.strip()}")
                if fields[1] == side:
                    found.append((float(fields[4]), fields[5], fields[6]))
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not found:
        raise ReportError(f"{path}: no {side} slack in the table")
    return sorted(found)


def corner_folder(folder, prefix):
    timing = folder / "timing" / MODE
    corners = sorted(timing.glob(prefix + "_*")) if timing.is_dir() else []
    if len(corners) != 1:
        raise ReportError(f"{timing}: expected one {prefix} corner, found {len(corners)}")
    return corners[0]


def starts_at(path, source):
    return source == path["start"] or source.startswith(path["start"] + "/")


# A report written in a session of its own has to time every path as the sign-off run did.
def check_slacks(report, paths, ends):
    differ = []
    for path in paths:
        found = [slack for slack, pin, source in ends if pin == path["end"] and starts_at(path, source)]
        line = f"  {path['slack']:.4f} ns  {path['start']} -> {path['end']}"
        if not found:
            differ.append(f"{line}: not in sta.tsv")
            continue
        nearest = min(found, key=lambda slack: abs(slack - path["slack"]))
        if abs(nearest - path["slack"]) > 0.001:
            differ.append(f"{line}: sta.tsv has {nearest:.6f} ns")
    if differ:
        raise ReportError(f"{report}: {len(differ)} of {len(paths)} slacks differ from the sign-off run's "
                          "sta.tsv by more than 1 ps:\n" + "\n".join(differ))


def worst_paths(folder, figures, side, count, own_report=None):
    word = "setup" if side == "max" else "hold"
    corner = corner_folder(folder, "slow" if side == "max" else "fast")
    report = own_report or corner / f"{word}.rpt"
    paths = parse_paths(report, side)
    ends = endpoint_slacks(corner / "sta.tsv", side)

    key = f"{word}_slack_{MODE}_{corner.name}_ns"
    if key not in figures:
        raise ReportError(f"{folder}/report.json: no figure {key}")
    if abs(figures[key] - ends[0][0]) > 0.00001:
        raise ReportError(f"{corner}/sta.tsv: worst {word} slack {ends[0][0]} differs from {key} {figures[key]}")
    if own_report:
        check_slacks(report, paths, ends)
    tolerance = 0.001 if own_report else 0.00006

    # The report lists only the worst few paths of each path group. Every one of the worst
    # endpoints in the timer's full table has to be among them.
    chosen, missing = [], []
    for slack, pin, source in ends[:count]:
        matches = [path for path in paths
                   if path["end"] == pin and starts_at(path, source) and abs(path["slack"] - slack) < tolerance]
        if matches:
            chosen.append(matches[0])
        else:
            missing.append(f"  {slack:.4f} ns  {source} -> {pin}")
    if missing:
        per_group = {}
        for path in paths:
            per_group[path["group"]] = per_group.get(path["group"], 0) + 1
        groups = ", ".join(f"{group} {number}" for group, number in per_group.items())
        raise ReportError(
            f"{report}: holds {len(chosen)} of the {count} worst {word} paths "
            f"({len(paths)} paths, by path group: {groups}); not in it, from sta.tsv:\n" + "\n".join(missing))
    return corner.name, chosen


def block_of(level, name):
    for pattern, label in BLOCKS.get(level, []):
        match = re.match(pattern, name)
        if match:
            return match.expand(label)
    return name.split(".")[0]


def block_column(level, path):
    start = block_of(level, path["start"])
    end = block_of(level, path["end"])
    return start if start == end else f"{start} to {end}"


def literal(text):
    return f"``{text}``"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule]
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return "\n".join(lines)


def read_run(folder):
    try:
        report = json.loads((folder / "report.json").read_text())
        return report["top"], report["figures"]
    except OSError as error:
        raise ReportError(f"{folder}/report.json: {error.strerror}")
    except (ValueError, KeyError) as error:
        raise ReportError(f"{folder}/report.json: cannot read: {error}")


def path_table(folder, level, figures, side, count, own_report=None):
    corner, paths = worst_paths(folder, figures, side, count, own_report)
    rows = []
    for rank, path in enumerate(paths, 1):
        rows.append([rank, literal(path["start"]), literal(path["end"]), path["check"],
                     f"{path['slack']:+.4f}", path["cells"], path["buffers"], block_column(level, path)])
    header = ["Rank", "Start point", "End point", "Check", "Slack (ns)", "Cells", "Buffers", "Block"]
    word = "setup" if side == "max" else "hold"
    return table(f"{level}, {count} worst {word} paths ({MODE}, {corner})", header, rows)


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of a sign-off run, as reStructuredText")
    parser.add_argument("top", type=Path, help="sign-off output folder of the top, e.g. build/signoff/pasni_cvt")
    parser.add_argument("tile", type=Path, help="sign-off output folder of the tile, e.g. build/signoff/hough_tile")
    parser.add_argument("--top-setup", type=int, default=10)
    parser.add_argument("--top-hold", type=int, default=5)
    parser.add_argument("--tile-setup", type=int, default=5)
    parser.add_argument("--tile-hold", type=int, default=5)
    parser.add_argument("--top-setup-report", type=Path,
                        help="the top's setup paths from flow/path_report.tcl instead of setup.rpt")
    arguments = parser.parse_args()

    tables, failures = [], []
    for folder, counts, reports in ((arguments.top, (arguments.top_setup, arguments.top_hold),
                                     (arguments.top_setup_report, None)),
                                    (arguments.tile, (arguments.tile_setup, arguments.tile_hold), (None, None))):
        try:
            level, figures = read_run(folder)
        except ReportError as error:
            failures.append(str(error))
            continue
        for side, count, report in zip(("max", "min"), counts, reports):
            try:
                tables.append(path_table(folder, level, figures, side, count, report))
            except ReportError as error:
                failures.append(str(error))
    if failures:
        for failure in failures:
            print(f"worst_paths.py: {failure}", file=sys.stderr)
        return 1

    command = " ".join(["python3", "flow/worst_paths.py"] + sys.argv[1:])
    print(f".. generated by flow/worst_paths.py: {command}")
    print()
    print("\n\n".join(tables))
    print()
    print(".. end of the part generated by flow/worst_paths.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
