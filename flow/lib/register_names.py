"""Name every flip-flop after the RTL signal that it holds.

Usage: register_names.py tag NETLIST.json TOP DESIGN.il TAGGED.il
       register_names.py name TOP DESIGN.il NAMED.il
"""
import json
import sys


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for i, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if len(bits) == 1 and "offset" not in net:
                label = name
            else:
                index = offset + (len(bits) - 1 - i if upto else i)
                label = f"{name}[{index}]"
            names.setdefault(bit, []).append(label)
    return names


def is_register(kind):
    return kind.startswith("$_") and ("DFF" in kind or "DLATCH" in kind)


def rtl_names(module):
    names = bit_names(module)
    labels = {}
    for cell_name, cell in module["cells"].items():
        if not is_register(cell["type"]):
            continue
        q = cell["connections"].get("Q", [])
        aliases = names.get(q[0], []) if len(q) == 1 else []
        # Where several RTL signals carry the bit (a port of one unit wired to another), the
        # first in alphabetical order is taken, so that the name does not depend on pass order.
        if aliases and not any(c.isspace() for c in min(aliases)):
            key = cell_name if cell_name.startswith("$") else "\\" + cell_name
            labels[key] = min(aliases)
    return labels


def tag(netlist, top, design, tagged):
    labels = rtl_names(json.load(open(netlist))["modules"][top])
    count = 0
    in_top = False
    with open(design) as source, open(tagged, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["module"]:
                in_top = words[1] == "\\" + top
            elif in_top and words[:1] == ["cell"] and words[2] in labels:
                indent = line[:len(line) - len(line.lstrip())]
                target.write(f'{indent}attribute \\rtl_name "{labels[words[2]]}"\n')
                count += 1
            target.write(line)
    print(f"register_names: {count} flip-flops tagged")
    if count == 0 or count != len(labels):
        sys.exit("register_names: the RTLIL and the JSON netlist do not match")


def name(top, design, named):
    lines = open(design).read().splitlines(keepends=True)
    taken = set()
    for line in lines:
        words = line.split()
        if words[:1] in (["cell"], ["wire"]):
            taken.add(words[-1])

    # A cell's attributes stand on the lines just above it. The cell type follows the name, as
    # with rename -wire, because a cell may not share a name with a wire.
    count = 0
    in_top = False
    label = None
    with open(named, "w") as target:
        for line in lines:
            words = line.split()
            if words[:1] == ["module"]:
                in_top = words[1] == "\\" + top
            if words[:2] == ["attribute", "\\rtl_name"]:
                label = words[2].strip('"')
            elif words[:1] == ["cell"]:
                kind, old = words[1], words[2]
                new = f"\\{label}{kind}" if label else None
                if in_top and new and old.startswith("$") and is_register(kind) and new not in taken:
                    line = line.replace(old, new)
                    taken.add(new)
                    count += 1
                label = None
            elif words[:1] != ["attribute"]:
                label = None
            target.write(line)
    print(f"register_names: {count} flip-flops named")
    if count == 0:
        sys.exit("register_names: no flip-flop was named")


if sys.argv[1] == "tag":
    tag(*sys.argv[2:6])
else:
    name(*sys.argv[2:5])
