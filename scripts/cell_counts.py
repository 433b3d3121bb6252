# Cell counts by unit at synthesis and by class after routing, as reStructuredText tables
# (openroad -python -exit -no_init THIS SYNTH_NETLIST ROUTED_ODB)
import collections
import glob
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "rd_out"}
SEQUENTIAL = ("DFF", "SDF", "ICG")
MACRO = "fakeram_256x128"

# unit groups for the synthesis table
GROUPS = {
    "u_tx_fifo": "FIFO storage", "u_rx_fifo": "FIFO storage",
    "u_write_xbar queues": "per-bank queues",
    "u_write_xbar": "crossbars", "u_read_xbar": "crossbars",
    "u_host_ingress": "staging and ports", "u_host_egress": "staging and ports",
    "u_egress_packer": "staging and ports", "u_ingress_unpacker": "staging and ports",
    "u_net_tx_port": "staging and ports", "u_net_rx_port": "staging and ports", "bank_pair": "staging and ports",
}
GROUP_ORDER = ["FIFO storage", "per-bank queues", "crossbars", "staging and ports", "control", "unattributed"]


def top_drivers(rtl):
    """Top-level net name to the instance whose output port drives it, from the RTL's port lists."""
    outputs = {}
    for path in glob.glob(os.path.join(rtl, "*.sv")):
        text = open(path).read()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            declarations = re.findall(r"\boutput\b([^,;)]*)", module.group(2))
            outputs[module.group(1)] = {re.findall(r"\w+", text)[-1] for text in declarations}
    top = open(os.path.join(rtl, "a2a_seq.sv")).read()
    drivers = {}
    pattern = r"^\s*(\w+)\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\((.*?)\);"
    for instance in re.finditer(pattern, top, re.M | re.S):
        module, name, body = instance.groups()
        for port, net in re.findall(r"\.(\w+)\s*\(\s*(\w+)", body):
            if port in outputs.get(module, ()):
                drivers[net] = "bank_pair" if module == "bank_pair" else name
    return drivers


def unit_of(name, drivers):
    """The unit of a named instance, None for an anonymous one."""
    if re.fullmatch(r"_\d+_", name):
        return None
    parts = name.split(".")
    if len(parts) == 1:
        base = re.sub(r"[\[$].*", "", name)
        return drivers.get(base, "top level")
    if parts[0].startswith("gen_bank"):
        return "bank_pair"
    if parts[0] == "u_write_xbar" and parts[1].startswith(("aq_", "cq_")):
        return "u_write_xbar queues"
    return parts[0]


def synthesis_units(path, drivers):
    """({instance: unit}, {instance: kind}) with every anonymous cell given to a unit by its nets."""
    text = open(path).read()
    units, kinds, loads, driven = {}, {}, collections.defaultdict(list), collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master == "module":
            continue
        kinds[name] = "macro" if master == MACRO else "sequential" if master.startswith(SEQUENTIAL) else "other"
        units[name] = unit_of(name, drivers)
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            net = net.strip()
            if pin in OUTPUT_PINS:
                driven[name].append(net)
            else:
                loads[net].append(name)
    ports = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+);", text, re.M)
    port_unit = {port: drivers.get(port, "top level") for port in ports}

    # An anonymous cell that drives a named net belongs to the unit that the name comes from. This keeps a
    # unit's combinational outputs, such as a FIFO's read multiplexer, with that unit.
    for name, nets in driven.items():
        if units[name] is not None:
            continue
        for net in nets:
            net = net.lstrip("\\").strip()
            if re.fullmatch(r"_\d+_", net):
                continue
            if "." in net:
                units[name] = unit_of(net, drivers)
            elif re.sub(r"\[.*", "", net) in drivers:
                units[name] = drivers[re.sub(r"\[.*", "", net)]
            if units[name] is not None:
                break

    # Anonymous cells take the unit of their loads, from the registers backwards.
    pending = [name for name, unit in units.items() if unit is None]
    while pending:
        waiting = []
        for name in pending:
            votes = collections.Counter()
            blocked = False
            for net in driven[name]:
                base = re.sub(r"\[.*", "", net)
                if base in port_unit and not loads[net]:
                    votes[port_unit[base]] += 1
                for load in loads[net]:
                    if units[load] is None:
                        blocked = True
                    else:
                        votes[units[load]] += 1
            if blocked:
                waiting.append(name)
            else:
                units[name] = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else "unattributed"
        if len(waiting) == len(pending):
            raise SystemExit(f"cell_counts: {len(waiting)} anonymous cells in a loop, e.g. {waiting[0]}")
        pending = waiting
    return units, kinds


def synthesis_counts(path, drivers):
    """{unit: [sequential, other, macros]}"""
    units, kinds = synthesis_units(path, drivers)
    counts = collections.defaultdict(lambda: [0, 0, 0])
    for name, unit in units.items():
        if unit.startswith(("u_clock_", "u_reset_")):
            unit = "clock controllers, clock mux, reset synchronizers"
        counts[unit][("sequential", "other", "macro").index(kinds[name])] += 1
    return counts


def routed_class(inst):
    name = inst.getName()
    master = inst.getMaster()
    kind = master.getType()
    cell = master.getName()
    if master.isBlock():
        return "macros"
    if kind == "CORE_WELLTAP":
        return "taps"
    if kind == "CORE_SPACER":
        return "fill and decap"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(("clkbuf", "clkload", "balance", "scan_clk_root")):
        return "clock buffers and inverters"
    if cell.startswith("ICG") or re.search(r"_free(\d+|_corner)$|_clock_gate$", name):
        return "clock gates"
    if name.startswith(("place", "load", "wire", "rebuffer", "split", "fanout")):
        return "timing repair buffers"
    if name.startswith("scan_out_buffer"):
        return "scan output buffers"
    if name.startswith("scan_enable_"):
        return "scan enable buffers"
    return "logic"


def routed_counts(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for inst in db.getChip().getBlock().getInsts():
        label = routed_class(inst)
        counts[label] += 1
        masters[label][inst.getMaster().getName().replace("_ASAP7_75t", "")] += 1
    return counts, masters


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:,}"


def main():
    synth_path, routed_path = sys.argv[1], sys.argv[2]
    rtl = sys.argv[3] if len(sys.argv) > 3 else "rtl"
    drivers = top_drivers(rtl)
    counts = synthesis_counts(synth_path, drivers)

    rows, totals = [], collections.defaultdict(lambda: [0, 0])
    for unit in sorted(counts, key=lambda unit: (GROUP_ORDER.index(GROUPS.get(unit, "control")
                                                                   if unit != "unattributed" else "unattributed"),
                                                 -sum(counts[unit]))):
        sequential, other, macros = counts[unit]
        group = "unattributed" if unit == "unattributed" else GROUPS.get(unit, "control")
        totals[group][0] += sequential
        totals[group][1] += other
        if unit == "u_write_xbar queues":
            label = "``write_xbar`` queues (``aq_*``, ``cq_*``)"
        elif unit in ("top level", "unattributed") or "," in unit:
            label = unit
        else:
            label = f"``{unit.removeprefix('u_')}``"
        rows.append([label, group,
                     number(sequential), number(other), number(sequential + other)])
    print(table(["unit", "group", "flops and clock gates", "other cells", "cells"], rows))
    group_rows = [[group, number(seq), number(other), number(seq + other)]
                  for group, (seq, other) in sorted(totals.items(), key=lambda item: GROUP_ORDER.index(item[0]))]
    all_seq = sum(value[0] for value in totals.values())
    all_other = sum(value[1] for value in totals.values())
    group_rows.append(["standard cells", number(all_seq), number(all_other), number(all_seq + all_other)])
    group_rows.append(["macros", "", "", number(sum(value[2] for value in counts.values()))])
    print(table(["group", "flops and clock gates", "other cells", "cells"], group_rows))

    routed, masters = routed_counts(routed_path)
    order = ["logic", "clock gates", "clock buffers and inverters", "hold buffers", "timing repair buffers",
             "port buffers", "tie cells", "scan output buffers", "scan enable buffers"]
    rows = [[label, number(routed[label]), ", ".join(f"{cell} {count:,}" for cell, count in
                                                    masters[label].most_common(3))]
            for label in order if routed[label]]
    standard = sum(routed[label] for label in order)
    rows.append(["standard cells", number(standard), ""])
    for label in ("taps", "fill and decap", "macros"):
        rows.append([label, number(routed[label]), ""])
    unknown = set(routed) - set(order) - {"taps", "fill and decap", "macros"}
    if unknown:
        raise SystemExit(f"cell_counts: unclassified {sorted(unknown)}")
    print(table(["class", "cells", "main masters"], rows))


if __name__ == "__main__":
    main()
