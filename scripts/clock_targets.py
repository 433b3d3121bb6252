#!/usr/bin/env python3
# Clock tree insertion delay and skew against the specification's targets, func and capture at SS and FF
import argparse
import concurrent.futures
import os
import subprocess
import sys

INSERTION_PS = 350.0
SKEW_PS = 80.0
MODES = ("func", "capture")
CORNERS = ("ss", "ff")
CLOCKS = ("clk_core", "clk_net", "hclk")
# In capture the hclk domain runs on scan_clk, and hclk reaches only the functional side of its clock mux.
JUDGED = {"func": ("clk_core", "clk_net", "hclk"), "capture": ("clk_core", "clk_net")}


def arguments():
    parser = argparse.ArgumentParser()
    build = os.environ.get("BUILD_DIR", "build/a2a_seq")
    design = os.environ.get("DESIGN", "a2a_seq")
    final = os.path.join(build, "final", design)
    parser.add_argument("--database", default=final + ".odb")
    parser.add_argument("--spef-stem", default=final, help="SPEF files are STEM_CORNER.spef")
    parser.add_argument("--reports", default=os.environ.get("REPORTS", os.path.join(build, "reports")))
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_PS, help="ps, at most the target")
    parser.add_argument("--skew-limit", type=float, default=SKEW_PS, help="ps, at most the target")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds a session")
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
    figures = {"complete": False, "clocks": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "complete":
            figures["complete"] = True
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
            figures["clocks"][clock][f"tool_{check}"] = abs(value - uncertainty)
        elif key not in ("session", "database", "spef"):
            raise ValueError(f"{path}: unparsed line: {line.strip()}")
    return figures


def main():
    options = arguments()
    os.makedirs(options.reports, exist_ok=True)
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        outcomes = dict(zip(runs, pool.map(lambda run: session(options, *run), runs)))

    lines = [f"Clock trees of {options.database} with {options.spef_stem}_CORNER.spef",
             f"Insertion delay from the clock port at most {options.insertion_limit:g} ps and skew at most "
             f"{options.skew_limit:g} ps, over the register and macro clock pins behind each controller (ps).",
             "skew is the larger spread of the early and of the late arrivals; setup and hold are report_clock_skew's "
             "worst pair with the clock uncertainty taken out, which keeps the derates between launch and capture.",
             ""]
    header = (f"{'mode':8} {'corner':6} {'clock':9} {'sinks':>6} {'macros':>6} {'early':>15} "
              f"{'late':>15} {'insertion':>9} {'skew':>6} {'setup':>6} {'hold':>6} {'controller':>15}  result")
    lines.append(header)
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
        if figures.get("unannotated", 1):
            misses.append(f"{mode} {corner}: {figures.get('unannotated', 'unknown')} clock nets without parasitics "
                          f"{' '.join(figures.get('unannotated_names', []))}")
        for clock in CLOCKS:
            values = figures["clocks"].get(clock, {})
            judged = clock in JUDGED[mode]
            sinks = values.get("registers", 0) + values.get("macros", 0)
            wanted = ("sinks_early_min", "sinks_early_max", "sinks_late_min", "sinks_late_max", "tool_setup",
                      "tool_hold")
            missing = [name for name in wanted if name not in values]
            if missing or not sinks:
                text = f"missing {' '.join(missing)}" if sinks else "no sinks behind the controller"
                if judged:
                    misses.append(f"{mode} {corner} {clock}: {text}")
                    text = "FAIL " + text
                else:
                    text = "not judged, " + text
                lines.append(f"{mode:8} {corner:6} {clock:9} {sinks:6d} {text}")
                continue
            insertion = values["sinks_late_max"]
            skew = max(values["sinks_late_max"] - values["sinks_late_min"],
                       values["sinks_early_max"] - values["sinks_early_min"])
            checked = {"insertion": (insertion, options.insertion_limit), "skew": (skew, options.skew_limit),
                       "setup skew": (values["tool_setup"], options.skew_limit),
                       "hold skew": (values["tool_hold"], options.skew_limit)}
            over = [f"{name} {value:.1f} > {limit:g}" for name, (value, limit) in checked.items() if value > limit]
            if not judged:
                result = "not judged"
            elif over:
                result = "FAIL " + ", ".join(over)
                misses.extend(f"{mode} {corner} {clock}: {item}" for item in over)
            else:
                result = "pass"
            controller = (f"{values['controller_early_min']:.1f}-{values['controller_late_max']:.1f}"
                          if "controller_late_max" in values else "none")
            lines.append(
                f"{mode:8} {corner:6} {clock:9} {sinks:6d} {values['macros']:6d} "
                f"{values['sinks_early_min']:7.1f}-{values['sinks_early_max']:<7.1f} "
                f"{values['sinks_late_min']:7.1f}-{values['sinks_late_max']:<7.1f} {insertion:9.1f} {skew:6.1f} "
                f"{values['tool_setup']:6.1f} {values['tool_hold']:6.1f} {controller:>15}  {result}")
            lines.append(f"{'':25} latest {values['sinks_late_max_pin']}, earliest {values['sinks_early_min_pin']}")
        if figures.get("falling"):
            lines.append(f"{'':25} {figures['falling']} sinks clocked on the falling edge of their clock")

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
