# Hold buffers of a routed database grouped by launch and capture register
# (openroad -python -exit THIS ODB [--max N] [--repair LABEL=STAGE_ODB ...])
import collections
import re
import sys

import odb


def family(name):
    name = re.sub(r"\$.*$", "", name.replace("\\", ""))
    return re.sub(r"\[\d+\]", "", name)


def is_hold(inst):
    return re.fullmatch(r"hold\d+", inst.getName()) is not None


def is_port_buffer(inst):
    return re.fullmatch(r"input\d+", inst.getName()) is not None


def is_register(inst):
    return inst.getMaster().isSequential() or inst.getMaster().isBlock()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm.getNet()
    return None


def launch(inst):
    # back through the chain of hold buffers to the first cell that is not one
    net = input_net(inst)
    while net is not None:
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return "port " + family(ports[0]) if ports else "undriven"
        if is_port_buffer(driver):
            net = input_net(driver)
            continue
        if not is_hold(driver):
            if is_register(driver):
                return family(driver.getName())
            return "logic"
        net = input_net(driver)
    return "undriven"


def through_logic(inst, limit=64):
    # registers behind a cone of logic, searched breadth first up to a bound
    found, queue, visited = set(), [inst], {inst.getName()}
    while queue and len(visited) < limit:
        cell = queue.pop(0)
        net = output_net(cell)
        if net is None:
            continue
        for iterm in net.getITerms():
            load = iterm.getInst()
            if iterm.isOutputSignal() or load.getName() in visited:
                continue
            visited.add(load.getName())
            if is_register(load):
                found.add(f"{family(load.getName())} {iterm.getMTerm().getName()}")
            else:
                queue.append(load)
        for bterm in net.getBTerms():
            found.add("port " + family(bterm.getName()))
    return sorted(found) or ["logic"]


def captures(inst, seen):
    found = []
    net = output_net(inst)
    if net is None:
        return found
    for iterm in net.getITerms():
        load = iterm.getInst()
        if iterm.isOutputSignal() or load.getName() in seen:
            continue
        if is_hold(load):
            seen.add(load.getName())
            found += captures(load, seen)
        elif is_register(load):
            found.append(f"{family(load.getName())} {iterm.getMTerm().getName()}")
        else:
            found += through_logic(load)
    for bterm in net.getBTerms():
        found.append("port " + family(bterm.getName()))
    return found


def hold_names(path):
    stage_db = odb.dbDatabase.create()
    odb.read_db(stage_db, path)
    names = {inst.getName() for inst in stage_db.getChip().getBlock().getInsts() if is_hold(inst)}
    stage_db.destroy(stage_db)
    return names


arguments = sys.argv[1:]
limit = None
if "--max" in arguments:
    index = arguments.index("--max")
    limit = int(arguments[index + 1])
    del arguments[index:index + 2]

# Each --repair names the database written right after one hold repair, in flow order. A buffer belongs to
# the first of them that holds it, so the count splits by repair and hence by the mode that it was made in.
repairs = []
while "--repair" in arguments:
    index = arguments.index("--repair")
    label, path = arguments[index + 1].split("=", 1)
    repairs.append((label, hold_names(path)))
    del arguments[index:index + 2]

db = odb.dbDatabase.create()
odb.read_db(db, arguments[0])
block = db.getChip().getBlock()
holds = [inst for inst in block.getInsts() if is_hold(inst)]
if not holds:
    sys.exit("no hold buffers found")


def repair_of(name):
    for label, names in repairs:
        if name in names:
            return label
    return "later"


# A chain counts once, at its first buffer, with every buffer in it.
classes = collections.Counter()
by_repair = collections.defaultdict(collections.Counter)
for inst in holds:
    driver_net = input_net(inst)
    fed_by_hold = driver_net is not None and any(
        iterm.isOutputSignal() and is_hold(iterm.getInst()) for iterm in driver_net.getITerms())
    if fed_by_hold:
        continue
    seen = {inst.getName()}
    ends = sorted(set(captures(inst, seen))) or ["none"]
    start = launch(inst)
    for end in ends:
        classes[(start, end)] += len(seen) / len(ends)
        for name in seen:
            by_repair[(start, end)][repair_of(name)] += 1 / len(ends)

print(f"{len(holds)} hold buffers")
if not repairs:
    print(f"{'buffers':>8}  launch -> capture")
    for (start, end), count in classes.most_common(40):
        print(f"{count:8.0f}  {start} -> {end}")
else:
    labels = [label for label, _ in repairs] + ["later"]
    totals = collections.Counter()
    for counts in by_repair.values():
        totals.update(counts)
    print(f"{'buffers':>8}  " + "  ".join(f"{label:>8}" for label in labels) + "  launch -> capture")
    for (start, end), count in classes.most_common(40):
        split = "  ".join(f"{by_repair[(start, end)][label]:8.0f}" for label in labels)
        print(f"{count:8.0f}  {split}  {start} -> {end}")
    print(f"{len(holds):8d}  " + "  ".join(f"{totals[label]:8.0f}" for label in labels) + "  total")

# the release target on the count
if limit is not None:
    verdict = "PASS" if len(holds) <= limit else "FAIL"
    print(f"HOLD BUFFERS {verdict}: {len(holds)} against at most {limit}")
    sys.exit(0 if verdict == "PASS" else 1)
