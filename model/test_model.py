#!/usr/bin/env python3
"""Hand-worked checks of the reference model arithmetic and event pairing."""

import sys
import traceback

import pasni_model as model
from pasni_model import Candidate, Entry, Thresholds


def test_angle_constants():
    # 512 cos 7.5 deg = 507.62, 512 sin 7.5 deg = 66.83
    assert len(model.COSINE) == len(model.SINE) == len(model.THETA) == 24
    assert (model.COSINE[1], model.SINE[1]) == (508, 67)
    assert (model.COSINE[12], model.SINE[12]) == (0, 512)
    assert (model.COSINE[23], model.SINE[23]) == (-508, 67)
    # 23 * 512 / 24 = 490.67
    assert model.THETA[23] == 491


def test_floor_of_negative_products():
    # 3 * -100 / 256 = -1.17 and 3 * -1 / 256 = -0.01
    assert model.hit_position(Entry(0, 0, -100, -1), 3) == (-2, -1, True)
    # -1 * 508 / 512 and -1 * 67 / 512 both floor to -1
    assert model.radius(-1, -1, 1) == -2
    # -322 * 508 / 512 = -319.48, -3 * 67 / 512 = -0.39
    assert model.radius(-322, -3, 1) == -321
    assert model.radius(-322, 3, 1) == -320


def test_position_range():
    assert model.hit_position(Entry(399, 0, 2048, 0), 14) == (511, 0, True)
    assert model.hit_position(Entry(399, 0, 2048, 0), 15) == (519, 0, False)
    assert model.hit_position(Entry(-400, 0, -2048, 0), 14) == (-512, 0, True)
    assert model.hit_position(Entry(0, -400, 0, -2048), 15) == (0, -520, False)


def test_bin_edges():
    assert model.bin_of(-320) == 0
    assert model.bin_of(-301) == 0
    assert model.bin_of(-300) == 1
    assert model.bin_of(-1) == 15
    assert model.bin_of(0) == 16
    assert model.bin_of(319) == 31
    assert model.bin_of(-321) is None
    assert model.bin_of(320) is None


def test_saturation():
    points = [(100, 5)] * 9 + [(100, -5)] * 2
    counters = model.accumulate(points)
    assert counters[0][0][21] == 7
    assert counters[0][1][21] == 2
    best = {candidate.angle: candidate for candidate in model.best_candidates(counters)}
    assert best[0].score == 9


def test_tie_to_lowest_bin():
    points = [(100, 5), (100, -5), (-100, 5), (-100, -5)]
    best = {candidate.angle: candidate for candidate in model.best_candidates(model.accumulate(points))}
    assert (best[0].bin, best[0].upper, best[0].lower) == (11, 1, 1)


def test_tie_to_lower_angle():
    found = [Candidate(5, 3, 3, 3), Candidate(2, 7, 4, 2), Candidate(9, 1, 4, 4),
             Candidate(1, 0, 1, 1), Candidate(3, 30, 5, 1)]
    assert [candidate.angle for candidate in model.top_four(found)] == [9, 2, 3, 5]


def test_crossings_and_wrap():
    # bin 19 is r = 70 cm, arccos(70 / 150) = 62.18 deg = 176.9 units
    assert model.crossings(0, 19) == (177, 847)
    # bin 22 is r = 130 cm, arccos(130 / 150) = 29.93 deg = 85.1 units; 43 - 85 wraps to 982
    assert model.crossings(2, 22) == (128, 982)
    # theta of angle 4 is 85.33 units, so its minus crossing at bin 22 falls on 0
    assert model.crossings(4, 22) == (170, 0)
    assert model.crossings(5, 8) is None
    assert model.crossings(5, 23) is None
    assert model.circular_distance(1020, 5) == 9
    assert model.circular_distance(5, 1020) == 9
    assert model.circular_distance(0, 512) == 512


def test_match_across_wrap():
    # crossings 170 and 0, each cluster 12 units away, the first across the wrap
    candidate = Candidate(4, 22, 4, 4)
    clusters = [(30, 1012), (80, 158)]
    assert model.judge(candidate, 0, clusters, Thresholds()).vetoes
    narrow = model.judge(candidate, 0, clusters, Thresholds(azimuth_window=11))
    assert (narrow.match_plus, narrow.match_minus) == (False, False)
    low = model.judge(candidate, 0, [(19, 1012), (81, 158)], Thresholds())
    assert (low.match_plus, low.match_minus) == (False, False)
    near = model.judge(Candidate(4, 15, 4, 4), 0, clusters, Thresholds())
    assert not near.cut and near.crosses


def test_track_word():
    # both hits at r = 70 for angle 0 only, every other angle puts them 53 cm or more apart
    points = [(70, 200), (70, -200)]
    decision = model.decide_event(0x123, points, [(30, 180), (50, 850)], Thresholds())
    assert decision.veto == 1
    assert decision.track == 0x238264FC
    missing = model.decide_event(0x123, points, [(30, 180)], Thresholds())
    assert (missing.veto, missing.track) == (0, 0x238264F0)
    assert model.decide_event(0x1FF, [], [], Thresholds()).track == 0xFF000000


def test_number_order():
    assert model.is_behind(4095, 0)
    assert not model.is_behind(0, 4095)
    assert model.is_behind(0, 2048)
    assert model.is_behind(2048, 0)
    assert not model.is_behind(0, 2049)
    assert not model.is_behind(7, 7)


GEOMETRY = {0: Entry(0, 0, 256, 0), 1: Entry(0, -10, 256, 0)}


def event(number, strip=100):
    return [model.hit_word(0, strip), model.hit_word(1, strip), model.end_word(number)]


def clusters(*numbers):
    words = []
    for number in numbers:
        words += [model.cluster_word(100, 10), model.end_word(number)]
    return words


def decided(result):
    return [decision.number for decision in result.decisions]


def test_hit_link_mismatch():
    # link 1 lost its end of event 2: 2 and 3 merge into one discarded event,
    # link 0 drops through its event 3 and both restart at 4
    link0 = event(1) + event(2) + event(3) + event(4)
    link1 = event(1) + event(2)[:-1] + event(3) + event(4)
    result = model.run(link0, link1, clusters(1, 2, 3, 4), GEOMETRY)
    assert decided(result) == [1, 4]
    assert result.status["EVENTS_DROPPED"] == 3
    assert [event.discarded for event in result.merged] == [False, True, False]


def test_drop_through_stops_ahead():
    # link 0 is behind (10 against 11) and has no end 11, so it drops through 12
    link0 = event(10) + event(12) + event(13) + event(14)
    link1 = event(10)[:-1] + event(11) + event(12) + event(13) + event(14)
    result = model.run(link0, link1, clusters(10, 11, 12, 13, 14), GEOMETRY)
    assert [(event.number, event.other_number) for event in result.merged] == [(10, 11), (13, 12), (14, 14)]
    assert decided(result) == [14]


def test_cluster_pairing():
    link = event(5) + event(6) + event(7) + event(8)
    result = model.run(link, list(link), clusters(4, 6, 6, 8), GEOMETRY)
    # cluster 4 is behind 5 and dropped, then 6 is ahead of 5, so hit event 5 is dropped;
    # the second 6 is behind 7 and dropped, 8 is ahead of 7
    assert decided(result) == [6, 8]
    assert result.status["EVENTS_DROPPED"] == 4
    waiting = model.run(link, list(link), clusters(5), GEOMETRY)
    assert decided(waiting) == [5]
    assert [event.fate for event in waiting.merged] == ["decided", "waiting", "waiting", "waiting"]


def test_half_turn_ties():
    # 0 against 2048: link 0 is behind and drops through its 2048
    link0 = event(0) + event(2048) + event(2049)
    link1 = event(2048) + event(2049)
    result = model.run(link0, link1, clusters(2049), GEOMETRY)
    assert [(event.number, event.other_number) for event in result.merged] == [(0, 2048), (2049, 2049)]
    assert decided(result) == [2049]
    # cluster event 2053 against hit event 5: the cluster event is behind and dropped
    link = event(5)
    result = model.run(link, list(link), clusters(2053, 5), GEOMETRY)
    assert decided(result) == [5]
    assert result.status["EVENTS_DROPPED"] == 1


def test_reserved_and_cluster_limit():
    link = [2 << 30 | model.hit_word(0, 100)] + event(9) + [3 << 30 | 9]
    words = [model.cluster_word(40, 1)] * 300 + [3 << 30, model.end_word(9)]
    result = model.run(link, list(link), words, GEOMETRY)
    assert decided(result) == [9]
    assert result.status["WORDS_RESERVED"] == 5
    assert result.status["CLUSTERS_DROPPED"] == 44


def test_numbers_wrap():
    link = event(4095) + event(0)
    result = model.run(link, list(link), clusters(4094, 4095, 0), GEOMETRY)
    assert decided(result) == [4095, 0]
    assert result.decisions[1].track >> 24 == 0


def main():
    failures = 0
    for name, check in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            check()
        except AssertionError:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    tests = sum(1 for name in globals() if name.startswith("test_"))
    print(f"{tests - failures} of {tests} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
