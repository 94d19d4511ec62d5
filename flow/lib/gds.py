"""Merge a DEF with the kit's cell layouts into one GDS, and check what was written."""

import argparse
import collections
import sys

import klayout.db as db


def say(text):
    print(f"gds.py: {text}", flush=True)


def read_facts(path):
    facts = {"master": {}, "vias": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[0] == "top":
                facts["top"] = words[1]
            elif words[0] in ("master", "vias") and len(words) == 3:
                facts[words[0]][words[1]] = int(words[2])
            else:
                raise ValueError(f"unexpected line in {path}: {line!r}")
    return facts


def via_instances(cell):
    return sum(instance.size() for instance in cell.each_inst() if instance.cell.name.startswith("VIA_"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--unrouted", action="store_true")
    args = parser.parse_args()
    facts = read_facts(args.facts)
    errors = []

    # DEF with the platform's layer map
    # The .lyt names its LEFs relative to the DEF's folder, and a DEF read from any other folder
    # silently loses its vias. The LEFs are given here with absolute paths instead, and LEFs that
    # happen to lie beside the DEF are not read.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    say(f"reading {args.def_file}")
    layout.read(args.def_file, options)
    say("read done")
    if facts.get("top") != args.top or not layout.has_cell(args.top):
        say(f"error: the DEF's top is {facts.get('top')}, not {args.top}")
        return 1
    top = layout.cell(args.top)

    # instances against the database
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    masters = {name: count for name, count in placed.items() if not name.startswith("VIA_")}
    for master, count in sorted(facts["master"].items()):
        if masters.get(master, 0) != count:
            errors.append(f"{master}: {count} in the database, {masters.get(master, 0)} in the DEF as read")
    for master in sorted(set(masters) - set(facts["master"])):
        errors.append(f"{master}: in the DEF as read but not in the database")
    expected_vias = facts["vias"]["special"] + facts["vias"]["routed"]
    if via_instances(top) != expected_vias:
        errors.append(f"{via_instances(top)} via instances read, {expected_vias} in the database")

    # cell layouts
    source = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            source.setdefault(cell.name, path)
    for master in sorted(masters):
        if master in source:
            continue
        if master in args.black_box:
            say(f"note: {master} has no layout in the kit and stays an empty cell ({masters[master]} placed)")
        else:
            errors.append(f"{master}: no layout in any GDS given")
    if errors:
        for error in errors:
            say(f"error: {error}")
        return 1

    # merge
    # The cells that the DEF reader drew from LEF are emptied, so that the GDS layouts fill them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(args.top).copy_tree(top)
    for cell in final.each_cell():
        if cell.is_empty() and cell.name not in args.black_box:
            errors.append(f"{cell.name} is empty after the merge")
    if errors:
        for error in errors:
            say(f"error: {error}")
        return 1
    final.write(args.out)

    # read back
    written = db.Layout()
    written.read(args.out)
    tops = [cell.name for cell in written.top_cells()]
    if tops != [args.top]:
        errors.append(f"top cells {tops}, expected only {args.top}")
    check_top = written.cell(args.top)
    if check_top is None:
        say(f"error: {args.top} is missing from {args.out}")
        return 1
    cells = written.cells()
    vias = via_instances(check_top)
    routed = vias - facts["vias"]["special"]
    empty_vias = [cell.name for cell in written.each_cell() if cell.name.startswith("VIA_") and cell.is_empty()]
    instances = sum(instance.size() for instance in check_top.each_inst() if not instance.cell.name.startswith("VIA_"))
    say(f"top {args.top}, {cells} cells, {instances} instances of {len(masters)} masters")
    say(f"via instances {vias}: {facts['vias']['special']} special, {routed} routed (database {facts['vias']['routed']})")
    if cells < 2 or instances != sum(facts["master"].values()):
        errors.append(f"{instances} instances written, {sum(facts['master'].values())} in the database")
    if routed != facts["vias"]["routed"]:
        errors.append(f"{routed} routed vias written, {facts['vias']['routed']} in the database")
    if empty_vias:
        errors.append(f"via cells without shapes: {' '.join(empty_vias[:5])}")
    if routed == 0 and not args.unrouted:
        errors.append("no routed vias, so the database has no signal wiring")
    for error in errors:
        say(f"error: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
