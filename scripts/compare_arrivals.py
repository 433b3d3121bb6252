#!/usr/bin/env python3
"""Per-gate clock arrivals of scripts/gate_arrivals.tcl: a routed file against estimates.

    compare_arrivals.py ROUTED ESTIMATE [ESTIMATE ...]

For each estimate and clock: the routed less the estimated arrival of each gate (mean, standard
deviation, least and most), and the spread and latest of the per-gate arrivals in both. Both files must
hold the same gates with the same clocks, else the script stops with an error.
"""
import statistics
import sys


def load(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unparsed line {line!r}")
            arrivals[fields[0]] = (fields[1], float(fields[2]))
    if not arrivals:
        sys.exit(f"{path}: no gates")
    return arrivals


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    routed = load(sys.argv[1])
    for path in sys.argv[2:]:
        estimate = load(path)
        if estimate.keys() != routed.keys():
            sys.exit(f"{path}: other gates than {sys.argv[1]}")
        for name, (clock, _) in routed.items():
            if estimate[name][0] != clock:
                sys.exit(f"{path}: {name} is on {estimate[name][0]}, routed on {clock}")
        for clock in sorted({clock for clock, _ in routed.values()}):
            names = [name for name, (gate_clock, _) in routed.items() if gate_clock == clock]
            errors = [routed[name][1] - estimate[name][1] for name in names]
            late = [routed[name][1] for name in names]
            early = [estimate[name][1] for name in names]
            print(f"{path} {clock}: {len(names)} gates, routed less estimate mean {statistics.mean(errors):.1f}"
                  f" sd {statistics.pstdev(errors):.1f} from {min(errors):.1f} to {max(errors):.1f} ps;"
                  f" spread {max(early) - min(early):.1f} ps, latest {max(early):.1f} ps estimated;"
                  f" spread {max(late) - min(late):.1f} ps, latest {max(late):.1f} ps routed")


if __name__ == "__main__":
    main()
