"""Sign-off's power by class of cell, on the inputs of sign-off's own power check.

power_classes.py [--signoff DIR] [--odb ODB] [--work DIR] [--threads N] [--other-database]

The Liberty files, parasitics, port loads and activity are read from a sign-off folder, and the SRAM allowance
from the limits. The class totals must give sign-off's power_mw within 0.01 mW, or the script fails.
--other-database measures another database (for example after an ECO that keeps every net) on the same
inputs, and its total is then not compared.
"""
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_counts import synthesis_units, table, top_drivers  # noqa: E402

TOLERANCE_MW = 0.01
CLASSES = ["clock tree", "hold buffers", "FIFOs", "crossbars", "macros", "rest"]
FIFO_UNITS = {"u_tx_fifo", "u_rx_fifo"}
CROSSBAR_UNITS = {"u_write_xbar", "u_write_xbar queues", "u_read_xbar"}
CONTROLLERS = ("u_clock_core.", "u_clock_net.", "u_clock_ahb.")
TREE_NAMES = ("clkbuf", "clkload", "balance", "scan_clk_root")


def fail(message):
    print(f"power_classes: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def signoff_inputs(folder):
    """Liberty files and SPEF as sign-off's power script names them."""
    script = open(need(os.path.join(folder, "power", "power.tcl"))).read()
    libs = re.search(r'^set ::so::libs \[list (.*)\]$', script, re.M)
    spef = re.search(r'^set ::so::spef "(.*)"$', script, re.M)
    activity = re.search(r'^set ::so::annotate "(.*)"$', script, re.M)
    if not (libs and spef and activity):
        fail(f"no Liberty, SPEF or activity line in {folder}/power/power.tcl")
    libs = re.findall(r'"([^"]+)"', libs.group(1))
    for path in libs + [spef.group(1), activity.group(1)]:
        need(path)
    return libs, spef.group(1), activity.group(1)


def signoff_power(folder):
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    check = report.get("checks", {}).get("power", {})
    figure = report.get("figures", {}).get("power_mw")
    if check.get("status") != "pass" or figure is None:
        fail(f"sign-off's power check in {folder} did not pass or gave no power_mw")
    return figure


def macro_allowance(config):
    """{master: mW} from the [power] macro_mw tables of the configuration and what it includes."""
    allowance, queue = {}, [config]
    while queue:
        data = tomllib.load(open(need(queue.pop(0)), "rb"))
        include = data.get("include", [])
        queue += [include] if isinstance(include, str) else include
        allowance.update(data.get("power", {}).get("macro_mw", {}))
    return allowance


def power_class(name, cell, unit):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith(("TIEHI", "TIELO")):
        return "rest"
    if name.startswith(TREE_NAMES + CONTROLLERS) or cell.startswith("ICG"):
        return "clock tree"
    if re.search(r"_free(\d+|_corner)$|_clock_gate$", name):
        return "clock tree"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if unit in FIFO_UNITS:
        return "FIFOs"
    if unit in CROSSBAR_UNITS:
        return "crossbars"
    return "rest"


def unit_of(name, units):
    if name in units:
        return units[name]
    if "." in name:
        return name.split(".")[0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/a2a_seq")
    parser.add_argument("--odb", default="build/a2a_seq/final/a2a_seq.odb")
    parser.add_argument("--synth", default="build/a2a_seq/synth/a2a_seq.v")
    parser.add_argument("--config", default="signoff/a2a_seq.toml")
    parser.add_argument("--work", default="build/power_classes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--other-database", action="store_true")
    args = parser.parse_args()

    libs, spef, activity = signoff_inputs(args.signoff)
    ports = need(os.path.join(args.signoff, "power", "ports.sdc"))
    need(args.odb)
    reference = None
    if not args.other_database:
        reference = signoff_power(args.signoff)
        if md5(args.odb) != md5(need(os.path.join(args.signoff, "layout", "final.odb"))):
            fail(f"{args.odb} is not the database that sign-off measured (--other-database to measure it)")
    allowance = macro_allowance(args.config)
    units, _ = synthesis_units(need(args.synth), top_drivers("rtl"))

    # instance power in an OpenROAD session of its own
    os.makedirs(args.work, exist_ok=True)
    out = os.path.join(args.work, "instances.tsv")
    log = os.path.join(args.work, "power_classes.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, POWER_LIBS=" ".join(libs), POWER_DB=args.odb, POWER_SPEF=spef,
               POWER_PORTS=ports, POWER_ACTIVITY=activity, POWER_OUT=out)
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), "-log", log,
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_classes.tcl")]
    result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.exists(out) or "power_classes: done" not in open(log).read():
        fail(f"the OpenROAD session failed, see {log}")

    # classes
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    cells = collections.Counter()
    added = 0.0
    count = 0
    with open(out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {out}: {line.rstrip()}")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            # The tool keeps a cell's total in single precision.
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total):
                fail(f"{name}: parts do not add up to its total")
            label = power_class(name, cell, unit_of(name, units))
            for index, value in enumerate((internal, switching, leakage)):
                sums[label][index] += value
            if internal + switching + leakage > 0:
                cells[label] += 1
            added += allowance.get(cell, 0.0)
            count += 1
    if not count:
        fail(f"no instances in {out}")

    rows = []
    for label in CLASSES:
        internal, switching, leakage = sums[label]
        rows.append([label, f"{cells[label]:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                     f"{internal + switching + leakage:.3f}"])
    rows.append(["SRAM allowance", "", "", "", "", f"{added:.3f}"])
    parts = [sum(sums[label][index] for label in CLASSES) for index in range(3)]
    total = sum(parts) + added
    rows.append(["total", f"{sum(cells.values()):,}", *(f"{value:.3f}" for value in parts), f"{total:.3f}"])
    print(table(["class", "cells with power", "internal mW", "switching mW", "leakage mW", "total mW"], rows))

    if reference is None:
        print(f"power_classes: {total:.4f} mW on {args.odb}, not compared with sign-off (another database)")
        return
    if abs(total - reference) > TOLERANCE_MW:
        fail(f"classes give {total:.4f} mW, sign-off gave {reference:.4f} mW")
    print(f"power_classes: {total:.4f} mW, sign-off gave {reference:.4f} mW")


if __name__ == "__main__":
    main()
