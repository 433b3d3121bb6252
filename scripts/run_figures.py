# Setup WNS / TNS per clock and hold per mode from a sign-off folder's timing tables, for the run table
# (python3 THIS SIGNOFF_DIR [FINAL_NETLIST])
import collections
import os
import re
import sys

folder = sys.argv[1]
modes = ("func", "shift", "capture")
corners = ("SS", "TT", "FF")
failed = False


def table(mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    sinks = {}
    slacks = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sink":
            sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack":
            slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6] if len(fields) > 6 else ""))
    if not slacks:
        raise SystemExit(f"{path} holds no slack rows")
    return sinks, slacks


def clock_of(sinks, endpoint, startpoint):
    for pin in (endpoint, startpoint):
        if pin and pin.rsplit("/", 1)[0] in sinks:
            return sinks[pin.rsplit("/", 1)[0]]
    return "other"


print(f"{'mode':8} {'corner':6} {'clock':9} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10}")
for mode in modes:
    for corner in corners:
        sinks, slacks = table(mode, corner)
        worst = collections.defaultdict(lambda: [None, 0.0, None])
        for side, kind, slack, endpoint, startpoint in slacks:
            figures = worst[clock_of(sinks, endpoint, startpoint)]
            if side == "max":
                figures[0] = slack if figures[0] is None else min(figures[0], slack)
                figures[1] += min(slack, 0.0)
            else:
                figures[2] = slack if figures[2] is None else min(figures[2], slack)
        for clock in sorted(worst):
            setup, total, hold = worst[clock]
            show = lambda value: "n/a" if value is None else f"{1000 * value:.1f}"
            print(f"{mode:8} {corner:6} {clock:9} {show(setup):>10} {1000 * total:10.1f} {show(hold):>10}")

if len(sys.argv) > 2:
    netlist = open(sys.argv[2]).read()
    count = len(set(re.findall(r"\bhold\d+\b", netlist)))
    if not count:
        raise SystemExit("no hold buffers in the netlist")
    print(f"hold buffers {count}")
