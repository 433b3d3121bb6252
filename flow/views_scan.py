# Scan chain list of the final database, traced from each scan_in port and held to the stitch stage's report
import os
import odb

design = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]
views = os.environ.get("VIEWS_DIR", os.path.join(build, "views"))
stitched = os.path.join(os.environ["REPORTS"], "scan_chains.rpt")
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(build, "final", f"{design}.odb"))
block = db.getChip().getBlock()

# chains as stitched
clocks = {}
members = {}
with open(stitched) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 6 and fields[0] == "chain" and fields[2] == "clock" and fields[4] == "length":
            clocks[int(fields[1])] = (fields[3], int(fields[5]))
        elif len(fields) == 4 and fields[0] == "flop":
            members.setdefault(int(fields[1]), []).append(fields[3])
        else:
            raise SystemExit(f"views_scan: {stitched}: unparsed line: {line.rstrip()}")
if not clocks or sorted(clocks) != list(range(len(clocks))) or sorted(members) != sorted(clocks):
    raise SystemExit(f"views_scan: {stitched}: chains {sorted(clocks)} with flops in {sorted(members)}")

# Hold and repair buffers, delay cells and inverters may sit between two stages.
passing = {"BUF": False, "HB": False, "INV": True}


def stage_of(master):
    for prefix, inverts in passing.items():
        if master.getName().startswith(prefix):
            return inverts
    return None


def next_stage(net):
    """The scan inputs and scan_out ports that a net reaches through buffers and inverters, with their inversion."""
    found = []
    todo = [(net, 0)]
    while todo:
        net, inversion = todo.pop()
        found += [("port", bterm.getName(), inversion) for bterm in net.getBTerms()
                  if bterm.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst, inversion))
                continue
            inverts = stage_of(inst.getMaster())
            if inverts is None:
                continue
            outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
            if len(outputs) == 1 and outputs[0].getNet() is not None:
                todo.append((outputs[0].getNet(), inversion ^ inverts))
    return found


traced = {}
for index in sorted(clocks):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        raise SystemExit(f"views_scan: no net on scan_in[{index}]")
    flops = []
    net = port.getNet()
    inversion = 0
    while True:
        reached = next_stage(net)
        if len(reached) != 1:
            names = [item[1] if item[0] == "port" else item[1].getName() for item in reached]
            raise SystemExit(f"views_scan: chain {index} after {len(flops)} flops reaches {len(reached)} scan inputs "
                             f"or ports, not one: {names[:6]}")
        kind, target, step = reached[0]
        inversion ^= step
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise SystemExit(f"views_scan: chain {index} ends on {target}")
            traced[index] = (flops, inversion ^ flops[-1][1] if flops else inversion)
            break
        flops.append((target.getName(), inversion))
        # SDFH holds the bit taken at SI and drives its inverse on QN.
        output = target.findITerm("QN")
        if output is None or output.getNet() is None:
            raise SystemExit(f"views_scan: {target.getName()} has no QN net")
        net = output.getNet()
        inversion ^= 1
        if len(flops) > 100000:
            raise SystemExit(f"views_scan: chain {index} does not end")

# The final database must hold the stitched order.
for index in sorted(clocks):
    names = [name for name, _ in traced[index][0]]
    if names != members[index] or len(names) != clocks[index][1]:
        first = next((position for position, pair in enumerate(zip(names, members[index])) if pair[0] != pair[1]),
                     min(len(names), len(members[index])))
        raise SystemExit(f"views_scan: chain {index} holds {len(names)} flops in the final database and "
                         f"{len(members[index])} in {stitched}, first difference at position {first}")

os.makedirs(views, exist_ok=True)
written = os.path.join(views, f"{design}_scan_chains.rpt")
with open(written, "w") as handle:
    handle.write(f"# {design} scan chains of the final database, chain N from scan_in[N] to scan_out[N], "
                 "written by flow/views_scan.py\n")
    handle.write("# flop CHAIN POSITION INSTANCE INVERTED: position 0 takes scan_in, and INVERTED 1 means that the "
                 "flop holds the inverse of the bit shifted in\n")
    handle.write("# out CHAIN INVERTED: 1 means that scan_out shows the inverse of the last flop's state\n")
    for index in sorted(clocks):
        clock, length = clocks[index]
        handle.write(f"chain {index} clock {clock} length {length}\n")
    for index in sorted(clocks):
        flops, inversion = traced[index]
        for position, (name, inverted) in enumerate(flops):
            handle.write(f"flop {index} {position} {name.replace(chr(92), '')} {inverted}\n")
        handle.write(f"out {index} {inversion}\n")
print(f"views_scan: {len(clocks)} chains, {sum(length for _, length in clocks.values())} flops, "
      f"as stitched, in {written}")
