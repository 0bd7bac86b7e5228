#!/usr/bin/env python3
import argparse
import random
import sys
import time

# LATTICE
ROWS = 8
COLUMNS = 5
SITES = ROWS * COLUMNS
EDGES = 81
WINDOW = 7
MAX_STEPS = 4
WAVE_CYCLES = 15

TEMPORAL_SHIFT = 81
OVERRUN_BIT = 121
STEPS_SHIFT = 122

TOP = -1
BOTTOM = -2

SITE_MASK = (1 << SITES) - 1
EDGE_MASK = (1 << EDGES) - 1


def site_index(row, column):
    return COLUMNS * row + column


def row_of(site):
    return site // COLUMNS


def bits(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


def popcount(value):
    return bin(value).count("1")


def build_edge_ends():
    ends = [None] * EDGES

    for column in range(4):
        ends[2 * column] = (site_index(0, column), TOP)
        ends[2 * column + 1] = (site_index(0, column), TOP)
    ends[8] = (site_index(0, 4), TOP)

    for row in range(ROWS - 1):
        base = 9 + 9 * row
        for column in range(COLUMNS):
            ends[base + 2 * column] = (site_index(row, column), site_index(row + 1, column))
        for column in range(COLUMNS - 1):
            if row % 2 == 0:
                ends[base + 2 * column + 1] = (site_index(row, column), site_index(row + 1, column + 1))
            else:
                ends[base + 2 * column + 1] = (site_index(row, column + 1), site_index(row + 1, column))

    ends[72] = (site_index(7, 0), BOTTOM)
    for column in range(1, COLUMNS):
        ends[71 + 2 * column] = (site_index(7, column), BOTTOM)
        ends[72 + 2 * column] = (site_index(7, column), BOTTOM)
    return ends


EDGE_ENDS = build_edge_ends()


def is_vertical(edge):
    return (edge - 9) % 9 % 2 == 0


SITE_EDGES = [0] * SITES       # every spatial edge at a site
BOUNDARY_MASK = [0] * SITES    # its boundary edges
DOWN_EDGES = [[] for _ in range(SITES)]  # (edge, site below, vertical)
UP_EDGES = [[] for _ in range(SITES)]    # (edge, site above, vertical)
BOUNDARY_EDGES = [[] for _ in range(SITES)]
TOP_EDGES = 0
BOTTOM_EDGES = 0

for _edge, (_upper, _lower) in enumerate(EDGE_ENDS):
    SITE_EDGES[_upper] |= 1 << _edge
    if _lower < 0:
        BOUNDARY_MASK[_upper] |= 1 << _edge
        BOUNDARY_EDGES[_upper].append(_edge)
        if _lower == TOP:
            TOP_EDGES |= 1 << _edge
        else:
            BOTTOM_EDGES |= 1 << _edge
    else:
        SITE_EDGES[_lower] |= 1 << _edge
        DOWN_EDGES[_upper].append((_edge, _lower, is_vertical(_edge)))
        UP_EDGES[_lower].append((_edge, _upper, is_vertical(_edge)))


def syndrome(edges):
    defects = 0
    for edge in bits(edges):
        upper, lower = EDGE_ENDS[edge]
        defects ^= 1 << upper
        if lower >= 0:
            defects ^= 1 << lower
    return defects


def is_right(residual):
    return syndrome(residual) == 0 and popcount(residual & TOP_EDGES) % 2 == 0


# WINDOW DECODE

class WindowDecode:
    def __init__(self, defects, max_steps=MAX_STEPS, compare=False, exact_flags=False):
        self.depth = len(defects)
        self.max_steps = max_steps
        self.compare = compare or exact_flags
        self.exact_flags = exact_flags

        self.defect = list(defects)
        self.parity = list(defects)
        self.boundary = [0] * self.depth
        self.spatial = [0] * self.depth
        self.temporal = [0] * self.depth   # edge w to w+1, future edge at the newest round
        self.member = list(defects)

        self.steps = 0
        self.waves = 0
        self.contacts = []
        self.overrun = 0
        self.wave_mismatches = 0
        self.site_mismatches = 0
        self.activity_mismatches = 0

    def active(self):
        return [self.member[w] & self.parity[w] & ~self.boundary[w] for w in range(self.depth)]

    # GROWTH STEP

    def grow(self):
        depth = self.depth
        active = self.active()
        once = [0] * depth
        twice = [0] * depth
        new_boundary = [0] * depth
        new_spatial = [0] * depth
        new_temporal = [0] * depth
        contact = False

        def reach(w, sites):
            twice[w] |= once[w] & sites
            once[w] |= sites

        for w in range(depth):
            grown = 0
            for site in bits(active[w]):
                grown |= SITE_EDGES[site]
            grown &= ~self.spatial[w]
            new_spatial[w] = grown
            for edge in bits(grown):
                upper, lower = EDGE_ENDS[edge]
                if lower < 0:
                    new_boundary[w] |= 1 << upper
                    contact = True
                    continue
                if active[w] >> upper & 1:
                    reach(w, 1 << lower)
                if active[w] >> lower & 1:
                    reach(w, 1 << upper)
                if self.member[w] >> upper & 1 and self.member[w] >> lower & 1:
                    contact = True

        for w in range(depth - 1):
            grown = (active[w] | active[w + 1]) & ~self.temporal[w]
            new_temporal[w] = grown
            reach(w + 1, grown & active[w])
            reach(w, grown & active[w + 1])
            if grown & self.member[w] & self.member[w + 1]:
                contact = True

        newest = depth - 1
        future = active[newest] & ~self.temporal[newest]
        new_temporal[newest] = future
        if future:
            new_boundary[newest] |= future
            contact = True

        if any(twice):
            contact = True

        for w in range(depth):
            self.parity[w] |= once[w] & ~self.member[w]
            self.boundary[w] |= new_boundary[w]
            self.spatial[w] |= new_spatial[w]
            self.temporal[w] |= new_temporal[w]

        for w in range(depth):
            touched = new_temporal[w]
            if w > 0:
                touched |= new_temporal[w - 1]
            for edge in bits(new_spatial[w]):
                upper, lower = EDGE_ENDS[edge]
                touched |= 1 << upper
                if lower >= 0:
                    touched |= 1 << lower
            self.member[w] |= touched

        return contact

    # MERGE WAVE

    def fragments(self):
        depth = self.depth
        fragment_of = {}
        sites = []
        for site in range(SITES):
            current = None
            for w in range(depth):
                if not self.member[w] >> site & 1:
                    current = None
                    continue
                if current is None or not self.temporal[w - 1] >> site & 1:
                    current = len(sites)
                    sites.append([])
                sites[current].append((w, site))
                fragment_of[(w, site)] = current
        return fragment_of, sites

    def own_flags(self, members):
        parity = 0
        boundary = 0
        for w, site in members:
            parity ^= self.defect[w] >> site & 1
            if self.spatial[w] & BOUNDARY_MASK[site]:
                boundary = 1
            if w == self.depth - 1 and self.temporal[w] >> site & 1:
                boundary = 1
        return parity, boundary

    def is_join(self, w, site):
        count = 0
        for edge, _, _ in UP_EDGES[site]:
            count += self.spatial[w] >> edge & 1
        return count >= 2

    def designated_child(self, members, fragment_of):
        best = None
        for w, site in members:
            for edge, below, vertical in DOWN_EDGES[site]:
                if not self.spatial[w] >> edge & 1:
                    continue
                key = (0 if self.is_join(w, below) else 1, w, 0 if vertical else 1)
                if best is None or key < best[0]:
                    best = (key, fragment_of[(w, below)])
        return None if best is None else best[1]

    def wave(self):
        fragment_of, members = self.fragments()
        count = len(members)
        parity = [0] * count
        boundary = [0] * count
        child = [None] * count
        by_row = [[] for _ in range(ROWS)]
        for index, fragment in enumerate(members):
            parity[index], boundary[index] = self.own_flags(fragment)
            row = row_of(fragment[0][1])
            by_row[row].append(index)
            if row < ROWS - 1:
                child[index] = self.designated_child(fragment, fragment_of)

        # down pass
        for row in range(ROWS - 1):
            for index in by_row[row]:
                target = child[index]
                if target is not None:
                    parity[target] ^= parity[index]
                    boundary[target] |= boundary[index]

        # up pass
        for row in range(ROWS - 2, -1, -1):
            for index in by_row[row]:
                target = child[index]
                if target is not None:
                    parity[index] = parity[target]
                    boundary[index] = boundary[target]

        if self.compare:
            exact_parity, exact_boundary = self.component_flags(fragment_of, members)
            differs = 0
            activity = 0
            for index in range(count):
                if parity[index] != exact_parity[index] or boundary[index] != exact_boundary[index]:
                    differs += len(members[index])
                if (parity[index] & ~boundary[index]) != (exact_parity[index] & ~exact_boundary[index]):
                    activity += 1
            if differs:
                self.wave_mismatches += 1
                self.site_mismatches += differs
            if activity:
                self.activity_mismatches += 1
            if self.exact_flags:
                parity, boundary = exact_parity, exact_boundary

        self.parity = [0] * self.depth
        self.boundary = [0] * self.depth
        for index, fragment in enumerate(members):
            for w, site in fragment:
                self.parity[w] |= parity[index] << site
                self.boundary[w] |= boundary[index] << site

    # CONNECTED COMPONENTS

    def component_flags(self, fragment_of, members):
        count = len(members)
        link = list(range(count))

        def find(index):
            while link[index] != index:
                link[index] = link[link[index]]
                index = link[index]
            return index

        for w in range(self.depth):
            for edge in bits(self.spatial[w]):
                upper, lower = EDGE_ENDS[edge]
                if lower < 0:
                    continue
                first = find(fragment_of[(w, upper)])
                second = find(fragment_of[(w, lower)])
                if first != second:
                    link[first] = second

        root_parity = {}
        root_boundary = {}
        for index, fragment in enumerate(members):
            own_parity, own_boundary = self.own_flags(fragment)
            root = find(index)
            root_parity[root] = root_parity.get(root, 0) ^ own_parity
            root_boundary[root] = root_boundary.get(root, 0) | own_boundary
        parity = [root_parity[find(index)] for index in range(count)]
        boundary = [root_boundary[find(index)] for index in range(count)]
        return parity, boundary

    # STOP RULE

    def run(self):
        while self.steps < self.max_steps:
            if not any(self.active()):
                break
            contact = self.grow()
            self.steps += 1
            self.contacts.append(contact)
            if contact:
                self.wave()
                self.waves += 1
        self.overrun = 1 if any(self.active()) else 0
        return self

    # A decode that stops because no site is active spends one more cycle, on the step that finds none. The
    # step limit ends a decode without that test.
    @property
    def cycles(self):
        return self.steps + WAVE_CYCLES * self.waves + (1 if self.steps < self.max_steps else 0)

    @property
    def mask(self):
        word = self.spatial[0]
        word |= self.temporal[0] << TEMPORAL_SHIFT
        word |= self.overrun << OVERRUN_BIT
        word |= self.steps << STEPS_SHIFT
        return word

    @property
    def pushes(self):
        if self.depth < 2:
            return 0
        return self.defect[0] & self.temporal[0] & self.defect[1]


def mask_fields(mask):
    return {
        "spatial": mask & EDGE_MASK,
        "temporal": mask >> TEMPORAL_SHIFT & SITE_MASK,
        "overrun": mask >> OVERRUN_BIT & 1,
        "steps": mask >> STEPS_SHIFT & 7,
    }


# LANE

class Lane:
    def __init__(self, window=WINDOW, max_steps=MAX_STEPS, compare=False, exact_flags=False):
        self.window = window
        self.max_steps = max_steps
        self.compare = compare
        self.exact_flags = exact_flags
        self.rounds = [0] * window
        self.loaded = 0
        self.pushes = 0

    def load(self, defects):
        self.rounds = self.rounds[1:] + [defects & SITE_MASK]
        self.rounds[0] &= ~self.pushes
        self.pushes = 0
        self.loaded += 1
        if self.loaded < self.window:
            return None
        decode = WindowDecode(self.rounds, self.max_steps, self.compare, self.exact_flags).run()
        self.pushes = decode.pushes
        return decode


# PEELER

def peel_sweep(defects, spatial, downward):
    corrections = 0
    rows = range(ROWS) if downward else range(ROWS - 1, -1, -1)
    for row in rows:
        moves = []
        for site in bits(defects & (((1 << COLUMNS) - 1) << (COLUMNS * row))):
            toward = DOWN_EDGES[site] if downward else UP_EDGES[site]
            grown = [(edge, far) for edge, far, _ in toward if spatial >> edge & 1]
            choice = None

            to_defect = [(edge, far) for edge, far in grown if defects >> far & 1]
            if to_defect:
                choice = min(to_defect)
            if choice is None:
                out = [edge for edge in BOUNDARY_EDGES[site] if spatial >> edge & 1]
                if out:
                    choice = (min(out), None)
            if choice is None:
                if downward:
                    joins = [(edge, far) for edge, far in grown
                             if sum(spatial >> e & 1 for e, _, _ in UP_EDGES[far]) >= 2]
                else:
                    joins = [(edge, far) for edge, far in grown
                             if sum(spatial >> e & 1 for e, _, _ in DOWN_EDGES[far]) >= 2]
                if joins:
                    choice = min(joins)
                elif grown:
                    choice = min(grown)
            if choice is not None:
                moves.append((site, choice))

        for site, (edge, far) in moves:
            corrections ^= 1 << edge
            defects &= ~(1 << site)
        for site, (edge, far) in moves:
            if far is not None:
                defects ^= 1 << far
    return defects, corrections


class Peeler:
    def __init__(self):
        self.carry = {}

    def peel(self, lane, mask, defects, defects_next):
        fields = mask_fields(mask)
        carry = self.carry.get(lane, 0)
        remaining = defects & ~carry
        counted = popcount(remaining)
        pushed = remaining & fields["temporal"] & defects_next
        self.carry[lane] = pushed
        remaining &= ~pushed

        remaining, down = peel_sweep(remaining, fields["spatial"], True)
        remaining, up = peel_sweep(remaining, fields["spatial"], False)
        corrections = down ^ up
        unresolved = popcount(remaining)

        header = fields["overrun"] | fields["steps"] << 1 | counted << 4 | popcount(pushed) << 10
        beats = [
            header,
            corrections & 0xFFFFFFFF,
            corrections >> 32 & 0xFFFFFFFF,
            (corrections >> 64 & 0x1FFFF) | unresolved << 17,
        ]
        return {
            "beats": beats,
            "corrections": corrections,
            "unresolved": unresolved,
            "left": remaining,
            "pushed": pushed,
            "defects": counted,
        }


# STREAM DECODER

def decode_stream(rounds, window=WINDOW, max_steps=MAX_STEPS, compare=False, exact_flags=False):
    """Rounds are (lane, tag, defects) in sending order; returns one record per committed round."""
    lanes = {}
    history = {}
    peeler = Peeler()
    packets = []
    for lane, tag, defects in rounds:
        if lane not in lanes:
            lanes[lane] = Lane(window, max_steps, compare, exact_flags)
            history[lane] = []
        history[lane].append((tag, defects & SITE_MASK))
        decode = lanes[lane].load(defects)
        if decode is None:
            continue
        index = len(history[lane]) - window
        tag_committed, defects_committed = history[lane][index]
        defects_next = history[lane][index + 1][1]
        result = peeler.peel(lane, decode.mask, defects_committed, defects_next)
        result.update({
            "lane": lane,
            "tag": tag_committed,
            "index": index,
            "mask": decode.mask,
            "steps": decode.steps,
            "waves": decode.waves,
            "cycles": decode.cycles,
            "contacts": decode.contacts,
            "overrun": decode.overrun,
            "wave_mismatches": decode.wave_mismatches,
            "site_mismatches": decode.site_mismatches,
            "activity_mismatches": decode.activity_mismatches,
            "window": list(decode.defect),
        })
        packets.append(result)
    return packets


# ERROR MODEL

def sample_errors(generator, count, data_rate, measurement_rate):
    data = []
    measurement = []
    for _ in range(count):
        edges = 0
        for edge in range(EDGES):
            if generator.random() < data_rate:
                edges |= 1 << edge
        flips = 0
        for site in range(SITES):
            if generator.random() < measurement_rate:
                flips |= 1 << site
        data.append(edges)
        measurement.append(flips)
    return data, measurement


def defects_from_errors(data, measurement):
    defects = []
    previous = 0
    for edges, flips in zip(data, measurement):
        defects.append(syndrome(edges) ^ flips ^ previous)
        previous = flips
    return defects


# SUMMARY

def summary(arguments):
    generator = random.Random(arguments.seed)
    start = time.time()
    quiet = WINDOW
    totals = {
        "decodes": 0, "waves": 0, "wave_mismatches": 0, "decodes_mismatch": 0,
        "activity_waves": 0, "activity_decodes": 0,
        "masks_differ": 0, "packets_differ": 0, "overruns": 0, "unresolved": 0,
        "shots": 0, "logical": 0, "residual": 0, "exact_logical": 0, "exact_residual": 0,
        "rounds": 0,
    }

    for shot in range(arguments.shots):
        data, measurement = sample_errors(generator, arguments.rounds, arguments.data_rate,
                                          arguments.measurement_rate)
        data += [0] * quiet
        measurement += [0] * quiet
        defects = defects_from_errors(data, measurement)
        rounds = [(0, index % 128, value) for index, value in enumerate(defects)]

        wave_packets = decode_stream(rounds, compare=True)
        exact_packets = decode_stream(rounds, exact_flags=True)

        total_error = 0
        for edges in data:
            total_error ^= edges
        for packets, prefix in ((wave_packets, ""), (exact_packets, "exact_")):
            residual = total_error
            for packet in packets:
                residual ^= packet["corrections"]
            if syndrome(residual):
                totals[prefix + "residual"] += 1
            elif popcount(residual & TOP_EDGES) % 2:
                totals[prefix + "logical"] += 1

        for packet, exact in zip(wave_packets, exact_packets):
            totals["decodes"] += 1
            totals["waves"] += packet["waves"]
            totals["wave_mismatches"] += packet["wave_mismatches"]
            totals["decodes_mismatch"] += packet["wave_mismatches"] > 0
            totals["activity_waves"] += packet["activity_mismatches"]
            totals["activity_decodes"] += packet["activity_mismatches"] > 0
            totals["masks_differ"] += packet["mask"] != exact["mask"]
            totals["packets_differ"] += packet["beats"] != exact["beats"]
            totals["overruns"] += packet["overrun"]
            totals["unresolved"] += packet["unresolved"] > 0
        totals["shots"] += 1
        totals["rounds"] += arguments.rounds

    decodes = totals["decodes"]
    waves = totals["waves"]
    print(f"seed {arguments.seed}, data error rate {arguments.data_rate}, "
          f"measurement error rate {arguments.measurement_rate}, window {WINDOW}, max steps {MAX_STEPS}")
    print(f"{totals['shots']} shots of {arguments.rounds} noisy rounds and {quiet} quiet rounds, "
          f"{decodes} decodes, {waves} waves")
    print(f"waves whose flags differ from connected components: {totals['wave_mismatches']} "
          f"of {waves} ({100.0 * totals['wave_mismatches'] / max(waves, 1):.3f}%)")
    print(f"decodes with such a wave: {totals['decodes_mismatch']} "
          f"of {decodes} ({100.0 * totals['decodes_mismatch'] / max(decodes, 1):.3f}%)")
    print(f"waves where a fragment's activity (P and not B) differs: {totals['activity_waves']} "
          f"({100.0 * totals['activity_waves'] / max(waves, 1):.3f}%), "
          f"in {totals['activity_decodes']} decodes ({100.0 * totals['activity_decodes'] / max(decodes, 1):.3f}%)")
    print(f"decodes whose mask differs from a decode with exact flags: {totals['masks_differ']} "
          f"({100.0 * totals['masks_differ'] / max(decodes, 1):.3f}%)")
    print(f"packets that differ from a decode with exact flags: {totals['packets_differ']} "
          f"({100.0 * totals['packets_differ'] / max(decodes, 1):.3f}%)")
    print(f"overruns {totals['overruns']}, packets with unresolved defects {totals['unresolved']}")
    print(f"shots with a defect left after all corrections: wave {totals['residual']}, "
          f"exact flags {totals['exact_residual']}")
    print(f"shots with a logical error: wave {totals['logical']}, exact flags {totals['exact_logical']} "
          f"(of {totals['shots']})")
    print(f"run time {time.time() - start:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("--seed", type=int, default=2027)
    parser.add_argument("--data-rate", type=float, default=0.003)
    parser.add_argument("--measurement-rate", type=float, default=0.003)
    parser.add_argument("--rounds", type=int, default=40)
    parser.add_argument("--shots", type=int, default=100)
    arguments = parser.parse_args()
    if arguments.summary:
        summary(arguments)
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
