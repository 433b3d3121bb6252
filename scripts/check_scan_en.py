# scan_en timing at the clock controllers on the final database with its SPEF, at SS and FF
import argparse
import os
import re
import subprocess
import sys

# the controller flops that must see scan_en, each with the checks that hold the interface's timing
EXPECTED = {
    f"{controller}.{flop}/D": checks
    for controller in ("u_clock_core", "u_clock_net")
    for flop, checks in (("u_scan_enable", {"max"}), ("u_scan_shifting", {"min", "max"}),
                         ("u_scan_trigger", {"min", "max"}))
}
ROW = re.compile(r"^(\S+/D) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def run_corner(corner, build, work, threads, window):
    """[(endpoint, check, required, arrival, slack)] of one corner, or a reason it could not be read."""
    final = os.path.join(build, "final", "a2a_seq")
    environment = dict(os.environ, CORNER=corner, DATABASE=f"{final}.odb", SPEF=f"{final}_{corner}.spef",
                       WINDOW=str(window))
    for path in (environment["DATABASE"], environment["SPEF"]):
        if not os.path.isfile(path):
            return None, f"no {path}"
    for name in (f"{corner.upper()}_LIBS", "MACRO_LIBS"):
        if not environment.get(name):
            return None, f"{name} is not set; run through make"
    log = os.path.join(work, f"scan_en_{corner}.log")
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), "-log", log, "scripts/check_scan_en.tcl"]
    result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(log):
        return None, f"openroad ended with {result.returncode} (log {log})"
    text = open(log).read()
    errors = re.findall(r"^\[ERROR.*$|^Error.*$", text, re.M)
    if errors:
        return None, f"{errors[0]} (log {log})"
    section = re.search(r"^check begin$(.*?)^check end$", text, re.M | re.S)
    if not section:
        return None, f"no check section in {log}"
    rows, check = [], None
    for line in section.group(1).splitlines():
        line = line.strip()
        if line.startswith("min_delay/hold"):
            check = "min"
        elif line.startswith("max_delay/setup"):
            check = "max"
        elif ROW.match(line):
            endpoint, required, arrival, slack, _ = ROW.match(line).groups()
            rows.append((endpoint, check, float(required), float(arrival), float(slack)))
        elif line and not re.match(r"^(Endpoint|Delay|-+|Required\s+Actual)", line) and "No common period" not in line:
            return None, f"unparsed line {line!r} in {log}"
    return rows, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build/a2a_seq"))
    parser.add_argument("--work", default=None)
    parser.add_argument("--threads", type=int, default=2)
    # The controllers need every scan_en change 100 ps inside both edges of the half period, which the interface's
    # wider rule includes. At 0 ps, release 1.0 missed by up to 33 ps, so OCV alone needs a window.
    parser.add_argument("--window", type=float, default=100.0,
                        help="ps that the tester keeps a scan_en change inside both edges of the half period")
    arguments = parser.parse_args()
    work = arguments.work or os.path.join("build", "scan_en")
    os.makedirs(work, exist_ok=True)

    print(f"database {os.path.join(arguments.build, 'final', 'a2a_seq.odb')}")
    failures = 0
    for corner in ("ss", "ff"):
        rows, reason = run_corner(corner, arguments.build, work, arguments.threads, arguments.window)
        if rows is None:
            print(f"FAIL {corner}: {reason}")
            failures += 1
            continue
        found = {(endpoint, check) for endpoint, check, *_ in rows}
        wanted = {(endpoint, check) for endpoint, checks in EXPECTED.items() for check in checks}
        for endpoint, check in sorted(wanted - found):
            print(f"FAIL {corner}: no {'setup' if check == 'max' else 'hold'} path from scan_en to {endpoint}")
            failures += 1
        for endpoint, check, required, arrival, slack in sorted(rows):
            if (endpoint, check) not in wanted:
                continue
            passed = slack >= 0
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'} {corner} {'setup' if check == 'max' else 'hold '} {endpoint:32s} "
                  f"required {required:8.1f}  arrival {arrival:8.1f}  slack {slack:7.1f} ps")
    print(f"SCAN_EN {'PASS' if not failures else 'FAIL'}, scan_en changing {arguments.window:g} ps or more inside the "
          f"half period ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
