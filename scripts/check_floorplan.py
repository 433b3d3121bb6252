# Floorplan and scan targets against the databases and flow settings (openroad -python -exit THIS [BUILD_DIR])
import fnmatch
import os
import re
import sys

import odb

import check_cells

# targets
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
MACRO_MASTER = "fakeram_256x128"
MACRO_COUNT = 8
CHANNEL = 12.0
KEEP_OUT = 2.0
CORNER_REACH = 25.0
ROUTING_LAYERS = ("M2", "M7")
SIDES = {"host_": "west", "net_": "east", "ahb_": "south"}
CORNER_PORTS = ["clk_core", "clk_net", "hclk", "scan_clk", "rst_core_n", "rst_net_n", "hresetn",
                "test_mode", "scan_en", "scan_capture_sel", "scan_in*", "scan_out*"]
CLOCK_PORTS = ["clk_core", "clk_net", "hclk", "scan_clk"]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


build = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("BUILD_DIR", "build/a2a_seq")
config = settings(os.environ.get("FLOW_CONFIG", "flow/config.mk"))
placed_name = os.environ.get("PLACED_STAGE", "detail")

for stage in ("floorplan", placed_name):
    if not os.path.exists(os.path.join(build, f"{stage}.odb")):
        check("databases", False, f"{build}/{stage}.odb is missing")
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        sys.exit(1)

# utilization and outline at the floorplan
floor_db, floor = load(os.path.join(build, "floorplan.odb"))
dbu = floor.getDbUnitsPerMicron()
core = floor.getCoreArea()
instance_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floor.getInsts())
utilization = 100.0 * instance_area / (core.dx() * core.dy())
check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{utilization:.2f}% of the core at the floorplan, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
fixed = [round(float(value) * dbu) for value in config.get("DIE_AREA", "").split()]
die = floor.getDieArea()
drawn = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
check("outline", len(fixed) == 4 and all(abs(a - b) <= 1 for a, b in zip(fixed, drawn)),
      f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um ({die.dx() * die.dy() / dbu ** 2:,.0f} um2), "
      f"DIE_AREA = {config.get('DIE_AREA')}")
aspect = core.dx() / core.dy()
check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
      f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, {aspect:.3f}:1 east to west, target {ASPECT}:1")

# placed database
db, block = load(os.path.join(build, f"{placed_name}.odb"))
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
um = lambda value: value / dbu

unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", first {unplaced[0]}" if unplaced else ""))

# macros: one row along the north edge, pin-facing pairs
pattern = re.compile(r"gen_bank\\?\[(\d+)\\?\].*u_bank_pair.*half\\?\[?([01])")
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = pattern.search(inst.getName())
        key = (int(match.group(1)), int(match.group(2))) if match else inst.getName()
        macros[key] = inst
named = all(isinstance(key, tuple) for key in macros)
check("macro count", len(macros) == MACRO_COUNT and named
      and all(inst.getMaster().getName() == MACRO_MASTER for inst in macros.values()),
      f"{len(macros)} macros of {sorted({inst.getMaster().getName() for inst in macros.values()})}")


def pin_side(inst):
    """The side of the macro's bounding box on which its signal pins lie."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
    if not xs:
        return "none"
    middle = sum(xs) / len(xs)
    return "west" if middle - box.xMin() < box.xMax() - middle else "east"


boxes = [(key, inst.getBBox()) for key, inst in macros.items()]
for key, inst in sorted(macros.items(), key=lambda item: str(item[0])):
    box = inst.getBBox()
    want_orient, want_side = ("MY", "east") if isinstance(key, tuple) and key[1] == 0 else ("R0", "west")
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() \
        and box.yMax() <= core.yMax()
    flush = core.yMax() - box.yMax() <= round(0.05 * dbu)
    side = pin_side(inst)
    check(f"macro {key}", inside and flush and inst.getOrient() == want_orient and side == want_side
          and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
          f"{inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}), pins {side}, "
          f"{um(core.yMax() - box.yMax()):.3f} um below the core top, {inst.getPlacementStatus()}")

overlaps = [(a, b) for index, (a, box_a) in enumerate(boxes) for b, box_b in boxes[index + 1:]
            if box_a.xMin() < box_b.xMax() and box_b.xMin() < box_a.xMax()
            and box_a.yMin() < box_b.yMax() and box_b.yMin() < box_a.yMax()]
check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")

if named and len(macros) == MACRO_COUNT:
    channels = [um(macros[(bank, 1)].getBBox().xMin() - macros[(bank, 0)].getBBox().xMax()) for bank in range(4)]
    order = [macros[(bank, half)].getBBox().xMin() for bank in range(4) for half in range(2)]
    check("macro pairs", order == sorted(order) and all(abs(width - CHANNEL) <= 0.11 for width in channels),
          f"banks 0-3 west to east, channels {', '.join(f'{width:.3f}' for width in channels)} um, target {CHANNEL}")

# keep-outs: every macro's south, west and east sides lie under a hard placement blockage, and no cell in it
blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
keep = round(KEEP_OUT * dbu)
missing = []
for key, inst in macros.items():
    box = inst.getBBox()
    want = (max(core.xMin(), box.xMin() - keep), box.yMin() - keep, min(core.xMax(), box.xMax() + keep), box.yMax())
    if not any(b.xMin() <= want[0] and b.yMin() <= want[1] and b.xMax() >= want[2] and b.yMax() >= want[3]
               for b in blockages):
        missing.append(key)
intruders = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_WELLTAP" or not inst.isPlaced():
        continue
    cell = inst.getBBox()
    for key, macro in macros.items():
        box = macro.getBBox()
        if cell.xMin() < box.xMax() + keep and box.xMin() - keep < cell.xMax() and cell.yMax() > box.yMin() - keep:
            intruders.append(inst.getName())
            break
check("keep-outs", not missing and not intruders,
      f"{KEEP_OUT} um keep-out on the south, west and east of each macro; {len(missing)} without a blockage, "
      f"{len(intruders)} cells inside" + (f", first {intruders[0]}" if intruders else ""))

# pins by side
def side_of(term):
    pins = term.getBPins()
    if not pins:
        return None, None
    box = pins[0].getBBox()
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    distances = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(distances, key=distances.get), (x, y)


for prefix, want in SIDES.items():
    terms = [term for term in block.getBTerms() if term.getName().startswith(prefix)]
    wrong = [term.getName() for term in terms if side_of(term)[0] != want]
    check(f"pins {prefix}*", terms and not wrong, f"{len(terms)} ports, {len(wrong)} off the {want} side"
          + (f", first {wrong[0]}" if wrong else ""))

corner_terms = [term for term in block.getBTerms()
                if any(fnmatch.fnmatchcase(term.getName(), pattern) for pattern in CORNER_PORTS)]
far = []
for term in corner_terms:
    side, where = side_of(term)
    if where is None or um(where[0] - die.xMin()) + um(where[1] - die.yMin()) > CORNER_REACH * (
            1 if term.getName() in CLOCK_PORTS else 2):
        far.append(term.getName())
check("corner pins", len(corner_terms) >= len(CORNER_PORTS) and not far,
      f"{len(corner_terms)} clock, reset and test ports; clocks within {CORNER_REACH} um of the southwest corner, "
      f"the others within {2 * CORNER_REACH}; {len(far)} beyond" + (f", first {far[0]}" if far else ""))

# routing layers
tech = db.getTech()
lowest = tech.findRoutingLayer(block.getMinRoutingLayer()).getName()
highest = tech.findRoutingLayer(block.getMaxRoutingLayer()).getName()
pin_layers = {box.getTechLayer().getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
              for pin in term.getBPins() for box in pin.getBoxes()}
high_pins = [name for name in pin_layers if tech.findLayer(name).getRoutingLevel()
             > tech.findLayer(ROUTING_LAYERS[1]).getRoutingLevel()]
check("routing layers", (lowest, highest) == ROUTING_LAYERS
      and (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")) == ROUTING_LAYERS and not high_pins,
      f"database {lowest}-{highest}, settings {config.get('MIN_ROUTING_LAYER')}-{config.get('MAX_ROUTING_LAYER')}, "
      f"signal pins on {' '.join(sorted(pin_layers))}")

# scan flops and chains
excluded = config.get("SCAN_EXCLUDE", "").split()
scan_en = block.findBTerm("scan_en").getNet()


def through_buffers(net):
    """The net that a chain of buffers starts from, as the repair stages buffer long nets."""
    for _ in range(64):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return net, driver
        net = driver.getInst().findITerm("A").getNet()
    return net, None


plain, wrong_enable, excluded_scan, scan_count = [], [], [], 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    left_out = any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in excluded)
    if name.startswith("DFFHQN") and not left_out:
        plain.append(inst.getName())
    if name.startswith("SDFH"):
        scan_count += 1
        if left_out:
            excluded_scan.append(inst.getName())
        enable, _ = through_buffers(inst.findITerm("SE").getNet())
        shift_in, driver = through_buffers(inst.findITerm("SI").getNet())
        tied = driver is not None and driver.getInst().getMaster().getName().startswith("TIE")
        if enable != scan_en or shift_in is None or tied:
            wrong_enable.append(inst.getName())
check("scan flops", scan_count > 0 and not plain and not wrong_enable and not excluded_scan,
      f"{scan_count} SDFH with SE on scan_en and SI on a chain; {len(plain)} DFFHQN left, "
      f"{len(wrong_enable)} with SE or SI wrong, {len(excluded_scan)} in controllers or reset synchronizers")

chains = int(config.get("SCAN_CHAINS", "0"))
no_end = config.get("SCAN_NO_END", "").split()
bad_ends = []
for index in range(chains):
    term = block.findBTerm(f"scan_out[{index}]")
    _, driver = through_buffers(term.getNet() if term is not None else None)
    last = driver.getInst() if driver is not None else None
    if last is None or not last.getMaster().getName().startswith("SDFH") \
            or any(fnmatch.fnmatchcase(last.getName(), pattern) for pattern in no_end):
        bad_ends.append(f"scan_out[{index}]")
check("scan chains", chains == 16 and not bad_ends,
      f"{chains} chains, ends not on a scan flop or on a synchronizer first stage: {' '.join(bad_ends) or 'none'}")

# threshold-voltage mix, counted as on the final database
check("SLVT share", *check_cells.slvt_share(block))

print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
