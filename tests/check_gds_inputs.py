#!/usr/bin/env python3
"""check_gds_inputs.py TOP_GDS_STAMP TILE_REPORT TOP_REPORT

The tile GDS that the top's stream merged, the one that the tile's sign-off run judged and the
one that the top's run read must be the same file, and each GDS on disk must still be it.
"""
import hashlib
import json
import sys

TILE_GDS = "build/hough_tile/final.gds"
TOP_GDS = "build/pasni_cvt/final.gds"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp_entries(path):
    entries = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 3 or fields[2] != "-" or len(fields[1]) != 64:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            entries[fields[0]] = fields[1]
    return entries


def report_inputs(path):
    with open(path) as file:
        return json.load(file)["inputs"]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[0])
    stamp, tile_report, top_report = sys.argv[1:]
    try:
        sources = {
            "merged into the top's stream": stamp_entries(stamp)[TILE_GDS],
            "judged by the tile's sign-off": report_inputs(tile_report)[TILE_GDS],
            "read by the top's sign-off": report_inputs(top_report)[TILE_GDS],
            "on disk": sha256(TILE_GDS),
        }
        top = {
            "judged by the top's sign-off": report_inputs(top_report)[TOP_GDS],
            "on disk": sha256(TOP_GDS),
        }
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        sys.exit(f"check_gds_inputs: cannot read {error}")

    failed = False
    for name, digests in ((TILE_GDS, sources), (TOP_GDS, top)):
        for source, digest in digests.items():
            print(f"{name} {source}: {digest}")
        if len(set(digests.values())) != 1:
            print(f"FAIL {name} differs between its sources")
            failed = True
    if failed:
        sys.exit(1)
    print("check_gds_inputs: passed")


if __name__ == "__main__":
    main()
