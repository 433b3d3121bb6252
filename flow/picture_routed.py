# PNG of the routed floorplan for the README: cells coloured by unit, macros outlined, a legend beside
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from cell_counts import synthesis_units, top_drivers  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build/a2a_seq"))
parser.add_argument("--output", help="PNG path, BUILD/final/DESIGN.png by default")
parser.add_argument("--width", type=int, default=900)
options = parser.parse_args()
design = os.environ.get("DESIGN", "a2a_seq")
output = options.output or os.path.join(options.build, "final", f"{design}.png")

# classes in legend order: label, fill colour, instance prefixes at synthesis
UNITS = [
    ("tx FIFO", 0x1f77b4, ("u_tx_fifo",)),
    ("rx FIFO", 0x9ecae1, ("u_rx_fifo",)),
    ("write crossbar and queues", 0xd62728, ("u_write_xbar",)),
    ("read crossbar", 0xff9896, ("u_read_xbar",)),
    ("bank registers", 0x8c564b, ("bank_pair", "gen_bank")),
    ("read scheduler", 0xe377c2, ("u_read_sched",)),
    ("round engine, rank arithmetic", 0x9467bd, ("u_round_engine", "u_mod_arith")),
    ("host ports", 0x2ca02c, ("u_host_ingress", "u_host_egress")),
    ("packer, unpacker", 0xbcbd22, ("u_egress_packer", "u_ingress_unpacker")),
    ("network ports", 0x17becf, ("u_net_tx_port", "u_net_rx_port")),
    ("registers, CDC, clocks, resets", 0xff7f0e, ("u_ahb_regs", "u_control_cdc", "u_clock_", "u_reset_", "top")),
]
CLOCK = ("clock tree", 0x000000)
HOLD = ("hold buffers", 0x7f7f7f)
BUFFERS = ("repair, port buffers, ties", 0xc7c7c7)
MACRO = ("SRAM macros", 0x404040)
CLASSES = [(label, colour) for label, colour, _ in UNITS] + [CLOCK, HOLD, BUFFERS]


def unit_class(unit):
    for label, _, prefixes in UNITS:
        if unit.startswith(prefixes):
            return label
    return UNITS[-1][0]


def routed_class(name, master, units):
    if name.startswith("hold"):
        return HOLD[0]
    if (name.startswith(("clkbuf", "clkload", "balance", "scan_clk_root")) or master.startswith("ICG")
            or re.search(r"_free(\d+|_corner)$|_clock_gate$", name)):
        return CLOCK[0]
    if name in units:
        return unit_class(units[name])
    if "." in name:
        return unit_class(name.split(".")[0])
    return BUFFERS[0]


# cell sizes from the LEFs
sizes = {}
for path in (os.environ["CELL_LEFS"] + " " + os.environ["MACRO_LEFS"]).split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

rtl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl")
units, _ = synthesis_units(os.path.join(options.build, "synth", f"{design}.v"), top_drivers(rtl))

# placed components from the routed DEF, fill and taps left out
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
names = CLASSES + [MACRO, ("die", 0x000000), ("legend text", 0x000000)]
layers = {label: layout.layer(index + 1, 0) for index, (label, _) in enumerate(names)}
definition = open(os.path.join(options.build, "final", f"{design}.def"))
die = None
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
inside = False
for line in definition:
    if line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = db.Box(*numbers[:4])
    elif line.startswith("COMPONENTS"):
        inside = True
        expected = int(line.split()[1])
        found = 0
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        match = placed.match(line)
        if not match:
            continue
        found += 1
        name, master, x, y, orient = match.groups()
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * 1000), int(y) + round(height * 1000))
        if master in os.environ["MACRO_MASTER"].split():
            label = MACRO[0]
        else:
            label = routed_class(name.replace("\\", ""), master, units)
        top.shapes(layers[label]).insert(box)
if die is None or not inside or found != expected:
    raise SystemExit("picture_routed: DEF without a die area or with components not read")
top.shapes(layers["die"]).insert(die)

# legend to the east of the die
row = die.height() / 18
size = row * 0.6
generator = db.TextGenerator.default_generator()
left = die.right + die.width() * 0.04
for index, (label, _) in enumerate(CLASSES + [MACRO]):
    y = die.top - (index + 0.5) * row
    swatch = db.Box(int(left), int(y - size / 2), int(left + size), int(y + size / 2))
    top.shapes(layers[label]).insert(swatch)
    text = generator.text(label, layout.dbu, size * 0.8 / (generator.height() * generator.dbu() * 1000))
    text.move(int(left + size * 1.6), int(y - size * 0.45))
    top.shapes(layers["legend text"]).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier()
colours = dict(names)
for node in view.each_layer():
    label = names[layout.get_info(node.layer_index()).layer - 1][0]
    node.fill_color = node.frame_color = colours[label]
    node.dither_pattern = 0
    if label in (MACRO[0], "die"):
        node.dither_pattern = 1
        node.width = 2
right = left + die.width() * 0.5
view.zoom_box(db.DBox(die.left / 1000 - 2, die.bottom / 1000 - 2, right / 1000 + 2, die.top / 1000 + 2))
extent = (right - die.left + 4000) / (die.height() + 4000)
view.save_image_with_options(output, options.width, round(options.width / extent), 0, 2, 0, db.DBox(), False)
print(f"picture_routed: {output}")
