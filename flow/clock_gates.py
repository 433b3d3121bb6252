# Clock structure after global placement: controllers into the clock corner, clock gates split by group
import os
import odb

build = os.environ["BUILD_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "place.odb"))
block = db.getChip().getBlock()
group_size = int(os.environ["GATE_GROUP"])
group_span = round(float(os.environ["GATE_SPAN"]) * block.getDbUnitsPerMicron())
master = db.findMaster(os.environ["GATE_MASTER"])
if master is None:
    raise SystemExit(f"clock_gates: no master {os.environ['GATE_MASTER']}")


def centre(iterm):
    # a macro's gate goes beside its clock pin, not over the macro
    box = iterm.getBBox() if iterm.getInst().getMaster().isBlock() else iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def group_centre(group):
    return (sum(centre(sink)[0] for sink in group) // len(group),
            sum(centre(sink)[1] for sink in group) // len(group))


def place_near(insts, x, y):
    for inst in insts:
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")


def split(sinks):
    """Halve along the wider side until every group fits in count and in span."""
    xs = [centre(sink)[0] for sink in sinks]
    ys = [centre(sink)[1] for sink in sinks]
    span = max(xs) - min(xs) + max(ys) - min(ys)
    if len(sinks) == 1 or (len(sinks) <= group_size and span <= group_span):
        return [sinks]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(sinks, key=lambda sink: centre(sink)[axis])
    half = len(ordered) // 2
    return split(ordered[:half]) + split(ordered[half:])


# Synthesis gives one gate to each enable, however far apart its flops lie, and the tree below a gate is then
# as deep as the whole core. A copy of the gate at each group's centre keeps one gate level in every branch.
# A gate whose enable synthesis reduced to a tie cell gates nothing, and OpenSTA passes no edge through an
# ICG held open, so its flops go back on the clock and get a free gate below.
dropped = 0
for gate in [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]:
    driver = gate.findITerm("ENA").getNet().getFirstOutput()
    if driver is None or not driver.getInst().getMaster().getName().startswith("TIEHI"):
        continue
    clock = gate.findITerm("CLK").getNet()
    output = gate.findITerm("GCLK").getNet()
    for sink in [iterm for iterm in output.getITerms() if iterm.getIoType() == "INPUT"]:
        sink.disconnect()
        sink.connect(clock)
    enable = gate.findITerm("ENA").getNet()
    odb.dbInst_destroy(gate)
    odb.dbNet_destroy(output)
    if len(enable.getITerms()) == 1:
        odb.dbInst_destroy(driver.getInst())
        odb.dbNet_destroy(enable)
    dropped += 1

gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
created = 0
for gate in gates:
    output = gate.findITerm("GCLK").getNet()
    sinks = [iterm for iterm in output.getITerms() if iterm.getIoType() == "INPUT"]
    inputs = {name: gate.findITerm(name).getNet() for name in ("CLK", "ENA", "SE")}
    gate.swapMaster(master)
    for index, group in enumerate(split(sinks)):
        if index == 0:
            target, net = gate, output
        else:
            target = odb.dbInst_create(block, master, f"{gate.getName()}_group{index}")
            net = odb.dbNet_create(block, f"{output.getName()}_group{index}")
            for name, source in inputs.items():
                target.findITerm(name).connect(source)
            target.findITerm("GCLK").connect(net)
            for sink in group:
                sink.disconnect()
                sink.connect(net)
            created += 1
        place_near([target], *group_centre(group))

# The controllers' output stages drive the tree roots, and at the kit's smallest drive they alone took 57 ps
# of the insertion delay. Their sizes are chosen so that the rise and fall differences of the inverting
# stages cancel at SS and FF, and they are set before the corner is packed.
for prefix in os.environ["CLOCK_ROOTS"].split():
    for entry in os.environ["CONTROLLER_SIZES"].split():
        name, size = entry.split(":")
        inst = block.findInst(f"{prefix}.{name}")
        if inst is None:
            continue
        kept = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        inst.swapMaster(db.findMaster(size))
        inst.setDoNotTouch(kept)

# The placer pulls each controller toward the centre of its thousands of sinks, which stretches the nets
# between its gates. Every controller and reset synchronizer goes back into the southwest corner beside
# the clock pins, packed in rows, and detailed placement legalizes them.
core = block.getCoreArea()
row_height = block.getRows()[0].getBBox().dy()
corner_width = round(float(os.environ["CORNER_WIDTH"]) * block.getDbUnitsPerMicron())
prefixes = os.environ["CORNER_CELLS"].split()
x, y = core.xMin(), core.yMin()
moved = 0
for prefix in prefixes:
    # the clock path cells first, side by side
    members = sorted((inst for inst in block.getInsts() if inst.getName().startswith(prefix + ".")),
                     key=lambda inst: (not inst.getName().split(".")[-1].startswith(("u_gate", "u_merge", "u_drive", "u_join")),
                                       inst.getName()))
    if not members:
        raise SystemExit(f"clock_gates: no cells under {prefix}")
    for inst in members:
        width = inst.getMaster().getWidth()
        if x + width > core.xMin() + corner_width:
            x, y = core.xMin(), y + row_height
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        x += width
        moved += 1

# Free flops get always-enabled gates of their own, so that every branch carries exactly one gate level and the
# tree builder balances gates against gates. Each macro has its own enable gate from the RTL, and only a macro
# whose gate was dropped above for a tied enable comes back on the root and gets a free gate here.
tie_master = db.findMaster(os.environ["TIE_HIGH"].split()[0])
tie_pin = os.environ["TIE_HIGH"].split()[1]
free_master = db.findMaster(os.environ["FREE_GATE"].split()[0])
free_clock, free_enable, free_output = os.environ["FREE_GATE"].split()[1:4]
roots = [block.findInst(f"{prefix}.u_join").findITerm("Y").getNet() for prefix in os.environ["CLOCK_ROOTS"].split()]
free_gates = 0


def free_gate(name, clock, sinks):
    # An AND gate with one input tied high, not an ICG: OpenSTA passes no rising edge through an ICG whose
    # enable is held at 1, and would leave these flops untimed.
    gate = odb.dbInst_create(block, free_master, name)
    tie = odb.dbInst_create(block, tie_master, f"{name}_tie")
    enable = odb.dbNet_create(block, f"{name}_enable")
    output = odb.dbNet_create(block, f"{name}_clock")
    tie.findITerm(tie_pin).connect(enable)
    gate.findITerm(free_enable).connect(enable)
    gate.findITerm(free_clock).connect(clock)
    gate.findITerm(free_output).connect(output)
    for sink in sinks:
        sink.disconnect()
        sink.connect(output)
    return gate, tie


for root in roots:
    flops = []
    for iterm in list(root.getITerms()):
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        kind = inst.getMaster()
        if kind.isBlock():
            # a macro's clock pin gets a gate beside it
            gate, tie = free_gate(f"{inst.getName()}_clock_gate", root, [iterm])
            box = iterm.getBBox()
            place_near([gate, tie], box.xMin(), box.yMin())
            free_gates += 1
        elif not kind.getName().startswith("ICG"):
            flops.append(iterm)
    # The reset synchronizers sit in the corner, far from any other free flop: grouped with those, they hung
    # on a long wire behind a gate at the group's centre and arrived last. They get a gate in the corner.
    corner = [iterm for iterm in flops if iterm.getInst().getName().startswith(tuple(p + "." for p in prefixes))]
    flops = [iterm for iterm in flops if iterm not in corner]
    if corner:
        gate, tie = free_gate(f"{root.getName()}_free_corner", root, corner)
        place_near([gate, tie], *group_centre(corner))
        free_gates += 1
    for index, group in enumerate(split(flops)):
        gate, tie = free_gate(f"{root.getName()}_free{index}", root, group)
        place_near([gate, tie], *group_centre(group))
        free_gates += 1

report = os.path.join(os.environ["REPORTS"], "clock_gates.rpt")
with open(report, "w") as handle:
    handle.write(f"gates {len(gates)}\ndropped with a tied enable {dropped}\nadded {created}\ngroup {group_size}\nspan {os.environ['GATE_SPAN']} um\nmaster {master.getName()}\n")
    handle.write(f"corner cells {moved}\nalways-enabled gates {free_gates}\n")
print(f"clock_gates: {len(gates)} gates from synthesis, {created} copies added, at most {group_size} flops each")

odb.write_db(db, os.path.join(build, "gates.odb"))
