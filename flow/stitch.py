# Scan chains by placement: sixteen chains, each in one clock domain
import fnmatch
import os
import odb

build = os.environ["BUILD_DIR"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "gates.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
chain_count = int(os.environ["SCAN_CHAINS"])
band = round(float(os.environ["SCAN_BAND"]) * dbu)
buffer_master = db.findMaster(os.environ["MIN_BUFFER"].split()[0])
buffer_in, buffer_out = os.environ["MIN_BUFFER"].split()[1:3]
first_stages = os.environ["SCAN_NO_END"].split()

# Each domain's clock leaves its controller or mux at a named pin.
domains = {
    "clk_core": ("u_clock_core.u_join", "Y"),
    "clk_net": ("u_clock_net.u_join", "Y"),
    "hclk": ("u_clock_ahb.u_join", "Y"),
}
root_nets = {}
for clock, (inst_name, pin) in domains.items():
    inst = block.findInst(inst_name)
    if inst is None:
        raise SystemExit(f"stitch: no clock source {inst_name}")
    root_nets[inst.findITerm(pin).getNet().getName()] = clock


def clock_of(net, depth=0):
    """Follow a clock net back through buffers, inverters and clock gates to its domain."""
    if net.getName() in root_nets:
        return root_nets[net.getName()]
    if depth > 8:
        return None
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        source = "CLK" if master.startswith("ICG") else "A"
        upstream = inst.findITerm(source)
        if upstream is None or upstream.getNet() is None:
            return None
        return clock_of(upstream.getNet(), depth + 1)
    return None


# scan flops by domain
flops = {clock: [] for clock in domains}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    clock = clock_of(inst.findITerm("CLK").getNet())
    if clock is None:
        raise SystemExit(f"stitch: no domain found for {inst.getName()}")
    flops[clock].append(inst)

# Chains are shared in proportion to the flops, with at least one each.
total = sum(len(group) for group in flops.values())
shares = {clock: max(1, round(chain_count * len(group) / total)) for clock, group in flops.items()}
while sum(shares.values()) > chain_count:
    largest = max(shares, key=lambda clock: shares[clock])
    shares[largest] -= 1
while sum(shares.values()) < chain_count:
    largest = max(flops, key=lambda clock: len(flops[clock]) / shares[clock])
    shares[largest] += 1


def serpentine_point(x, y):
    row = y // band
    return (row, x if row % 2 == 0 else -x)


def serpentine(inst):
    """Flops of one clock gate stay together, so that neighbours in a chain share a leaf of the tree and the
    shift path between them needs no hold buffers."""
    driver = inst.findITerm("CLK").getNet().getFirstOutput()
    gate = driver.getInst() if driver is not None else inst
    return serpentine_point(*gate.getLocation()) + (gate.getName(),) + serpentine_point(*inst.getLocation())


def is_first_stage(inst):
    return any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in first_stages)


# Order each domain's flops along horizontal bands from the south, alternating direction, and cut the
# order into equal chains.
chains = []
for clock in domains:
    ordered = sorted(flops[clock], key=serpentine)
    count = shares[clock]
    for index in range(count):
        members = ordered[index * len(ordered) // count:(index + 1) * len(ordered) // count]
        # scan_out must not follow a flop that samples an asynchronous input
        last = len(members) - 1
        while last > 0 and is_first_stage(members[last]):
            last -= 1
        if last == 0 and is_first_stage(members[0]):
            raise SystemExit(f"stitch: every flop of a {clock} chain is a synchronizer first stage")
        members.append(members.pop(last))
        chains.append((clock, members))


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"stitch: no port {name}")
    return term


# The SI pins were tied low by the scan stage.
tie_nets = set()
for clock, members in chains:
    for flop in members:
        old = flop.findITerm("SI").getNet()
        if old is not None:
            tie_nets.add(old.getName())
        flop.findITerm("SI").disconnect()

for index, (clock, members) in enumerate(chains):
    scan_in = port_net(f"scan_in[{index}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in_{index}")
        scan_in.connect(net)
    members[0].findITerm("SI").connect(net)
    for previous, flop in zip(members, members[1:]):
        flop.findITerm("SI").connect(previous.findITerm("QN").getNet())

    # The RTL ties scan_out low; a buffer now drives it from the last flop.
    scan_out = port_net(f"scan_out[{index}]")
    old = scan_out.getNet()
    scan_out.disconnect()
    if old is not None:
        tie_nets.add(old.getName())
    out_net = odb.dbNet_create(block, f"scan_out_{index}")
    scan_out.connect(out_net)
    driver = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{index}")
    driver.findITerm(buffer_in).connect(members[-1].findITerm("QN").getNet())
    driver.findITerm(buffer_out).connect(out_net)
    x, y = scan_out.getBBox().xMin(), scan_out.getBBox().yMin()
    driver.setLocation(x, y)
    driver.setPlacementStatus("PLACED")

# Tie cells and nets left with no load go.
removed = 0
for name in sorted(tie_nets):
    net = block.findNet(name)
    if net is None or any(not iterm.isOutputSignal() for iterm in net.getITerms()) or net.getBTerms():
        continue
    for iterm in list(net.getITerms()):
        odb.dbInst_destroy(iterm.getInst())
        removed += 1
    odb.dbNet_destroy(net)

report = os.path.join(os.environ["REPORTS"], "scan_chains.rpt")
with open(report, "w") as handle:
    for index, (clock, members) in enumerate(chains):
        handle.write(f"chain {index} clock {clock} length {len(members)}\n")
    for index, (clock, members) in enumerate(chains):
        for position, flop in enumerate(members):
            handle.write(f"flop {index} {position} {flop.getName()}\n")
print(f"stitch: {total} flops in {len(chains)} chains, " +
      ", ".join(f"{clock} {shares[clock]}" for clock in domains) + f", {removed} tie cells removed")

odb.write_db(db, os.path.join(build, "stitch.odb"))
