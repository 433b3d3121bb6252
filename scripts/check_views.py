#!/usr/bin/env python3
"""Each Liberty view against flat timing of the routed block at its corner, in the same top context."""
import argparse
import os
import re
import subprocess
import sys

# The model's arcs are scalar, taken with an ideal edge at every port, and the NIC's driver sees the port
# net as one capacitance, while flat timing sees the driver's slew and the net's RC. On the longest west
# inputs that differs by up to 5.5 ps. 6 ps stays below the 8 ps hold uncertainty and well below a driving
# cell or load counted twice (15 to 25 ps).
TOLERANCE = 6.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", default="build/a2a_seq/views")
parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
parser.add_argument("--liberty", help="check this late model in place of the view (one corner)")
parser.add_argument("--early", help="check this early model in place of the view (one corner)")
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
if (args.liberty or args.early) and len(args.corners) != 1:
    sys.exit("check_views: FAIL, --liberty and --early need exactly one corner")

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


def run(form, corner, liberty, early):
    out = os.path.join(args.work, f"{form}_{corner}.txt")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, CHECK_FORM=form, CHECK_CORNER=corner, CHECK_OUT=out, CHECK_LIBERTY=liberty, CHECK_EARLY=early,
               CHECK_NETLIST=netlist if form == "flat" else wrapper,
               CHECK_SPEF=os.path.join(args.views, f"{design}_{corner}.spef"))
    log = os.path.join(args.work, f"{form}_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", "-threads", args.threads, script], env=env,
                                stdout=handle, stderr=subprocess.STDOUT,
                                preexec_fn=raise_oom_score,
                                timeout=3600).returncode
    if status != 0 or not os.path.exists(out):
        sys.exit(f"check_views: FAIL, sta {form} {corner} ended with {status}, see {log}")
    ports, latencies = {}, {}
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
        else:
            sys.exit(f"check_views: FAIL, {out}: unparsed line: {line}")
    return ports, latencies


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
for corner in args.corners:
    liberty = args.liberty or os.path.join(args.views, f"{design}_{corner}.lib")
    early = args.early or os.path.join(args.views, f"{design}_{corner}_early.lib")
    for path in (liberty, early):
        if not os.path.exists(path):
            sys.exit(f"check_views: FAIL, no {path}")
    flat_ports, flat_latency = run("flat", corner, liberty, early)
    model_ports, _ = run("model", corner, liberty, early)
    model_latency = model_latencies(liberty)
    print(f"{corner}: {liberty} (setup) and {early} (hold) against flat timing of {netlist} with "
          f"{design}_{corner}.spef")

    # Input slack gives setup and hold at the pin, output slack the clock-to-output, both through the NIC's driver.
    worst = {}
    for port, (direction, clock, flat) in sorted(flat_ports.items()):
        if port not in model_ports:
            fail(f"{corner} {port}: not in the model's context")
            continue
        model = model_ports[port][2]
        for check, flat_slack, model_slack in zip(checks, flat, model):
            kind = ("input " if direction == "input" else "output ") + check.split()[0]
            if (flat_slack == "none") != (model_slack == "none"):
                fail(f"{corner} {port} {check}: flat {flat_slack}, model {model_slack}")
                continue
            if flat_slack == "none":
                continue
            difference = float(model_slack) - float(flat_slack)
            if abs(difference) > abs(worst.get(kind, (0, ""))[0]):
                worst[kind] = (difference, port)
            if abs(difference) > args.tolerance:
                fail(f"{corner} {port} {check} slack: flat {flat_slack}, model {model_slack} ps, "
                     f"{difference:+.2f} ps")
    for port in sorted(set(model_ports) - set(flat_ports)):
        fail(f"{corner} {port}: only in the model's context")
    compared = sum(1 for _, _, flat in flat_ports.values() if any(value != "none" for value in flat))
    print(f"  {compared} of {len(flat_ports)} budget ports timed, the rest unconnected in both forms")
    for kind, (difference, port) in sorted(worst.items()):
        print(f"  {kind:13s} worst difference {difference:+6.2f} ps at {port}")

    for clock in ("clk_core", "clk_net", "hclk"):
        if (clock, "rise", "rise") not in flat_latency:
            fail(f"{corner} latency {clock}: no rise to rise latency in flat timing")
    for key, (flat_early, flat_late) in sorted(flat_latency.items()):
        if key not in model_latency:
            fail(f"{corner} latency {' '.join(key)}: flat {flat_early}-{flat_late} ps, none in the model")
            continue
        model_early, model_late = model_latency[key]
        print(f"  latency {key[0]:8s} {key[1]} to {key[2]}  flat {flat_early:7.2f} {flat_late:7.2f}  "
              f"model {model_early:7.2f} {model_late:7.2f} ps")
        if max(abs(model_early - flat_early), abs(model_late - flat_late)) > args.tolerance:
            fail(f"{corner} latency {' '.join(key)}: flat {flat_early}-{flat_late}, "
                 f"model {model_early}-{model_late} ps")
    for key in sorted(set(model_latency) - set(flat_latency)):
        fail(f"{corner} latency {' '.join(key)}: only in the model")

print(f"tolerance {args.tolerance} ps; not compared: resets, test_mode, scan_en, scan_capture_sel and the scan "
      "chain ports, whose func-mode arcs come from timing exceptions")
if failures:
    print(f"check_views: FAIL, {len(failures)} differences over {args.tolerance} ps or missing")
    sys.exit(1)
print("check_views: PASS")
