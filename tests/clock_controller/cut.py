#!/usr/bin/env python3
"""Cut the clock controllers and the hclk mux, with their input cones, from the routed netlist, with their delays."""
import argparse
import re
import sys

CONTROLLERS = {"u_clock_core": "core_clk", "u_clock_net": "net_clk", "u_clock_ahb": "ahb_clk"}
DELAY_CELL = "net_delay"


def fail(message):
    print(f"CLOCK_CONTROLLER_ROUTED FAIL ({message})")
    sys.exit(1)


def plain(name):
    """Verilog escaped name to the name as the database has it."""
    return name[1:] if name.startswith("\\") else name


def simple(name):
    """An identifier that Icarus and the SDF reader take without escapes."""
    return re.sub(r"[^A-Za-z0-9_]", "_", name.replace(".", "__"))


# kit cell models: pin directions and which cells hold state
def read_models(files):
    outputs = {}
    sequential = set()
    module = None
    for path in files:
        for line in open(path):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
            elif module and re.match(r"\s*output\b", line):
                outputs[module].update(re.findall(r"\w+", line.split("output", 1)[1]))
            elif module and re.search(r"\baltos_(dff|latch)", line):
                sequential.add(module)
    return outputs, sequential


# flat netlist as written by OpenROAD
def read_netlist(path):
    text = open(path).read()
    ports = set()
    for msb, lsb, body in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in body.split(","):
            name = plain(name.strip())
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);\s*$", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", body):
            pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    aliases = {plain(left): plain(right) for left, right in
               re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M)}
    return ports, instances, aliases


# SDF from OpenSTA: the top cell's INTERCONNECT lines and one CELL block per instance
def read_sdf(path, pick, wanted):
    text = open(path).read()
    blocks = text.split("\n (CELL\n")
    interconnects = {}
    cells = {}
    value = r"\(([-\d.]*)(?::([-\d.]*))?(?::([-\d.]*))?\)"

    def choose(groups):
        numbers = [float(number) for number in groups if number]
        if not numbers:
            return None
        return max(numbers) if pick == "max" else min(numbers)

    for block in blocks[1:]:
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block).group(1).strip().replace("\\", "")
        if not instance:
            for driver, load, rise, fall in re.findall(r"\(INTERCONNECT (\S+) (\S+) (\([^)]*\)) (\([^)]*\))\)", block):
                interconnects[load.replace("\\", "")] = (driver.replace("\\", ""),
                                                        choose(re.match(value, rise).groups()),
                                                        choose(re.match(value, fall).groups()))
            continue
        if instance not in wanted:
            continue
        # COND is not taken by Icarus, so every condition of an arc folds into one value, the largest or smallest.
        arcs = {}
        paths = re.findall(r"\(IOPATH (\w+) (\w+) (\([^)]*\))\s*(\([^)]*\))?\)", block)
        if len(paths) != block.count("(IOPATH"):
            fail(f"an IOPATH of {instance} in {path} was not understood")
        for source, sink, rise, fall in paths:
            rise = choose(re.match(value, rise).groups())
            fall = choose(re.match(value, fall).groups()) if fall else rise
            known = arcs.setdefault((source, sink), [None, None])
            for index, number in enumerate((rise, fall)):
                if number is not None:
                    old = known[index]
                    known[index] = number if old is None else (max(old, number) if pick == "max" else min(old, number))
        cells[instance] = arcs
    return interconnects, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("--pick", choices=("min", "max"), required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--stretch", action="append", default=[], metavar="INSTANCE:PS",
                        help="add PS to every arc of one cell, to see the check fail")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--out-sdf", required=True)
    args = parser.parse_args()

    outputs, sequential = read_models(args.models)
    ports, instances, aliases = read_netlist(args.netlist)
    if aliases:
        ports |= {left for left, right in aliases.items() if right in ports}
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            continue
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = (name, pin)

    # controller cells, then their input cones back to ports, tie cells or flops
    cut = [name for name in instances if name.split(".")[0] in CONTROLLERS and "." in name]
    if not cut:
        fail(f"no controller instances in {args.netlist}")
    for name in cut:
        if instances[name][0] not in outputs:
            fail(f"no kit model for {instances[name][0]} ({name})")
    kept = set(cut)
    inputs = set()
    work = list(cut)
    while work:
        name = work.pop()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin in outputs[cell]:
                continue
            net = aliases.get(net, net)
            if net in ports:
                inputs.add(net)
                continue
            if net not in drivers:
                fail(f"{name}.{pin} on net {net} has no driver")
            driver = drivers[net][0]
            if driver in kept:
                continue
            if instances[driver][1] and instances[driver][0] in sequential:
                fail(f"{name}.{pin} is driven by the flip-flop {driver} outside the controllers")
            kept.add(driver)
            work.append(driver)

    joins = {}
    for prefix, output in CONTROLLERS.items():
        join = f"{prefix}.u_join"
        if join not in instances:
            fail(f"no {join} in the netlist")
        joins[output] = instances[join][1]["Y"]

    interconnects, cells = read_sdf(args.sdf, args.pick, kept)
    for name in kept:
        if name not in cells and any(pin in outputs[instances[name][0]] for pin in instances[name][1]) \
                and not instances[name][0].startswith("TIE"):
            fail(f"no delays for {name} in {args.sdf}")

    stretches = {}
    for item in args.stretch:
        name, _, amount = item.rpartition(":")
        if name not in kept:
            fail(f"--stretch names {name}, which is not in the cut")
        stretches[name] = float(amount)

    # netlist: every load pin reached through a net delay cell that carries its INTERCONNECT delay
    # Icarus reads SDF values in the cell models' unit whatever the TIMESCALE line says, so the delays go out
    # in ns, which is that unit.
    lines = [f"// Generated by tests/clock_controller/cut.py from {args.netlist}",
             "module controllers_routed ("]
    port_lines = [f"  input {simple(net)}" for net in sorted(inputs)]
    port_lines += [f"  output {output}" for output in CONTROLLERS.values()]
    lines.append(",\n".join(port_lines))
    lines.append(");")
    nets = set()
    body = []
    sdf = []
    wires = 0
    for name in sorted(kept):
        cell, pins = instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            net = aliases.get(net, net)
            local = simple(net)
            if net not in inputs:
                nets.add(local)
            if pin not in outputs[cell]:
                arc = interconnects.get(f"{name}.{pin}")
                if not arc:
                    fail(f"no INTERCONNECT delay for {name}.{pin} in {args.sdf}")
                wire = simple(f"{name}.{pin}")
                body.append(f"  {DELAY_CELL} delay__{wire} (.A({local}), .Y(wire__{wire}));")
                nets.add(f"wire__{wire}")
                sdf.append(f" (CELL\n  (CELLTYPE \"{DELAY_CELL}\")\n  (INSTANCE delay__{wire})\n  (DELAY\n   (ABSOLUTE\n"
                           f"    (IOPATH A Y ({arc[1] / 1000.0:.7f}) ({arc[2] / 1000.0:.7f}))\n   )\n  )\n )")
                local = f"wire__{wire}"
                wires += 1
            connections.append(f".{pin}({local})")
        body.append(f"  {cell} {simple(name)} ({', '.join(connections)});")
        arcs = cells.get(name, {})
        if arcs:
            extra = stretches.get(name, 0.0)
            paths = "\n".join(f"    (IOPATH {source} {sink} ({((rise or 0.0) + extra) / 1000.0:.7f}) ({((fall or 0.0) + extra) / 1000.0:.7f}))"
                              for (source, sink), (rise, fall) in sorted(arcs.items()))
            sdf.append(f" (CELL\n  (CELLTYPE \"{cell}\")\n  (INSTANCE {simple(name)})\n  (DELAY\n   (ABSOLUTE\n{paths}\n   )\n  )\n )")
    for net in sorted(nets - {simple(net) for net in inputs} - set(CONTROLLERS.values())):
        lines.append(f"  wire {net};")
    lines.extend(body)
    for output, net in joins.items():
        if simple(net) != output:
            lines.append(f"  assign {output} = {simple(net)};")
    lines.append("endmodule")
    with open(args.verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.out_sdf, "w") as handle:
        handle.write(f"(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"controllers_routed\")\n (PROGRAM \"tests/clock_controller/cut.py from {args.sdf}, {args.pick}\")\n"
                     " (DIVIDER .)\n (TIMESCALE 1ns)\n")
        handle.write("\n".join(sdf) + "\n)\n")

    controller_cells = len(cut)
    print(f"cut: {controller_cells} controller cells, {len(kept) - controller_cells} cells of their input cones, "
          f"{wires} net delays, inputs {' '.join(sorted(inputs))}")


if __name__ == "__main__":
    main()
