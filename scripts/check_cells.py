# SLVT share, outline and clock pins on a placed or routed database (openroad -python -exit THIS [ODB])
import os
import sys

import odb

MAX_SLVT_PCT = 35.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
CORNER_REACH = 25.0
CLOCK_PORTS = ["clk_core", "clk_net", "hclk", "scan_clk"]
# Fill and decap cells (LEF class CORE SPACER) and taps (CORE WELLTAP) carry no logic, so the share leaves
# them out. Tie cells count as logic.
LEFT_OUT = {"CORE_SPACER": "fill and decap", "CORE_WELLTAP": "tap"}
FLAVORS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}


def flavor(name):
    for suffix, label in sorted(FLAVORS.items(), key=lambda item: -len(item[0])):
        if name.endswith(suffix):
            return label
    return "unknown"


def slvt_share(block):
    """(passed, detail) for the SLVT share of the standard cells."""
    counts, left_out = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or not kind.startswith("CORE"):
            continue
        if kind in LEFT_OUT:
            left_out[LEFT_OUT[kind]] = left_out.get(LEFT_OUT[kind], 0) + 1
            continue
        label = flavor(master.getName())
        counts[label] = counts.get(label, 0) + 1
    total = sum(counts.values())
    share = 100.0 * counts.get("SLVT", 0) / total if total else float("nan")
    mix = ", ".join(f"{label} {count}" for label, count in sorted(counts.items()))
    skipped = ", ".join(f"{label} {count}" for label, count in sorted(left_out.items())) or "none"
    passed = total > 0 and share <= MAX_SLVT_PCT and "unknown" not in counts
    return passed, (f"{share:.1f}% of {total} standard cells ({mix}), at most {MAX_SLVT_PCT}%; "
                    f"left out: {skipped}")


def outline(block):
    """(passed, detail) for the die and core aspect ratio, wide east to west."""
    dbu = block.getDbUnitsPerMicron()
    parts, passed = [], True
    for label, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        aspect = box.dx() / box.dy() if box.dy() else 0.0
        passed = passed and abs(aspect - ASPECT) <= ASPECT_TOLERANCE
        parts.append(f"{label} {box.dx() / dbu:.2f} x {box.dy() / dbu:.2f} um, {aspect:.3f}:1")
    return passed, f"{'; '.join(parts)} east to west, target {ASPECT}:1 +- {ASPECT_TOLERANCE}"


def clock_pins(block):
    """(passed, detail) for the clock ports, each within reach of the southwest corner of the die."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    parts, passed = [], True
    for name in CLOCK_PORTS:
        term = block.findBTerm(name)
        pins = term.getBPins() if term else []
        if not pins:
            passed = False
            parts.append(f"{name} missing")
            continue
        box = pins[0].getBBox()
        x = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / dbu
        y = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / dbu
        passed = passed and x + y <= CORNER_REACH
        parts.append(f"{name} ({x:.2f}, {y:.2f})")
    return passed, f"{', '.join(parts)} um from the southwest corner, each within {CORNER_REACH} um (x + y)"


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.environ.get("BUILD_DIR", "build/a2a_seq"), "final", "a2a_seq.odb")
    if not os.path.exists(path):
        print(f"FAIL database: {path} is missing")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    print(f"database {path}")
    results = []
    for name, check in (("SLVT share", slvt_share), ("outline", outline), ("clock pins", clock_pins)):
        passed, detail = check(block)
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
