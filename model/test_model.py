#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile

from scd_cases import LEAD_ROUNDS, decode_case, exact_cases, lane_errors, limitation_cases
from scd_model import (
    BOTTOM_EDGES, EDGE_ENDS, EDGES, ROWS, SITE_EDGES, SITES, TOP_EDGES, WINDOW, decode_stream,
    defects_from_errors, is_right, popcount, row_of, syndrome,
)

HERE = os.path.dirname(os.path.abspath(__file__))
VECTORS = os.path.normpath(os.path.join(HERE, "..", "tests", "cases", "vectors"))


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}".rstrip())


def lane_faults(packets, errors):
    """Returns the rounds whose packet is wrong for the injected data errors."""
    faults = []
    for packet in packets:
        error = errors[packet["index"]]
        corrections = packet["corrections"]
        if error == 0:
            good = corrections == 0
        else:
            good = is_right(error ^ corrections)
        if not good or packet["overrun"] or packet["unresolved"]:
            faults.append((packet["index"], sorted(bit for bit in range(EDGES) if corrections >> bit & 1),
                           packet["overrun"], packet["unresolved"]))
    return faults


def run_alone(item, flip=None):
    length = LEAD_ROUNDS + 2 + WINDOW + 1
    data, measurement = lane_errors([(LEAD_ROUNDS, item)], length)
    defects = defects_from_errors(data, measurement)
    packets = decode_stream([(0, index, value) for index, value in enumerate(defects)], compare=True)
    if flip is not None:
        packets[LEAD_ROUNDS]["corrections"] ^= 1 << flip
    return data, packets


# LATTICE

def check_lattice(results):
    weights = [popcount(SITE_EDGES[site]) for site in range(SITES)]
    results.check("lattice site weights", sorted(weights) == [2] * 8 + [4] * 32)
    results.check("lattice boundary edges", popcount(TOP_EDGES) == 9 and popcount(BOTTOM_EDGES) == 9)
    inner = [ends for ends in EDGE_ENDS if ends[1] >= 0]
    results.check("lattice inner edges", len(inner) == 63 and len(set(inner)) == 63)


# EXACT CASES ALONE

def check_exact_alone(results, flip_case):
    for index, item in enumerate(exact_cases()):
        flip = 0 if index == flip_case else None
        data, packets = run_alone(item, flip)
        faults = lane_faults(packets, data)
        results.check(f"exact alone: {item['name']}", not faults, f"rounds {faults}")
        activity = sum(packet["activity_mismatches"] for packet in packets)
        results.check(f"wave activity: {item['name']}", activity == 0, f"{activity} waves")


# DECODE STREAM

def check_decode_stream(results):
    case = decode_case()
    packets = decode_stream(case["rounds"])
    for lane, errors in case["errors"].items():
        faults = lane_faults([packet for packet in packets if packet["lane"] == lane], errors)
        results.check(f"decode stream lane {lane}", not faults, f"rounds {faults[:4]}")
        committed = sum(1 for packet in packets if packet["lane"] == lane)
        results.check(f"decode stream lane {lane} commits", committed == len(errors) - (WINDOW - 1))


# KNOWN LIMITATION

def check_limitation(results):
    for item, kept, misread in limitation_cases():
        data, packets = run_alone(item)
        error_round = packets[LEAD_ROUNDS]
        next_round = packets[LEAD_ROUNDS + 1]
        name = item["name"]

        # a kept defect on row 0 or 7 leaves through its own boundary edge instead
        if row_of(kept) in (0, ROWS - 1):
            results.check(f"limitation: {name}: kept defect leaves through its boundary",
                          error_round["unresolved"] == 0 and syndrome(error_round["corrections"]) == 1 << kept)
        else:
            results.check(f"limitation: {name}: unresolved in its round",
                          error_round["unresolved"] == 1 and error_round["left"] != 0,
                          f"unresolved {error_round['unresolved']}")
        results.check(f"limitation: {name}: no push and no overrun",
                      error_round["pushed"] == 0 and not error_round["overrun"] and not next_round["overrun"])
        results.check(f"limitation: {name}: partner alone in the next window",
                      next_round["window"][0] == 1 << misread and next_round["defects"] == 1,
                      f"round 0 {next_round['window'][0]:#x}")
        results.check(f"limitation: {name}: partner decoded to a boundary",
                      syndrome(next_round["corrections"]) == 1 << misread and next_round["unresolved"] == 0)
        later = [packet for packet in packets[LEAD_ROUNDS + 2:] if packet["corrections"] or packet["unresolved"]]
        results.check(f"limitation: {name}: nothing later", not later)


# VECTOR FILES

def check_vectors(results):
    with tempfile.TemporaryDirectory() as scratch:
        status = os.system(f"{sys.executable} {os.path.join(HERE, 'make_vectors.py')} --output {scratch} > /dev/null")
        results.check("vectors generated", status == 0)
        names = sorted(name for name in os.listdir(scratch) if name.endswith(".hex"))
        results.check("vector files present", len(names) == 17, f"{names}")
        for name in names:
            stored = os.path.join(VECTORS, name)
            same = os.path.exists(stored) and filecmp.cmp(stored, os.path.join(scratch, name), shallow=False)
            results.check(f"vector file {name} matches the model", same)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flip-correction", type=int, metavar="CASE",
                        help="flip correction bit 0 in the error round of exact case CASE")
    arguments = parser.parse_args()

    results = Results()
    check_lattice(results)
    check_exact_alone(results, arguments.flip_correction)
    check_decode_stream(results)
    check_limitation(results)
    check_vectors(results)
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
