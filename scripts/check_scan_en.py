# scan_en timing on the final database with its SPEF at SS and FF: the controllers inside a narrow window, and
# every SE pin under the shift constraints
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


def session(corner, build, work, threads, script, label, **extra):
    """The log text of one corner's openroad session, or None and the reason it could not be read."""
    final = os.path.join(build, "final", "a2a_seq")
    environment = dict(os.environ, CORNER=corner, DATABASE=f"{final}.odb", SPEF=f"{final}_{corner}.spef", **extra)
    for path in (environment["DATABASE"], environment["SPEF"]):
        if not os.path.isfile(path):
            return None, f"no {path}"
    for name in (f"{corner.upper()}_LIBS", "MACRO_LIBS"):
        if not environment.get(name):
            return None, f"{name} is not set; run through make"
    log = os.path.join(work, f"{label}_{corner}.log")
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), "-log", log, script]
    result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(log):
        return None, f"openroad ended with {result.returncode} (log {log})"
    text = open(log).read()
    errors = re.findall(r"^\[ERROR.*$|^Error.*$", text, re.M)
    if errors:
        return None, f"{errors[0]} (log {log})"
    return text, None


def run_corner(corner, build, work, threads, window):
    """[(endpoint, check, required, arrival, slack)] of one corner, or a reason it could not be read."""
    text, reason = session(corner, build, work, threads, "scripts/check_scan_en.tcl", "scan_en", WINDOW=str(window))
    if text is None:
        return None, reason
    log = os.path.join(work, f"scan_en_{corner}.log")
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


CENSUS = re.compile(r"^census (\w+) pins (\d+) setup (\d+) hold (\d+) worst_setup (-?[\d.]+) (\S+) "
                    r"worst_hold (-?[\d.]+) (\S+) earliest (-?[\d.]+) latest (-?[\d.]+)$")
NETLIST = re.compile(r"^netlist scan_flops (\d+) clock_gates (\d+) controller_cells (\d+)$")


def run_endpoints(corner, build, work, threads, sdc):
    """The SE endpoints under the shift constraints: ({kind: figures}, netlist counts), or None and a reason."""
    if not os.path.isfile(sdc):
        return None, f"no {sdc}"
    text, reason = session(corner, build, work, threads, "scripts/scan_en_endpoints.tcl", "scan_en_endpoints", SDC=sdc)
    if text is None:
        return None, reason
    log = os.path.join(work, f"scan_en_endpoints_{corner}.log")
    if not re.search(r"^census end$", text, re.M):
        return None, f"no census end in {log}"
    figures, netlist, untimed = {}, None, []
    for line in text.splitlines():
        if line.startswith("netlist "):
            match = NETLIST.match(line)
            if not match:
                return None, f"unparsed line {line!r} in {log}"
            netlist = [int(value) for value in match.groups()]
        elif line.startswith("untimed "):
            untimed.append(line)
        elif line.startswith("census ") and line != "census end":
            match = CENSUS.match(line)
            if not match:
                return None, f"unparsed line {line!r} in {log}"
            kind, pins, setup, hold, worst_setup, setup_pin, worst_hold, hold_pin, earliest, latest = match.groups()
            figures[kind] = dict(pins=int(pins), setup=int(setup), hold=int(hold), worst_setup=float(worst_setup),
                                 setup_pin=setup_pin, worst_hold=float(worst_hold), hold_pin=hold_pin,
                                 earliest=float(earliest), latest=float(latest))
    missing = {"scan_flop", "clock_gate", "controller"} - set(figures)
    if netlist is None or missing:
        return None, f"no netlist line or no census of {sorted(missing)} in {log}"
    return (figures, netlist, untimed), None


def endpoint_failures(corner, found):
    """Prints the census of one corner and returns the number of failures."""
    figures, netlist, untimed = found
    failures = 0
    for line in untimed[:10]:
        print(f"FAIL {corner}: {line}")
    for kind, count in (("scan_flop", netlist[0]), ("clock_gate", netlist[1])):
        row = figures[kind]
        if not row["pins"] == count == row["setup"] == row["hold"]:
            print(f"FAIL {corner}: {kind} SE pins {row['pins']} of {count} in the netlist, "
                  f"{row['setup']} timed for setup and {row['hold']} for hold")
            failures += 1
    if figures["controller"]["pins"] != 6:
        print(f"FAIL {corner}: {figures['controller']['pins']} controller flops take scan_en, not 6")
        failures += 1
    for kind, row in sorted(figures.items()):
        passed = row["worst_setup"] >= 0 and row["worst_hold"] >= 0
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {corner} shift {kind:10s} {row['pins']:6d} pins, setup {row['setup']}, "
              f"hold {row['hold']}, worst setup {row['worst_setup']:8.1f} ps ({row['setup_pin']}), worst hold "
              f"{row['worst_hold']:7.1f} ps ({row['hold_pin']}), scan_en arrival {row['earliest']:.1f} to "
              f"{row['latest']:.1f} ps")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build/a2a_seq"))
    parser.add_argument("--work", default=None)
    parser.add_argument("--threads", type=int, default=2)
    # The controllers need every scan_en change 100 ps inside both edges of the half period, which the interface's
    # wider rule includes. At 0 ps, release 1.0 missed by up to 33 ps, so OCV alone needs a window.
    parser.add_argument("--window", type=float, default=100.0,
                        help="ps that the tester keeps a scan_en change inside both edges of the half period")
    parser.add_argument("--sdc", default="constraints/shift.sdc", help="the shift constraints that time every SE pin")
    arguments = parser.parse_args()
    work = arguments.work or os.path.join("build", "scan_en")
    os.makedirs(work, exist_ok=True)

    print(f"database {os.path.join(arguments.build, 'final', 'a2a_seq.odb')}")
    failures = 0
    for corner in ("ss", "ff"):
        rows, reason = run_corner(corner, arguments.build, work, arguments.threads, arguments.window)
        census, census_reason = run_endpoints(corner, arguments.build, work, arguments.threads, arguments.sdc)
        for missing in (reason, census_reason):
            if missing:
                print(f"FAIL {corner}: {missing}")
                failures += 1
        if census is not None:
            failures += endpoint_failures(corner, census)
        if rows is None:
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
    print(f"SCAN_EN {'PASS' if not failures else 'FAIL'}: the controllers with scan_en changing {arguments.window:g} ps "
          f"or more inside the half period, and every SE endpoint in shift ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
