# Scan flops ignore D in shift: SE on scan_en, and SI alone in the Liberty state (openroad -python -exit THIS ODB LIB...)
import fnmatch
import gzip
import itertools
import os
import re
import sys

import odb

# the shift SDC's pattern for the cells whose D hold is set false
SCAN_MASTERS = "SDF*"
SCAN_ENABLE = "scan_en"
NON_INVERTING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
MAX_DEPTH = 64


# Liberty boolean expressions
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def tokens(text):
    found, position, text = [], 0, text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unparsed text {text[position:]!r} in {text!r}")
        item = match.group(1) or match.group(2) or match.group(3)
        # Two operands side by side are an AND in Liberty.
        if found and (found[-1] in (")", "'") or found[-1][0].isalnum() or found[-1][0] == "_") \
                and (item in ("(", "!") or item[0].isalnum() or item[0] == "_"):
            found.append("*")
        found.append(item)
        position = match.end()
    return found


def parse(items):
    def take(expected=None):
        item = items.pop(0) if items else None
        if expected is not None and item != expected:
            raise ValueError(f"expected {expected!r}, found {item!r}")
        return item

    def operand():
        item = take()
        if item == "!":
            inner = operand()
            node = ("not", inner)
        elif item == "(":
            node = either()
            take(")")
        elif item in ("0", "1"):
            node = ("const", item == "1")
        elif item and re.fullmatch(r"[A-Za-z_]\w*", item):
            node = ("var", item)
        else:
            raise ValueError(f"unexpected {item!r}")
        while items and items[0] == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = operand()
        while items and items[0] in ("*", "&"):
            take()
            node = ("and", node, operand())
        return node

    def exclusive():
        node = both()
        while items and items[0] == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while items and items[0] in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if items:
        raise ValueError(f"trailing {items}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def names(node):
    if node[0] == "var":
        return {node[1]}
    return set().union(*(names(child) for child in node[1:] if isinstance(child, tuple)))


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_group(text, master):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)\s*\{", text)
    if not match:
        return None
    depth, position = 1, match.end()
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    return text[match.end():position]


def master_faults(master, body):
    """Faults of one Liberty cell: its state must follow SI alone while SE is 1."""
    pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
    missing = {"D", "SI", "SE"} - pins
    if missing:
        return [f"{master}: no pin {', '.join(sorted(missing))}"]
    states = re.findall(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
    if len(states) != 1 or re.search(r"\b(latch|ff_bank|statetable)\s*\(", body):
        return [f"{master}: {len(states)} ff groups, or another state group, where one ff is expected"]
    state, _, group = states[0]
    next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group)
    if not next_state:
        return [f"{master}: ff group without next_state"]
    tree = parse(tokens(next_state.group(1)))
    inputs = sorted(names(tree) - {"SE"})
    unknown = [name for name in inputs if name not in pins and name != state]
    if unknown:
        return [f"{master}: next_state names {unknown}, neither pins nor the state"]
    faults = []
    follows_scan_in = False
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits), SE=True)
        if "D" in values:
            flipped = dict(values, D=not values["D"])
            if evaluate(tree, values) != evaluate(tree, flipped):
                faults.append(f"{master}: with SE=1 the next state \"{next_state.group(1)}\" depends on D "
                              f"({', '.join(f'{k}={int(v)}' for k, v in sorted(values.items()))})")
                break
        if "SI" in values and evaluate(tree, values) != evaluate(tree, dict(values, SI=not values["SI"])):
            follows_scan_in = True
    if not faults and not follows_scan_in:
        faults.append(f"{master}: with SE=1 the next state \"{next_state.group(1)}\" does not follow SI")
    return faults


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    return nets[0] if len(nets) == 1 else None


def enable_fault(iterm, verdicts):
    """None when the pin reaches the scan_en port through buffers and an even number of inverters."""
    net, inverted, path = iterm.getNet(), False, []
    for _ in range(MAX_DEPTH):
        if net is None:
            return "SE is unconnected" if not path else f"{path[-1]} has no single input net"
        key = (net.getName(), inverted)
        if key in verdicts:
            return verdicts[key]
        path.append(net.getName())
        if any(bterm.getName() == SCAN_ENABLE for bterm in net.getBTerms()):
            return "scan_en arrives inverted" if inverted else None
        source = driver(net)
        if source is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return f"net {net.getName()} is driven by {ports or 'nothing'}, not {SCAN_ENABLE}"
        master = source.getInst().getMaster().getName()
        if INVERTING.match(master):
            inverted = not inverted
        elif not NON_INVERTING.match(master):
            return f"net {net.getName()} is driven by {source.getInst().getName()} ({master})"
        net = input_net(source.getInst())
    return f"more than {MAX_DEPTH} buffers from {SCAN_ENABLE}"


def main():
    if len(sys.argv) < 3:
        print("SCAN_DATA FAIL: usage: check_scan_data.py ODB LIBERTY...")
        return 1
    path, libraries = sys.argv[1], sys.argv[2:]
    missing = [name for name in [path] + libraries if not os.path.isfile(name)]
    if missing:
        print(f"SCAN_DATA FAIL: no {', '.join(missing)}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    print(f"database {path}")
    if block.findBTerm(SCAN_ENABLE) is None:
        print(f"SCAN_DATA FAIL: no port {SCAN_ENABLE}")
        return 1

    # netlist: every SE on scan_en
    flops = [inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getMaster().getName(), SCAN_MASTERS)]
    masters = sorted({inst.getMaster().getName() for inst in flops})
    faults, verdicts = [], {}
    for inst in flops:
        enable = inst.findITerm("SE")
        fault = "no SE pin" if enable is None else enable_fault(enable, verdicts)
        if fault:
            faults.append(f"{inst.getName()} ({inst.getMaster().getName()}): {fault}")
    print(f"{len(flops)} scan flops of {', '.join(masters) or 'no master'}; {len(flops) - len(faults)} with SE on "
          f"{SCAN_ENABLE}")
    if not flops:
        faults.append(f"no cell matches {SCAN_MASTERS}")

    # Liberty: the state follows SI alone with SE at 1, in every library that has the master
    texts = {library: read_liberty(library) for library in libraries}
    for master in masters:
        found = 0
        for library, text in texts.items():
            body = cell_group(text, master)
            if body is None:
                continue
            found += 1
            try:
                faults += [f"{fault} in {library}" for fault in master_faults(master, body)]
            except ValueError as error:
                faults.append(f"{master} in {library}: {error}")
        print(f"{master}: next state checked in {found} Liberty files")
        if not found:
            faults.append(f"{master}: in none of the {len(libraries)} Liberty files given")

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"SCAN_DATA FAIL: {len(faults)} faults")
        return 1
    print("SCAN_DATA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
