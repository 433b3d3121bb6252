#!/usr/bin/env python3
# Clock insertion delay and arrival spread against the specification's targets, func and capture at SS and FF
import argparse
import concurrent.futures
import os
import subprocess
import sys

INSERTION_PS = 350.0
SKEW_PS = 80.0
MODES = ("func", "capture")
CORNERS = ("ss", "ff")
DOMAINS = ("clk_core", "clk_net", "hclk")
# In capture the hclk domain runs on scan_clk through its clock mux, so scan_clk is the clock judged there.
CLOCK_OF = {"func": {"clk_core": "clk_core", "clk_net": "clk_net", "hclk": "hclk"},
            "capture": {"clk_core": "clk_core", "clk_net": "clk_net", "hclk": "scan_clk"}}


def arguments():
    parser = argparse.ArgumentParser()
    build = os.environ.get("BUILD_DIR", "build/a2a_seq")
    design = os.environ.get("DESIGN", "a2a_seq")
    final = os.path.join(build, "final", design)
    parser.add_argument("--database", default=final + ".odb")
    parser.add_argument("--spef-stem", default=final, help="SPEF files are STEM_CORNER.spef")
    parser.add_argument("--reports", default=os.environ.get("REPORTS", os.path.join(build, "reports")))
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_PS, help="ps, at most the target")
    parser.add_argument("--skew-limit", type=float, default=SKEW_PS, help="ps, arrival spread, at most the target")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds a session")
    parser.add_argument("--judge-only", action="store_true", help="judge the figures already in the reports folder")
    options = parser.parse_args()
    if options.insertion_limit > INSERTION_PS or options.skew_limit > SKEW_PS:
        parser.error(f"a limit may only tighten the targets ({INSERTION_PS} ps insertion, {SKEW_PS} ps skew)")
    return options


def session(options, mode, corner):
    """Run one OpenROAD session and return (figures path, error or None)."""
    figures = os.path.join(options.reports, f"clock_figures_{mode}_{corner}.txt")
    log = os.path.join(options.reports, f"clock_figures_{mode}_{corner}.log")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ, MODE=mode, CORNER=corner, CLOCK_DATABASE=options.database,
                       CLOCK_SPEF=f"{options.spef_stem}_{corner}.spef", CLOCK_FIGURES=figures)
    command = [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads", "1", "-log", log,
               "flow/clock_figures.tcl"]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=options.timeout)
    except (OSError, subprocess.TimeoutExpired) as problem:
        return figures, f"{mode} {corner}: {problem}"
    errors = [line for line in result.stdout.splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors:
        detail = (errors or result.stdout.strip().splitlines() or ["no message"])[-1].strip()
        return figures, f"{mode} {corner}: exit {result.returncode}, {detail} (log {log})"
    return figures, None


def parse(path):
    """The figures of one session as a dict, with 'complete' set once the file's last line is read."""
    figures = {"complete": False, "derates": [], "clocks": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        try:
            key = words[0]
            if key == "complete":
                figures["complete"] = True
            elif key == "derates":
                figures["derates"] = words[1:]
            elif key == "clock_nets":
                figures["clock_nets"] = int(words[1])
                figures["unannotated"] = int(words[3])
                figures["unannotated_names"] = words[4:]
            elif key == "falling_edge_sinks":
                figures["falling"] = int(words[1])
            elif key == "clock":
                figures["clocks"][words[1]] = {"registers": int(words[3]), "macros": int(words[5]),
                                               "controller": int(words[7])}
            elif key == "latency":
                clock, group, name, value = words[1], words[2], words[3], float(words[4])
                figures["clocks"][clock][f"{group}_{name}"] = value
                figures["clocks"][clock][f"{group}_{name}_pin"] = words[5]
            elif key == "tool_skew":
                clock, check, value, uncertainty = words[1], words[2], float(words[3]), float(words[5])
                if words[6] != "launch" or words[8] != "capture":
                    raise ValueError
                figures["clocks"][clock][f"pair_{check}"] = (abs(value - uncertainty), words[7], words[9])
            elif key not in ("session", "database", "spef"):
                raise ValueError
        except (IndexError, KeyError, ValueError):
            raise ValueError(f"{path}: unparsed line: {line.strip()}") from None
    return figures


def main():
    options = arguments()
    os.makedirs(options.reports, exist_ok=True)
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    if options.judge_only:
        outcomes = {run: (os.path.join(options.reports, "clock_figures_{}_{}.txt".format(*run)), None) for run in runs}
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            outcomes = dict(zip(runs, pool.map(lambda run: session(options, *run), runs)))

    lines = [f"Clock trees of {options.database} with {options.spef_stem}_CORNER.spef",
             f"Insertion delay at most {options.insertion_limit:g} ps and arrival spread at most "
             f"{options.skew_limit:g} ps over the register and macro clock pins behind each controller (ps).",
             "insertion is the latest arrival from the clock port with the constraints' late derate, spread the "
             "latest less the earliest arrival without derates, and latest the underated latest arrival.",
             ""]
    lines.append(f"{'mode':8} {'corner':6} {'domain':8} {'clock':9} {'sinks':>6} {'macros':>6} {'earliest':>8} "
                 f"{'latest':>8} {'spread':>6} {'insertion':>9} {'controller':>11}  result")
    pairs = []
    misses = []
    for (mode, corner), (path, error) in outcomes.items():
        if error:
            misses.append(f"session {error}")
            lines.append(f"{mode:8} {corner:6} session failed: {error}")
            continue
        try:
            figures = parse(path)
        except (OSError, ValueError, IndexError) as problem:
            misses.append(f"{mode} {corner}: {problem}")
            lines.append(f"{mode:8} {corner:6} figures unreadable: {problem}")
            continue
        if not figures["complete"]:
            misses.append(f"{mode} {corner}: figures incomplete")
        if figures["derates"] != ["insertion", "late", "spread", "none"]:
            misses.append(f"{mode} {corner}: figures do not say that insertion is derated and spread is not")
        if figures.get("unannotated", 1):
            misses.append(f"{mode} {corner}: {figures.get('unannotated', 'unknown')} clock nets without parasitics "
                          f"{' '.join(figures.get('unannotated_names', []))}")
        for domain in DOMAINS:
            clock = CLOCK_OF[mode][domain]
            values = figures["clocks"].get(clock, {})
            sinks = values.get("registers", 0) + values.get("macros", 0)
            missing = [name for name in ("sinks_early_min", "sinks_late_max", "sinks_derated_max") if name not in values]
            if missing or not sinks:
                text = f"missing {' '.join(missing)}" if sinks else "no sinks behind the controller"
                misses.append(f"{mode} {corner} {domain}: {text}")
                lines.append(f"{mode:8} {corner:6} {domain:8} {clock:9} {sinks:6d} FAIL {text}")
                continue
            insertion = values["sinks_derated_max"]
            spread = values["sinks_late_max"] - values["sinks_early_min"]
            checked = {"insertion": (insertion, options.insertion_limit), "spread": (spread, options.skew_limit)}
            over = [f"{name} {value:.1f} > {limit:g}" for name, (value, limit) in checked.items() if value > limit]
            # A late derate of more than 1 must lengthen the latest arrival
            if insertion <= values["sinks_late_max"]:
                over.append(f"derated insertion {insertion:.1f} not above the underated {values['sinks_late_max']:.1f}")
            if over:
                result = "FAIL " + ", ".join(over)
                misses.extend(f"{mode} {corner} {domain}: {item}" for item in over)
            else:
                result = "pass"
            controller = (f"{values['controller_early_min']:.1f}-{values['controller_late_max']:.1f}"
                          if "controller_late_max" in values else "none")
            lines.append(
                f"{mode:8} {corner:6} {domain:8} {clock:9} {sinks:6d} {values['macros']:6d} "
                f"{values['sinks_early_min']:8.1f} {values['sinks_late_max']:8.1f} {spread:6.1f} {insertion:9.1f} "
                f"{controller:>11}  {result}")
            lines.append(f"{'':25} latest {values['sinks_late_max_pin']}, earliest {values['sinks_early_min_pin']}, "
                         f"latest derated {values['sinks_derated_max_pin']}")
            for check in ("setup", "hold"):
                if f"pair_{check}" in values:
                    skew, launch, capture = values[f"pair_{check}"]
                    pairs.append(f"{mode:8} {corner:6} {domain:8} {check:6} {skew:6.1f}  {launch} -> {capture}")
                else:
                    pairs.append(f"{mode:8} {corner:6} {domain:8} {check:6} {'none':>6}")
        if figures.get("falling"):
            lines.append(f"{'':25} {figures['falling']} sinks clocked on the falling edge of their clock")

    lines.append("")
    lines.append("For information, not judged: report_clock_skew's worst launch and capture pair with the "
                 "derates of the slack checks and CRPR, clock uncertainty taken out (ps). Its hold figure adds "
                 "the CRPR that the hold check takes off.")
    lines.append(f"{'mode':8} {'corner':6} {'domain':8} {'check':6} {'skew':>6}  launch -> capture")
    lines.extend(pairs)
    lines.append("")
    lines.extend(f"MISS {item}" for item in misses)
    lines.append(f"{'FAIL' if misses else 'PASS'}: {len(misses)} misses over {len(runs)} sessions")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.reports, "clock_targets.rpt"), "w") as report:
        report.write(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
