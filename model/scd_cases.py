import itertools
import random

from scd_model import (
    BOUNDARY_EDGES, EDGE_ENDS, EDGES, SITES, WINDOW, decode_stream, defects_from_errors,
    sample_errors, site_index,
)

LANES = 4
EVENT_SPACING = WINDOW + 1  # no window ever holds two events
LEAD_ROUNDS = 2

WORKLOAD_SEED = 7301
WORKLOAD_ROUNDS = 40
WORKLOAD_DATA_RATE = 0.003
WORKLOAD_MEASUREMENT_RATE = 0.003

LATENCY_SEED = 9100
LATENCY_ROUNDS = 12
LATENCY_RATE = 0.01
LATENCY_MIXED_SEED = 9400
LATENCY_MIXED_ROUNDS = 40
LATENCY_MIXED_RATE = 0.02

PAIR_SPACING = 3

DENSE_SEED = 5501
DENSE_ROUNDS = 300
DENSE_RATES = (0.015, 0.02, 0.025, 0.03)  # data and measurement, lanes 0 to 3

PROBE_SITE = 17


def edge_between(first, second):
    for edge, ends in enumerate(EDGE_ENDS):
        if set(ends) == {first, second}:
            return edge
    raise ValueError(f"no edge between sites {first} and {second}")


def event(name, data=None, measurement=None):
    """An event is a list of (round offset, data edges, misread sites)."""
    rounds = {}
    for offset, edges in (data or {}).items():
        rounds.setdefault(offset, [0, 0])[0] ^= edges
    for offset, sites in (measurement or {}).items():
        rounds.setdefault(offset, [0, 0])[1] ^= sites
    return {"name": name, "rounds": sorted((offset, pair[0], pair[1]) for offset, pair in rounds.items())}


# EXACT CASES

def exact_cases():
    cases = []

    for edge in range(EDGES):
        cases.append(event(f"data error on edge {edge}", data={0: 1 << edge}))

    for row, column in ((0, 2), (3, 2), (7, 2)):
        cases.append(event(f"measurement error at site ({row},{column})",
                           measurement={0: 1 << site_index(row, column)}))

    far = (edge_between(site_index(1, 1), site_index(2, 1)),
           edge_between(site_index(5, 3), site_index(6, 3)))
    cases.append(event(f"data errors far apart on edges {far[0]} and {far[1]}",
                       data={0: 1 << far[0] | 1 << far[1]}))

    below = (edge_between(site_index(3, 1), site_index(4, 1)),
             edge_between(site_index(3, 2), site_index(4, 1)))
    cases.append(event(f"defects (3,1) and (3,2) joined below on edges {below[0]} and {below[1]}",
                       data={0: 1 << below[0] | 1 << below[1]}))

    above = (edge_between(site_index(4, 1), site_index(3, 2)),
             edge_between(site_index(4, 2), site_index(3, 2)))
    cases.append(event(f"defects (4,1) and (4,2) joined above on edges {above[0]} and {above[1]}",
                       data={0: 1 << above[0] | 1 << above[1]}))

    corner = site_index(0, 2)
    chain = (min(BOUNDARY_EDGES[corner]), edge_between(corner, site_index(1, 2)))
    cases.append(event(f"chain to the top boundary on edges {chain[0]} and {chain[1]}",
                       data={0: 1 << chain[0] | 1 << chain[1]}))
    return cases


def limitation_cases():
    """Every inner data error with one of its two sites misread in the same round."""
    for edge, (upper, lower) in enumerate(EDGE_ENDS):
        if lower < 0:
            continue
        for kept, misread in ((upper, lower), (lower, upper)):
            name = f"data error on edge {edge} with site {misread} misread"
            yield event(name, data={0: 1 << edge}, measurement={0: 1 << misread}), kept, misread


# STREAM BUILDING

def lane_errors(placed, length):
    """placed is a list of (start round, event); returns per-round data and measurement errors."""
    data = [0] * length
    measurement = [0] * length
    for start, item in placed:
        for offset, edges, sites in item["rounds"]:
            data[start + offset] ^= edges
            measurement[start + offset] ^= sites
    return data, measurement


def interleave(lane_defects):
    rounds = []
    length = max(len(values) for values in lane_defects.values())
    for index in range(length):
        for lane in sorted(lane_defects):
            if index < len(lane_defects[lane]):
                rounds.append((lane, index % 128, lane_defects[lane][index]))
    return rounds


def decode_case():
    cases = exact_cases()
    slots = (len(cases) + LANES - 1) // LANES
    length = LEAD_ROUNDS + EVENT_SPACING * (slots - 1) + 2 + (WINDOW - 1)
    placements = {lane: [] for lane in range(LANES)}
    for index, item in enumerate(cases):
        lane = index % LANES
        placements[lane].append((LEAD_ROUNDS + EVENT_SPACING * (index // LANES), item))

    errors = {}
    defects = {}
    for lane in range(LANES):
        data, measurement = lane_errors(placements[lane], length)
        errors[lane] = data
        defects[lane] = defects_from_errors(data, measurement)
    return {"rounds": interleave(defects), "errors": errors}


def workload_stream(seed):
    generator = random.Random(seed)
    errors = {}
    defects = {}
    for lane in range(LANES):
        data, measurement = sample_errors(generator, WORKLOAD_ROUNDS, WORKLOAD_DATA_RATE,
                                          WORKLOAD_MEASUREMENT_RATE)
        data += [0] * (WINDOW - 1)
        measurement += [0] * (WINDOW - 1)
        errors[lane] = data
        defects[lane] = defects_from_errors(data, measurement)
    return {"rounds": interleave(defects), "errors": errors, "seed": seed}


def workload_case(seed=WORKLOAD_SEED, tries=1000):
    """Takes the first seed whose workload has every step count, a push and an unresolved defect."""
    for attempt in range(seed, seed + tries):
        case = workload_stream(attempt)
        packets = decode_stream(case["rounds"])
        steps = {packet["steps"] for packet in packets}
        if (steps == set(range(5)) and any(packet["pushed"] for packet in packets)
                and any(packet["unresolved"] for packet in packets)):
            return case
    raise RuntimeError("no workload seed with full step coverage found")


def lane_stream(seed, rounds, rate):
    generator = random.Random(seed)
    data, measurement = sample_errors(generator, rounds, rate, rate)
    data += [0] * (WINDOW - 1)
    measurement += [0] * (WINDOW - 1)
    return data, defects_from_errors(data, measurement)


def search_stream(seed, tries, wanted):
    for attempt in range(seed, seed + tries):
        data, defects = lane_stream(attempt, LATENCY_ROUNDS, LATENCY_RATE)
        rounds = [(0, index, value) for index, value in enumerate(defects)]
        if any(wanted(packet) for packet in decode_stream(rounds)):
            return attempt, data, defects
    raise RuntimeError("search found no stream")


def latency_case(seed=LATENCY_SEED, tries=10000):
    """Every lane gets a decode with a contact in each of four steps, one with an overrun, then a mixed stream."""
    contact_seed, contact_data, contact_defects = search_stream(
        seed, tries, lambda packet: packet["contacts"] == [True] * 4 and not packet["overrun"])
    overrun_seed, overrun_data, overrun_defects = search_stream(
        seed, tries, lambda packet: packet["overrun"])

    errors = {}
    defects = {}
    for lane in range(LANES):
        mixed_data, mixed_defects = lane_stream(LATENCY_MIXED_SEED + lane, LATENCY_MIXED_ROUNDS,
                                                LATENCY_MIXED_RATE)
        errors[lane] = contact_data + overrun_data + mixed_data
        defects[lane] = contact_defects + overrun_defects + mixed_defects
    return {"rounds": interleave(defects), "errors": errors, "seeds": (contact_seed, overrun_seed)}


def dense_case(seed=DENSE_SEED):
    generator = random.Random(seed)
    errors = {}
    defects = {}
    for lane, rate in enumerate(DENSE_RATES):
        data, measurement = sample_errors(generator, DENSE_ROUNDS, rate, rate)
        data += [0] * (WINDOW - 1)
        measurement += [0] * (WINDOW - 1)
        errors[lane] = data
        defects[lane] = defects_from_errors(data, measurement)
    return {"rounds": interleave(defects), "errors": errors, "seed": seed}


def probe_case():
    """A lone defect at PROBE_SITE between a quiet round and the quiet rounds that commit it."""
    defects = [0, 1 << PROBE_SITE] + [0] * (WINDOW - 1)
    return {"rounds": [(0, index, value) for index, value in enumerate(defects)]}


def pairs_case():
    """Every pair of sites holds a defect in one round, a pair every PAIR_SPACING rounds, on lane 0 only."""
    defects = []
    for first, second in itertools.combinations(range(SITES), 2):
        defects += [1 << first | 1 << second] + [0] * (PAIR_SPACING - 1)
    defects += [0] * (WINDOW - 1)
    return {"rounds": [(0, index % 128, value) for index, value in enumerate(defects)]}
