# scan_en distribution: a buffer tree by placement, from a root beside the southwest test pin
import os
import odb

build = os.environ["BUILD_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "stitch.odb"))
block = db.getChip().getBlock()

# levels from the loads up, each a buffer and the most loads it drives; the last repeats up to one buffer
words = os.environ["SCAN_ENABLE_TREE"].split()
levels = [(db.findMaster(words[i]), int(words[i + 1])) for i in range(0, len(words), 2)]
if len(words) % 2 or None in [master for master, _ in levels] or min(limit for _, limit in levels) < 2:
    raise SystemExit(f"scan_enable: SCAN_ENABLE_TREE {words} is not pairs of a kit buffer and a fanout")

# repeaters from the pin to the top of the tree, at most a step apart
trunk_master = db.findMaster(os.environ["SCAN_ENABLE_TRUNK"].split()[0])
dbu = block.getDbUnitsPerMicron()
trunk_step = round(float(os.environ["SCAN_ENABLE_TRUNK"].split()[1]) * dbu)
if trunk_master is None:
    raise SystemExit(f"scan_enable: no buffer {os.environ['SCAN_ENABLE_TRUNK']}")

port = block.findBTerm("scan_en")
net = port.getNet()
if net is None:
    raise SystemExit("scan_enable: the scan_en port drives no net")
if len(net.getITerms()) < 1000:
    raise SystemExit(f"scan_enable: scan_en has {len(net.getITerms())} loads; a tree is there already")


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Scan flops and clock gates take scan_en at SE. The controllers' logic hangs on the trunk's first repeater,
# which stands at the pin as the port's buffer, so that its path stays one gate long behind it.
loads = []
kept = []
for iterm in net.getITerms():
    name = iterm.getMTerm().getName()
    master = iterm.getInst().getMaster().getName()
    if name == "SE" and (master.startswith("SDFH") or master.startswith("ICG")):
        loads.append((centre(iterm.getInst().getBBox()), iterm))
    else:
        kept.append(iterm)


def clusters(points, limit):
    """Splits the points across the wider side of their box into parts of at most limit, as full as can be."""
    parts = -(-len(points) // limit)
    if parts == 1:
        return [points]
    xs = [point[0][0] for point in points]
    ys = [point[0][1] for point in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda point: (point[0][axis], point[0][1 - axis]))
    cut = round(len(ordered) * (parts // 2) / parts)
    return clusters(ordered[:cut], limit) + clusters(ordered[cut:], limit)


core = block.getCoreArea()


def place(inst, x, y):
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x = min(max(x - width // 2, core.xMin()), core.xMax() - width)
    y = min(max(y - height // 2, core.yMin()), core.yMax() - height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def drive(members, master, name):
    """A buffer at the members' centroid, driving their pins; returns its input pin and place."""
    x = sum(point[0] for point, _ in members) // len(members)
    y = sum(point[1] for point, _ in members) // len(members)
    # A net named as an instance makes its SPEF nodes read as that instance's pins.
    buffer = odb.dbInst_create(block, master, f"{name}_buffer")
    output = odb.dbNet_create(block, name)
    output.setSigType("SIGNAL")
    for _, iterm in members:
        iterm.disconnect()
        iterm.connect(output)
    input_pin = None
    for iterm in buffer.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            iterm.connect(output)
        elif iterm.isInputSignal():
            input_pin = iterm
    place(buffer, x, y)
    return ((x, y), input_pin)


summary = []
points = loads
plan = list(levels)
while plan or len(points) > 1:
    master, limit = plan.pop(0) if plan else levels[-1]
    level = len(summary)
    groups = clusters(points, limit)
    points = [drive(group, master, f"scan_enable_l{level}_{index}") for index, group in enumerate(groups)]
    summary.append(f"level {level}: {len(groups)} {master.getName()}, up to {max(len(group) for group in groups)} loads")

# The trunk runs across, then up, from the pin to the top buffer, and its first repeater sits at the pin.
(top_x, top_y), top_input = points[0]
pin_x, pin_y = centre(port.getBBox())
length = abs(top_x - pin_x) + abs(top_y - pin_y)
count = max(1, -(-length // trunk_step))
load = ((top_x, top_y), top_input)
for index in reversed(range(count)):
    along = length * index // count
    across = min(along, abs(top_x - pin_x))
    x = pin_x + (across if top_x >= pin_x else -across)
    up = along - across
    y = pin_y + (up if top_y >= pin_y else -up)
    load = drive([load], trunk_master, f"scan_enable_trunk{index}")
    place(block.findInst(f"scan_enable_trunk{index}_buffer"), x, y)
    load = ((x, y), load[1])
load[1].connect(net)
first = block.findNet("scan_enable_trunk0")
for iterm in kept:
    iterm.disconnect()
    iterm.connect(first)
summary.append(f"trunk: {count} {trunk_master.getName()} over {length / dbu:.0f} um; the repeater at the pin also drives "
               f"{len(kept)} other loads")

for line in summary:
    print(f"scan_enable: {line}")
odb.write_db(db, os.path.join(build, "stitch.odb"))
