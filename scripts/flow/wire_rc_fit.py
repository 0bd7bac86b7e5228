#!/usr/bin/env python3
"""Fit per-layer wire resistance and capacitance to a routed level's extraction.

Usage: wire_rc_fit.py LEVEL DEF SLOW_SPEF TYPICAL_SPEF FAST_SPEF

The DEF gives each net's routed length on every layer and its vias, the SPEF
of each corner its total wire capacitance and resistance. A least-squares fit
over all nets gives ohm/um and fF/um for each layer, after the kit's cut
resistances are taken out. The output is the level's entry of the table in
flow/common/wire_rc.tcl.
"""

import re
import sys

import numpy

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
CUT_OHMS = {"L1M1": 9.3, "M1M2": 4.5, "M2M3": 3.41, "M3M4": 3.41, "M4M5": 0.38}
SEGMENT = re.compile(r"(met[1-5])\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
VIA = re.compile(r"\b(L1M1|M1M2|M2M3|M3M4|M4M5)_PR")


def routed_nets(path):
    lengths = {}
    cuts = {}
    net = None
    in_nets = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                lengths[net] = [0.0] * len(LAYERS)
                cuts[net] = 0.0
            if net is None:
                continue
            for layer, x1, y1, x2, y2 in SEGMENT.findall(text):
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                lengths[net][LAYERS.index(layer)] += (abs(x2 - x1) + abs(y2 - y1)) / 1000.0
            for via in VIA.findall(text):
                cuts[net] += CUT_OHMS[via]
            if text.endswith(";"):
                net = None
    return lengths, cuts


def extracted_nets(path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                capacitance[net] = float(fields[2]) * 1000.0
                resistance[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "resistance"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = "net"
            elif section == "resistance":
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def fit(lengths, cuts, spef):
    capacitance, resistance = extracted_nets(spef)
    rows = []
    farads = []
    ohms = []
    for net, length in lengths.items():
        if net not in capacitance or sum(length) < 20.0:
            continue
        rows.append(length)
        farads.append(capacitance[net])
        ohms.append(resistance[net] - cuts[net])
    if not rows:
        sys.exit(f"wire_rc_fit: no net of the DEF is in {spef}")
    matrix = numpy.array(rows)
    per_farad = numpy.linalg.lstsq(matrix, numpy.array(farads), rcond=None)[0]
    per_ohm = numpy.linalg.lstsq(matrix, numpy.array(ohms), rcond=None)[0]
    totals = matrix.sum(axis=0)
    return {layer: (per_ohm[index], per_farad[index], totals[index])
            for index, layer in enumerate(LAYERS) if totals[index] > 0.0}


def weighted(table, layers):
    total = sum(table[layer][2] for layer in layers if layer in table)
    ohms = sum(table[layer][0] * table[layer][2] for layer in layers if layer in table) / total
    farads = sum(table[layer][1] * table[layer][2] for layer in layers if layer in table) / total
    return ohms, farads


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    level, def_path = sys.argv[1:3]
    lengths, cuts = routed_nets(def_path)
    print(f"  {level} {{")
    for corner, spef in zip(["slow", "typical", "fast"], sys.argv[3:6]):
        table = fit(lengths, cuts, spef)
        layers = [f"{layer} {{{ohms:.4f} {farads:.4f}}}" for layer, (ohms, farads, _) in table.items()]
        signal = weighted(table, LAYERS)
        clock = weighted(table, ["met3", "met4"])
        print(f"    {corner} {{")
        for start in range(0, len(layers), 3):
            print("      " + " ".join(layers[start:start + 3]))
        print(f"      signal {{{signal[0]:.4f} {signal[1]:.4f}}} clock {{{clock[0]:.4f} {clock[1]:.4f}}}")
        print("    }")
    print("  }")


if __name__ == "__main__":
    main()
