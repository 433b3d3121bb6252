#!/usr/bin/env python3
"""Per-endpoint gap between the global-route estimate and extracted parasitics, split by cause."""
import argparse
import json
import os
import sys

PS = 1e12


def load(path):
    text = open(path).read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"{path}: no path report")
    return json.loads(text[start:])["checks"]


def split(path):
    """Launch and capture clock latency, cell and net delay of the data path, in ps."""
    def latency(points):
        return (points[-1]["arrival"] - points[0]["arrival"]) * PS if len(points) > 1 else 0.0

    cell = net = 0.0
    data = path.get("source_path", [])
    clock = path.get("source_clock_path", [])
    previous = clock[-1] if clock else None
    for point in data:
        if previous is not None:
            step = (point["arrival"] - previous["arrival"]) * PS
            if point.get("instance") and point.get("instance") == previous.get("instance"):
                cell += step
            else:
                net += step
        previous = point
    return {
        "slack": path["slack"] * PS,
        "launch": latency(clock),
        "cell": cell,
        "net": net,
        "capture": latency(path.get("target_clock_path", [])),
        "crpr": path.get("crpr", 0.0) * PS,
        "margin": path.get("margin", 0.0) * PS,
        "start": path["startpoint"],
    }


def read(folder, side, corner):
    checks = load(f"{folder}/{side}_{corner}.json")
    extra = f"{folder}/{side}_{corner}_to.json"
    if os.path.exists(extra):
        checks += load(extra)
    return checks


def worst(checks, kinds):
    ends = {}
    for path in checks:
        if path["type"] not in kinds:
            continue
        end = path["endpoint"]
        if end not in ends or path["slack"] < ends[end]["slack"]:
            ends[end] = path
    return ends


def contributions(estimate, extracted, side):
    """Change of slack (extracted minus estimate) from each cause; positive is better at extraction."""
    sign = 1 if side == "max" else -1
    delta = {key: extracted[key] - estimate[key] for key in ("launch", "cell", "net", "capture", "crpr", "margin")}
    parts = {
        "net": -sign * delta["net"],
        "cell": -sign * delta["cell"],
        "launch": -sign * delta["launch"],
        "capture": sign * delta["capture"],
        "crpr": sign * delta["crpr"],
        "check": -delta["margin"],
    }
    parts["other"] = extracted["slack"] - estimate["slack"] - sum(parts.values())

    # A port's delay counts from its reference register's clock arrival, which the path does not list.
    if "/" not in extracted["start"] and not estimate["launch"] and not extracted["launch"]:
        parts["launch"], parts["other"] = parts["other"], 0.0
    return parts


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="folder of correlation.tcl's reports on grt.odb")
    parser.add_argument("extracted", help="folder of correlation.tcl's reports on the extracted database")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--csv", help="per-endpoint table")
    parser.add_argument("--ends", action="store_true", help="write each view's worst endpoints for the other's -to reports")
    args = parser.parse_args()

    kinds = {"check", "output_delay", "gated_clk"}
    rows = []
    summary = []
    for side, corner in (("max", "ss"), ("min", "ss"), ("min", "ff")):
        estimate = worst(read(args.estimate, side, corner), kinds)
        extracted = worst(read(args.extracted, side, corner), kinds)
        if args.ends:
            for folder, ends in ((args.estimate, estimate), (args.extracted, extracted)):
                with open(f"{folder}/ends_{side}_{corner}.txt", "w") as out:
                    out.write("".join(end + "\n" for end in sorted(ends, key=lambda end: ends[end]["slack"])[: args.count]))
        chosen = sorted(extracted, key=lambda end: extracted[end]["slack"])[: args.count]
        chosen += [end for end in sorted(estimate, key=lambda end: estimate[end]["slack"])[: args.count] if end not in chosen]
        gaps = []
        totals = {}
        missing = 0
        for end in chosen:
            if end not in estimate or end not in extracted:
                missing += 1
                continue
            before = split(estimate[end])
            after = split(extracted[end])
            parts = contributions(before, after, side)
            gap = after["slack"] - before["slack"]
            gaps.append(gap)
            for key, value in parts.items():
                totals[key] = totals.get(key, 0.0) + value
            rows.append([side, corner, end, before["slack"], after["slack"], gap] + [parts[key] for key in
                        ("net", "cell", "launch", "capture", "crpr", "check", "other")] + [before["start"] != after["start"]])
        worst_gap = min(gaps) if gaps else float("nan")
        count = len(gaps) or 1
        summary.append((side, corner, len(gaps), missing, min(extracted[end]["slack"] for end in extracted) * PS,
                        min(estimate[end]["slack"] for end in estimate) * PS, worst_gap, percentile(gaps, 0.05),
                        sum(gaps) / count, {key: value / count for key, value in totals.items()}))

    print("side corner ends missing | worst slack extracted estimate | gap worst p5 mean | mean by cause "
          "(net cell launch capture crpr check other)")
    for side, corner, ends, missing, extracted, estimate, worst_gap, low, mean, parts in summary:
        causes = " ".join(f"{parts.get(key, 0):6.1f}" for key in ("net", "cell", "launch", "capture", "crpr", "check", "other"))
        print(f"{side} {corner} {ends:4d} {missing:3d} | {extracted:7.1f} {estimate:7.1f} | "
              f"{worst_gap:6.1f} {low:6.1f} {mean:6.1f} | {causes}")

    if args.csv:
        with open(args.csv, "w") as out:
            out.write("side,corner,endpoint,estimate,extracted,gap,net,cell,launch,capture,crpr,check,other,other_start\n")
            for row in rows:
                out.write(",".join(f"{value:.2f}" if isinstance(value, float) else str(value) for value in row) + "\n")


if __name__ == "__main__":
    main()
