#!/usr/bin/env python3
"""Per-layer resistance and capacitance fitted to the extracted nets against their routed lengths."""
import argparse
import collections
import re

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def unescape(name):
    return name.replace("\\", "")


def routed(def_file):
    """Wire length per layer (um) and via count per cut layer of every routed net."""
    lengths = collections.defaultdict(lambda: collections.Counter())
    vias = collections.defaultdict(lambda: collections.Counter())
    scale = 1000.0
    with open(def_file) as text:
        inside = False
        net = None
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                net = unescape(words[1])
            if "ROUTED" not in words and "NEW" not in words:
                continue
            start = words.index("ROUTED" if "ROUTED" in words else "NEW")
            layer = words[start + 1]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line.split("RECT")[0])
            x0, y0 = float(points[0][0]), float(points[0][1])
            for x, y in points[1:]:
                x1 = x0 if x == "*" else float(x)
                y1 = y0 if y == "*" else float(y)
                lengths[net][layer] += (abs(x1 - x0) + abs(y1 - y0)) / scale
                x0, y0 = x1, y1
            tail = line.split(")")[-1].split()
            if tail and tail[0].startswith("VIA"):
                vias[net][tail[0][3:5]] += 1
    return lengths, vias


def parasitics(spef_file):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    names = {}
    totals = {}
    scales = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    farads = ohms = None
    with open(spef_file) as text:
        section = None
        net = None
        for line in text:
            if line.startswith("*C_UNIT"):
                farads = float(line.split()[1]) * scales[line.split()[2].upper()]
            if line.startswith("*R_UNIT"):
                ohms = float(line.split()[1]) * scales[line.split()[2].upper()]
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = unescape(names.get(key, key))
                if farads is None or ohms is None:
                    raise SystemExit(f"{spef_file}: no *C_UNIT or *R_UNIT ahead of the nets")
                totals[net] = [float(cap) * farads, 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*"):
                if section == "map" and line.split()[0] in ("*PORTS", "*D_NET"):
                    section = None
                elif section == "map":
                    key, name = line.split()[:2]
                    names[key] = name
                    continue
                if line.startswith("*END"):
                    section = None
                continue
            if section == "res":
                words = line.split()
                if len(words) >= 4:
                    totals[net][1] += float(words[3]) * ohms
            elif section == "map":
                section = None
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("--estimate", help="SPEF written by estimate_parasitics -global_routing")
    parser.add_argument("--csv")
    args = parser.parse_args()

    lengths, vias = routed(args.def_file)
    extracted = parasitics(args.spef)
    estimate = parasitics(args.estimate) if args.estimate else {}
    cuts = sorted({cut for counts in vias.values() for cut in counts})
    nets = [net for net in extracted if net in lengths and sum(lengths[net].values()) > 1.0]

    length = numpy.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
    count = numpy.array([[vias[net][cut] for cut in cuts] for net in nets])
    capacitance = numpy.array([extracted[net][0] for net in nets])
    resistance = numpy.array([extracted[net][1] for net in nets])

    # capacitance per um of each layer, with a constant per via for the landing pads
    fit_c, *_ = numpy.linalg.lstsq(numpy.hstack([length, count.sum(axis=1, keepdims=True)]), capacitance, rcond=None)
    fit_r, *_ = numpy.linalg.lstsq(numpy.hstack([length, count]), resistance, rcond=None)
    used = length.sum(axis=0)
    print(f"{len(nets)} nets longer than 1 um")
    print("layer  length_um  c_fF_per_um  r_ohm_per_um")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:5s} {used[index]:10.0f} {fit_c[index]:12.4f} {fit_r[index]:12.3f}")
    print(f"per via cap {fit_c[-1]:.4f} fF")
    for index, cut in enumerate(cuts):
        print(f"via {cut} count {count[:, index].sum():8.0f} r_ohm {fit_r[len(LAYERS) + index]:8.2f}")
    predicted_c = numpy.hstack([length, count.sum(axis=1, keepdims=True)]) @ fit_c
    print(f"capacitance fit: median error {numpy.median(numpy.abs(predicted_c - capacitance) / capacitance) * 100:.1f}%")

    if args.csv:
        with open(args.csv, "w") as out:
            out.write("net,length," + ",".join(LAYERS) + ",vias,c_extracted,r_extracted,c_estimate,r_estimate\n")
            for row, net in enumerate(nets):
                guess = estimate.get(net, ["", ""])
                out.write(f"{net},{length[row].sum():.2f}," + ",".join(f"{value:.2f}" for value in length[row]) +
                          f",{count[row].sum()},{capacitance[row]:.4f},{resistance[row]:.1f},{guess[0]},{guess[1]}\n")


if __name__ == "__main__":
    main()
