#!/usr/bin/env python3
"""Each Liberty view against flat timing of the routed block in its mode and at its corner, in the same top context."""
import argparse
import os
import re
import subprocess
import sys

# The model's input arcs are scalar, taken at one transition of each port, and the NIC's driver sees the port
# net as one capacitance, while flat timing sees the net's RC. 6 ps stays below the 8 ps hold uncertainty and
# well below a driving cell or load counted twice (15 to 25 ps).
TOLERANCE = 6.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", default="build/a2a_seq/views")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
parser.add_argument("--liberty", help="check this late model in place of the view (one mode and corner)")
parser.add_argument("--early", help="check this early model in place of the view (one mode and corner)")
parser.add_argument("--work", default="build/a2a_seq/check_views")
parser.add_argument("--threads", default="4")
parser.add_argument("--tolerance", type=float, default=TOLERANCE)
args = parser.parse_args()
design = os.environ.get("DESIGN", "a2a_seq")
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
os.makedirs(args.work, exist_ok=True)
failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


for name in ("SS_LIBS", "FF_LIBS", "MACRO_LIBS"):
    if not os.environ.get(name):
        sys.exit(f"check_views: FAIL, {name} is not set (run from make)")
if (args.liberty or args.early) and (len(args.modes) != 1 or len(args.corners) != 1):
    sys.exit("check_views: FAIL, --liberty and --early need exactly one mode and one corner")

# One-cell top around the model, with the netlist's ports
netlist = os.path.join(args.views, f"{design}.v")
with open(netlist) as handle:
    header = handle.read(200000)
module = re.search(r"^module\s+" + design + r"\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z]\w*\s+\\?\S+\s*\()",
                   header, re.S | re.M)
if not module:
    sys.exit(f"check_views: FAIL, no module {design} header in {netlist}")
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", module.group(2), re.M)
ports = [name for _, _, name in declarations]
if sorted(ports) != sorted(part.strip() for part in module.group(1).split(",")):
    sys.exit(f"check_views: FAIL, the port declarations of {netlist} are not understood")
wrapper = os.path.join(args.work, f"{design}_top.v")
with open(wrapper, "w") as handle:
    handle.write(f"module {design}_top ({', '.join(ports)});\n")
    for kind, width, name in declarations:
        handle.write(f"  {kind} {width or ''}{name};\n")
    handle.write(f"  {design} u_block ({', '.join(f'.{name}({name})' for name in ports)});\n")
    handle.write("endmodule\n")


def raise_oom_score():
    with open("/proc/self/oom_score_adj", "w") as handle:
        handle.write("1000")


def run(form, mode, corner, liberty, early):
    out = os.path.join(args.work, f"{form}_{mode}_{corner}.txt")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, CHECK_FORM=form, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_OUT=out, CHECK_LIBERTY=liberty,
               CHECK_EARLY=early, CHECK_NETLIST=netlist if form == "flat" else wrapper,
               CHECK_SPEF=os.path.join(args.views, f"{design}_{corner}.spef"))
    log = os.path.join(args.work, f"{form}_{mode}_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", "-threads", args.threads, script], env=env,
                                stdout=handle, stderr=subprocess.STDOUT,
                                preexec_fn=raise_oom_score,
                                timeout=3600).returncode
    if status != 0 or not os.path.exists(out):
        sys.exit(f"check_views: FAIL, sta {form} {mode} {corner} ended with {status}, see {log}")
    ports, latencies, constants = {}, {}, {}
    with open(out) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "complete":
        sys.exit(f"check_views: FAIL, {out} is incomplete")
    for line in lines[1:-1]:
        fields = line.split()
        if fields[0] == "port" and len(fields) == 8:
            ports[fields[1]] = (fields[2], fields[3], fields[4:])
        elif fields[0] == "latency" and len(fields) == 6:
            latencies[tuple(fields[1:4])] = (float(fields[4]), float(fields[5]))
        elif fields[0] == "constant" and len(fields) == 3:
            constants[fields[1]] = fields[2]
        else:
            sys.exit(f"check_views: FAIL, {out}: unparsed line: {line}")
    return ports, latencies, constants


def model_latencies(liberty):
    """{(clock, port edge, sink edge): (early, late)} from the clock_tree_path arcs of the model's clock pins."""
    with open(liberty) as handle:
        text = handle.read()
    found = {}
    for clock, body in re.findall(r'\n    pin\("(\w+)"\) \{\n      direction : input;\n      clock : true;\n(.*?)\n    \}',
                                  text, re.S):
        for sense, kind, rise, fall in re.findall(
                r'timing_sense : (\w+);\s*timing_type : (min|max)_clock_tree_path;\s*'
                r'cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*'
                r'cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);', body):
            inverted = sense == "negative_unate"
            for sink, value in (("rise", rise), ("fall", fall)):
                source = ("fall" if sink == "rise" else "rise") if inverted else sink
                early, late = found.get((clock, source, sink), (None, None))
                if kind == "min":
                    early = float(value)
                else:
                    late = float(value)
                found[(clock, source, sink)] = (early, late)
    return {key: value for key, value in found.items() if None not in value}


checks = ("setup rise", "setup fall", "hold rise", "hold fall")
# Clocks whose tree must show in each mode, and the scan ports that each mode times (scan_en where it is free)
tree_clocks = {"func": ("clk_core", "clk_net", "hclk"), "capture": ("clk_core", "clk_net", "scan_clk"),
               "shift": ("scan_clk",)}
scan_timed = {"func": False, "capture": False, "shift": True}
summary = []
for mode in args.modes:
    if mode not in tree_clocks:
        sys.exit(f"check_views: FAIL, no context for mode {mode}")
    stem = design if mode == "func" else f"{design}_{mode}"
    for corner in args.corners:
        liberty = args.liberty or os.path.join(args.views, f"{stem}_{corner}.lib")
        early = args.early or os.path.join(args.views, f"{stem}_{corner}_early.lib")
        for path in (liberty, early):
            if not os.path.exists(path):
                sys.exit(f"check_views: FAIL, no {path}")
        flat_ports, flat_latency, constants = run("flat", mode, corner, liberty, early)
        model_ports, _, _ = run("model", mode, corner, liberty, early)
        model_latency = model_latencies(liberty)
        where = f"{mode} {corner}"
        print(f"{where}: {liberty} (setup) and {early} (hold) against flat timing of {netlist} with "
              f"{design}_{corner}.spef")

        # Input slack gives setup and hold at the pin, output slack the clock-to-output, both through the NIC's
        # driver.
        worst = {}
        for port, (direction, clock, flat) in sorted(flat_ports.items()):
            if port not in model_ports:
                fail(f"{where} {port}: not in the model's context")
                continue
            model = model_ports[port][2]
            for check, flat_slack, model_slack in zip(checks, flat, model):
                kind = ("input " if direction == "input" else "output ") + check.split()[0]
                if (flat_slack == "none") != (model_slack == "none"):
                    fail(f"{where} {port} {check}: flat {flat_slack}, model {model_slack}")
                    continue
                if flat_slack == "none":
                    continue
                difference = float(model_slack) - float(flat_slack)
                if abs(difference) > abs(worst.get(kind, (0, ""))[0]):
                    worst[kind] = (difference, port)
                if abs(difference) > args.tolerance:
                    fail(f"{where} {port} {check} slack: flat {flat_slack}, model {model_slack} ps, "
                         f"{difference:+.2f} ps")
        for port in sorted(set(model_ports) - set(flat_ports)):
            fail(f"{where} {port}: only in the model's context")
        compared = sum(1 for _, _, flat in flat_ports.values() if any(value != "none" for value in flat))
        print(f"  {compared} of {len(flat_ports)} budget ports timed, the rest unconnected or constant in both forms")

        # Where the mode times the chain ends and scan_en, each of them must be timed both ways, not left out.
        scan_ports = sorted(port for port in flat_ports if re.fullmatch(r"scan_(in|out)\[\d+\]|scan_en", port))
        if scan_timed[mode]:
            if len([port for port in scan_ports if port.startswith("scan_in")]) != 16 or \
                    len([port for port in scan_ports if port.startswith("scan_out")]) != 16:
                fail(f"{where}: {len(scan_ports)} scan ports in the context, not 16 scan_in and 16 scan_out")
            for port in scan_ports:
                if "none" in flat_ports[port][2]:
                    fail(f"{where} {port}: not timed both ways in flat timing ({' '.join(flat_ports[port][2])})")
            state = f"constant {constants['scan_en']}, not compared" if "scan_en" in constants else "compared"
            print(f"  {len(scan_ports)} scan ports compared; scan_en {state}")
        elif scan_ports:
            fail(f"{where}: scan ports {' '.join(scan_ports)} in the context of a mode that bounds them by exceptions")
        for kind, (difference, port) in sorted(worst.items()):
            print(f"  {kind:13s} worst difference {difference:+6.2f} ps at {port}")
        if worst:
            kind, (difference, port) = max(worst.items(), key=lambda item: abs(item[1][0]))
            summary.append((mode, corner, difference, port, kind))
        else:
            fail(f"{where}: no port compared")

        for clock in tree_clocks[mode]:
            if (clock, "rise", "rise") not in flat_latency:
                fail(f"{where} latency {clock}: no rise to rise latency in flat timing")
        for key, (flat_early, flat_late) in sorted(flat_latency.items()):
            if key not in model_latency:
                fail(f"{where} latency {' '.join(key)}: flat {flat_early}-{flat_late} ps, none in the model")
                continue
            model_early, model_late = model_latency[key]
            print(f"  latency {key[0]:8s} {key[1]} to {key[2]}  flat {flat_early:7.2f} {flat_late:7.2f}  "
                  f"model {model_early:7.2f} {model_late:7.2f} ps")
            if max(abs(model_early - flat_early), abs(model_late - flat_late)) > args.tolerance:
                fail(f"{where} latency {' '.join(key)}: flat {flat_early}-{flat_late}, "
                     f"model {model_early}-{model_late} ps")
        for key in sorted(set(model_latency) - set(flat_latency)):
            fail(f"{where} latency {' '.join(key)}: only in the model")

print(f"worst port difference of each view, tolerance {args.tolerance} ps:")
for mode, corner, difference, port, kind in summary:
    print(f"  {mode:8s} {corner}  {difference:+6.2f} ps  {kind} of {port}")
print("not compared: resets and scan_capture_sel in every mode, test_mode, scan_en where it is a case constant, "
      "and the chain ends in func and capture, whose arcs there come from timing exceptions")
if failures:
    print(f"check_views: FAIL, {len(failures)} differences over {args.tolerance} ps or missing")
    sys.exit(1)
print("check_views: PASS")
