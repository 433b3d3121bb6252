"""Table of the worst routed load slew by driver fanout, from the files of fanout_slew.tcl (fanout_slew.py DIR)."""
import os
import sys

BUCKETS = [(8, 16), (17, 24), (25, 32), (33, 48), (49, 10**6)]


def load(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"fanout_slew: unparsed line in {path}: {line.rstrip()}")
            nets[fields[0]] = (int(fields[1]), fields[3], float(fields[4]))
    if not nets:
        sys.exit(f"fanout_slew: no nets in {path}")
    return nets


def main():
    folder = sys.argv[1]
    print("corner  fanout  nets  worst routed ps (net, loads, driver, placement estimate ps)  worst routed/estimate")
    for corner in ("ss", "ff"):
        routed = load(os.path.join(folder, f"{corner}-spef.txt"))
        estimate = load(os.path.join(folder, f"{corner}-placement.txt"))
        for low, high in BUCKETS:
            rows = []
            for net, (fanout, cell, slew) in routed.items():
                if net not in estimate or not low <= fanout <= high:
                    continue
                if not any(kind in cell for kind in ("BUF", "INV")):
                    continue
                guess = estimate[net][2]
                rows.append((slew, slew / guess if guess > 0 else float("inf"), net, fanout, cell, guess))
            if not rows:
                continue
            worst = max(rows)
            ratio = max(rows, key=lambda row: row[1])
            label = f"{low}-{high}" if high < 10**6 else f"{low}+"
            print(f"{corner:6}  {label:6}  {len(rows):4}  {worst[0]:6.1f} ({worst[2]}, {worst[3]}, {worst[4]}, {worst[5]:.1f})"
                  f"  {ratio[1]:.2f}")


if __name__ == "__main__":
    main()
