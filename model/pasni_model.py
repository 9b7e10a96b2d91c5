#!/usr/bin/env python3
"""Bit-exact event-level reference model of Pasni-CVT."""

from dataclasses import dataclass, field

import tables

COSINE = [tables.angle_constants(angle)[0] for angle in range(tables.ANGLES)]
SINE = [tables.angle_constants(angle)[1] for angle in range(tables.ANGLES)]
THETA = [tables.theta_units(angle) for angle in range(tables.ANGLES)]
HALF_ANGLE = [tables.crossing_half_angle(bin_index) for bin_index in range(tables.BINS)]

COUNTER_MAX = 7
CANDIDATES = 4
CLUSTERS_PER_EVENT = 256
NUMBER_MODULUS = 4096
POSITION_MIN = -512
POSITION_MAX = 511

TYPE_DATA = 0
TYPE_END = 1

STATUS_NAMES = (
    "EVENTS_DECIDED",
    "EVENTS_DROPPED",
    "WORDS_RESERVED",
    "CLUSTERS_DROPPED",
    "HITS_OUT_OF_RANGE",
)


@dataclass(frozen=True)
class Thresholds:
    ip_cut: int = 40
    mip_energy_min: int = 20
    mip_energy_max: int = 80
    azimuth_window: int = 12


@dataclass(frozen=True)
class Entry:
    x0: int
    y0: int
    dx: int
    dy: int

    def pack(self):
        return (
            (self.x0 & 0x3FF) << 38
            | (self.y0 & 0x3FF) << 28
            | (self.dx & 0x3FFF) << 14
            | (self.dy & 0x3FFF)
        )

    @staticmethod
    def unpack(value):
        return Entry(
            signed((value >> 38) & 0x3FF, 10),
            signed((value >> 28) & 0x3FF, 10),
            signed((value >> 14) & 0x3FFF, 14),
            signed(value & 0x3FFF, 14),
        )


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# link words

def word_type(word):
    return (word >> 30) & 3


def hit_address(word):
    return (word >> 22) & 0xFF


def hit_strip(word):
    return (word >> 14) & 0xFF


def end_number(word):
    return word & 0xFFF


def cluster_energy(word):
    return (word >> 10) & 0x3FF


def cluster_azimuth(word):
    return word & 0x3FF


def hit_word(address, strip, spare=0):
    return (address & 0xFF) << 22 | (strip & 0xFF) << 14 | (spare & 0x3FFF)


def end_word(number, spare=0):
    return TYPE_END << 30 | (spare & 0x3FFFF) << 12 | (number & 0xFFF)


def cluster_word(energy, azimuth, spare=0):
    return (spare & 0x3FF) << 20 | (energy & 0x3FF) << 10 | (azimuth & 0x3FF)


def is_behind(older, newer):
    return 1 <= (newer - older) % NUMBER_MODULUS <= NUMBER_MODULUS // 2


# arithmetic

def hit_position(entry, strip):
    x = entry.x0 + (strip * entry.dx >> 8)
    y = entry.y0 + (strip * entry.dy >> 8)
    in_range = POSITION_MIN <= x <= POSITION_MAX and POSITION_MIN <= y <= POSITION_MAX
    return x, y, in_range


def radius(x, y, angle):
    return (x * COSINE[angle] >> 9) + (y * SINE[angle] >> 9)


def bin_of(r):
    if -tables.BIN_OFFSET_CM <= r < tables.BIN_OFFSET_CM:
        return (r + tables.BIN_OFFSET_CM) // tables.BIN_WIDTH_CM
    return None


def circular_distance(first, second):
    distance = abs(first - second) % tables.AZIMUTH_UNITS
    return min(distance, tables.AZIMUTH_UNITS - distance)


def crossings(angle, bin_index):
    half = HALF_ANGLE[bin_index]
    if half is None:
        return None
    plus = (THETA[angle] + half) % tables.AZIMUTH_UNITS
    minus = (THETA[angle] - half) % tables.AZIMUTH_UNITS
    return plus, minus


@dataclass
class Candidate:
    angle: int
    bin: int
    upper: int
    lower: int

    @property
    def score(self):
        return self.upper + self.lower


def accumulate(points):
    """Counters per angle as [hemisphere][bin], hemisphere 0 upper, 1 lower."""
    counters = [[[0] * tables.BINS for _ in range(2)] for _ in range(tables.ANGLES)]
    for x, y in points:
        hemisphere = 0 if y >= 0 else 1
        for angle in range(tables.ANGLES):
            bin_index = bin_of(radius(x, y, angle))
            if bin_index is None:
                continue
            row = counters[angle][hemisphere]
            row[bin_index] = min(row[bin_index] + 1, COUNTER_MAX)
    return counters


def best_candidates(counters):
    found = []
    for angle in range(tables.ANGLES):
        upper, lower = counters[angle]
        best = None
        for bin_index in range(tables.BINS):
            if upper[bin_index] == 0 or lower[bin_index] == 0:
                continue
            candidate = Candidate(angle, bin_index, upper[bin_index], lower[bin_index])
            if best is None or candidate.score > best.score:
                best = candidate
        if best is not None:
            found.append(best)
    return found


def top_four(found):
    return sorted(found, key=lambda candidate: (-candidate.score, candidate.angle))[:CANDIDATES]


@dataclass
class Judged:
    candidate: Candidate
    rank: int
    cut: bool
    crosses: bool
    match_plus: bool
    match_minus: bool

    @property
    def vetoes(self):
        return self.cut and self.crosses and self.match_plus and self.match_minus

    def track_bits(self):
        return (
            1 << 23
            | self.candidate.angle << 18
            | self.candidate.bin << 13
            | self.candidate.upper << 10
            | self.candidate.lower << 7
            | int(self.cut) << 6
            | int(self.crosses) << 5
            | int(self.match_plus) << 4
            | int(self.match_minus) << 3
            | int(self.vetoes) << 2
            | self.rank
        )


@dataclass
class Decision:
    number: int
    veto: int
    track: int
    judged: list = field(default_factory=list)

    @property
    def described(self):
        if not self.track >> 23 & 1:
            return None
        return self.judged[self.track & 3]


def judge(candidate, rank, clusters, thresholds):
    centre = tables.bin_centre(candidate.bin)
    cut = abs(centre) >= thresholds.ip_cut
    azimuths = crossings(candidate.angle, candidate.bin)
    match_plus = match_minus = False
    if azimuths is not None:
        plus, minus = azimuths
        for energy, azimuth in clusters:
            if not thresholds.mip_energy_min <= energy <= thresholds.mip_energy_max:
                continue
            if circular_distance(azimuth, plus) <= thresholds.azimuth_window:
                match_plus = True
            if circular_distance(azimuth, minus) <= thresholds.azimuth_window:
                match_minus = True
    return Judged(candidate, rank, cut, azimuths is not None, match_plus, match_minus)


def decide_event(number, points, clusters, thresholds):
    """points: in-range (x, y) of the event; clusters: (energy, azimuth), at most 256."""
    ranked = top_four(best_candidates(accumulate(points)))
    judged = [judge(candidate, rank, clusters, thresholds) for rank, candidate in enumerate(ranked)]
    vetoing = [entry for entry in judged if entry.vetoes]
    track = (number & 0xFF) << 24
    if vetoing:
        track |= vetoing[0].track_bits()
    elif judged:
        track |= judged[0].track_bits()
    return Decision(number, int(bool(vetoing)), track, judged)


# event streams

@dataclass
class LinkEvent:
    number: int
    items: list


def split_hit_link(words):
    """Events of one hit link as (address, strip) lists; words after the last end are left out."""
    events = []
    items = []
    reserved = 0
    for word in words:
        kind = word_type(word)
        if kind == TYPE_DATA:
            items.append((hit_address(word), hit_strip(word)))
        elif kind == TYPE_END:
            events.append(LinkEvent(end_number(word), items))
            items = []
        else:
            reserved += 1
    return events, reserved


def split_cluster_link(words):
    events = []
    items = []
    reserved = 0
    dropped = 0
    for word in words:
        kind = word_type(word)
        if kind == TYPE_DATA:
            if len(items) < CLUSTERS_PER_EVENT:
                items.append((cluster_energy(word), cluster_azimuth(word)))
            else:
                dropped += 1
        elif kind == TYPE_END:
            events.append(LinkEvent(end_number(word), items))
            items = []
        else:
            reserved += 1
    return events, reserved, dropped


@dataclass
class MergedEvent:
    number: int
    other_number: int
    hits: list
    discarded: bool
    fate: str = ""
    decision: Decision = None


def pair_hit_links(events0, events1):
    """Merged events in issue order; a mismatch discards and the link behind drops through."""
    merged = []
    index0 = index1 = 0
    while index0 < len(events0) and index1 < len(events1):
        first = events0[index0]
        second = events1[index1]
        index0 += 1
        index1 += 1
        hits = first.items + second.items
        if first.number == second.number:
            merged.append(MergedEvent(first.number, second.number, hits, False))
            continue
        merged.append(MergedEvent(first.number, second.number, hits, True, "discarded"))
        if is_behind(first.number, second.number):
            index0 = drop_through(events0, index0, second.number)
        else:
            index1 = drop_through(events1, index1, first.number)
    return merged


def drop_through(events, index, target):
    while index < len(events):
        number = events[index].number
        index += 1
        if number == target or not is_behind(number, target):
            break
    return index


@dataclass
class RunResult:
    decisions: list
    merged: list
    status: dict
    thresholds_seen: list


def run(hit0_words, hit1_words, cluster_words, geometry, thresholds=Thresholds(), threshold_changes=()):
    """Ordered decisions of the block for three link word sequences.

    geometry maps an entry address to an Entry.  threshold_changes is a list of
    (event number, Thresholds): the first merged event with that number, after
    the previous change, samples the new thresholds.
    """
    events0, reserved0 = split_hit_link(hit0_words)
    events1, reserved1 = split_hit_link(hit1_words)
    cluster_events, reserved_clusters, clusters_dropped = split_cluster_link(cluster_words)
    status = dict.fromkeys(STATUS_NAMES, 0)
    status["WORDS_RESERVED"] = reserved0 + reserved1 + reserved_clusters
    status["CLUSTERS_DROPPED"] = clusters_dropped

    merged = pair_hit_links(events0, events1)
    changes = list(threshold_changes)
    current = thresholds
    thresholds_seen = []
    decisions = []
    cluster_index = 0
    waiting = False
    for event in merged:
        points = []
        for address, strip in event.hits:
            x, y, in_range = hit_position(geometry[address], strip)
            if in_range:
                points.append((x, y))
            else:
                status["HITS_OUT_OF_RANGE"] += 1

        if changes and changes[0][0] == event.number:
            current = changes.pop(0)[1]
        thresholds_seen.append((event.number, current))

        if event.discarded:
            status["EVENTS_DROPPED"] += 1
            continue
        if waiting:
            event.fate = "waiting"
            continue

        while cluster_index < len(cluster_events):
            cluster_event = cluster_events[cluster_index]
            if cluster_event.number == event.number:
                cluster_index += 1
                event.decision = decide_event(event.number, points, cluster_event.items, current)
                event.fate = "decided"
                decisions.append(event.decision)
                status["EVENTS_DECIDED"] += 1
                break
            if is_behind(cluster_event.number, event.number):
                cluster_index += 1
                status["EVENTS_DROPPED"] += 1
                continue
            event.fate = "no clusters"
            status["EVENTS_DROPPED"] += 1
            break
        else:
            # no complete cluster event left, so this and every later event waits
            event.fate = "waiting"
            waiting = True

    return RunResult(decisions, merged, status, thresholds_seen)
