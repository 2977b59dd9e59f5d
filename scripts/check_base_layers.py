"""Hold a metal-only ECO to its base: base layers and instances unchanged, routing layers free."""
import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]


class Unreadable(Exception):
    pass


def routing_layers(path):
    """GDS layer numbers of the routing layers, every datatype, from the kit's stream map."""
    numbers = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] in ROUTING:
            numbers.setdefault(words[0], set()).add(int(words[2]))
    missing = [name for name in ROUTING if name not in numbers]
    if missing:
        raise Unreadable(f"{path} maps no GDS layer for {', '.join(missing)}")
    return {number for name in ROUTING for number in numbers[name]}


def layer_names(path):
    names = {}
    if path:
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            name, source = entry.findtext("name"), entry.findtext("source")
            if name and source and "/" in source:
                number, datatype = source.split("@")[0].split("/")
                names.setdefault((int(number), int(datatype)), name)
    return names


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path} can't be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Unreadable(f"{path} has no cell {top_name}")
    return layout, top


def read_components(path):
    """Die area and COMPONENTS of a DEF: name to (master, x, y, orientation), with None for unplaced."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    die = None
    components = {}
    declared = None
    statement = []
    inside = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DIEAREA":
                    die = " ".join(words[1:])
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise Unreadable(f"{path}:{number}: component not understood: {' '.join(statement)}")
            name, master = statement[1], statement[2]
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    if statement[index + 1] != "(" or statement[index + 4] != ")":
                        raise Unreadable(f"{path}:{number}: place not understood: {' '.join(statement)}")
                    place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            components[name] = (master,) + (place or (None, None, None))
            statement = []
    if declared is None or not inside:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {len(components)}")
    return die, components


def base_content(layout, base_layers):
    """Cells whose hierarchy holds a shape on a base layer; the reader's via cells hold none."""
    holds = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = any(not cell.shapes(layer).is_empty() for layer in base_layers)
        holds[cell.name] = own or any(holds[layout.cell(child).name] for child in cell.each_child_cell())
    return holds


def references(cell, holds):
    """The cell's references to cells that hold base layers, by cell name and placement."""
    placed = collections.defaultdict(list)
    for instance in cell.each_inst():
        if holds[instance.cell.name]:
            key = (instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
                   instance.na, instance.nb)
            placed[key].append(instance)
    return placed


def unmatched(placed, other):
    """References of one side that the other side lacks, as many times as they are short."""
    left = []
    for key, instances in placed.items():
        left += instances[len(other.get(key, [])):]
    return left


def flattened(layout, instances, layer):
    region = db.Region()
    if layer is None:
        return region
    for instance in instances:
        shapes = db.Region(instance.cell.begin_shapes_rec(layer))
        for trans in instance.cell_inst.each_cplx_trans():
            region += shapes.transformed(trans)
    return region


def multiplicities(layout, top):
    """How often each cell occurs once the hierarchy under the top is flattened."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index]:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_count(layout, counts, layer):
    if layer is None:
        return 0
    return sum(count * layout.cell(index).shapes(layer).size() for index, count in counts.items() if count)


def shape_difference(base_cell, base_layer, eco_cell, eco_layer):
    """Polygons of the XOR of one cell's own shapes, and texts found on one side only."""
    base_shapes = base_cell.shapes(base_layer) if base_layer is not None else None
    eco_shapes = eco_cell.shapes(eco_layer) if eco_layer is not None else None
    base_region = db.Region(base_shapes) if base_shapes is not None else db.Region()
    eco_region = db.Region(eco_shapes) if eco_shapes is not None else db.Region()
    polygons = (base_region ^ eco_region).count()

    def texts(shapes):
        return collections.Counter(
            (shape.text_string, str(shape.text_trans)) for shape in (shapes.each() if shapes is not None else [])
            if shape.is_text())

    base_texts, eco_texts = texts(base_shapes), texts(eco_shapes)
    return polygons, sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--gds", required=True, help="the ECO's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--layer-map", required=True, help="the kit's stream map, which names the routing layers")
    parser.add_argument("--layer-names", help="KLayout layer properties (.lyp), for names in the output")
    parser.add_argument("--top", default="grake")
    args = parser.parse_args()

    try:
        routing = routing_layers(args.layer_map)
        names = layer_names(args.layer_names)
        base, base_top = read_gds(args.base_gds, args.top)
        eco, eco_top = read_gds(args.gds, args.top)
        base_die, base_components = read_components(args.base_def)
        eco_die, eco_components = read_components(args.def_file)
    except (Unreadable, OSError, ElementTree.ParseError) as error:
        print(f"check_base_layers: {error}")
        print("check_base_layers: FAIL")
        return 1

    failures = 0
    print(f"check_base_layers: base {args.base_gds}, ECO {args.gds}, top cell {args.top}")
    print("check_base_layers: XOR per cell: each cell's own shapes against the cell of the same name, and the "
          "flattened shapes of any reference to a cell with base layers that has no match in the other layout")

    # Layers
    infos = sorted({(info.layer, info.datatype) for layout in (base, eco)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    base_layers = [pair for pair in infos if pair[0] not in routing]
    routing_pairs = [pair for pair in infos if pair[0] in routing]

    def index(layout, pair):
        return layout.find_layer(db.LayerInfo(*pair))

    base_holds = base_content(base, [index(base, pair) for pair in base_layers if index(base, pair) is not None])
    eco_holds = base_content(eco, [index(eco, pair) for pair in base_layers if index(eco, pair) is not None])
    cell_names = sorted(set(base_holds) | set(eco_holds))
    base_counts, eco_counts = multiplicities(base, base_top), multiplicities(eco, eco_top)

    # Cells and their references
    # A cell that holds base layers must be in both layouts, and every cell must place such cells alike.
    # References that differ are flattened into the XOR of their parent cell below.
    moved_references = {}
    for name in cell_names:
        in_base, in_eco = base_holds.get(name, False), eco_holds.get(name, False)
        if in_base != in_eco:
            failures += 1
            print(f"check_base_layers: cell {name} holds base layers only in the {'base' if in_base else 'ECO'}")
            continue
        if not in_base or base.cell(name) is None or eco.cell(name) is None:
            continue
        base_references = references(base.cell(name), base_holds)
        eco_references = references(eco.cell(name), eco_holds)
        lost, gained = unmatched(base_references, eco_references), unmatched(eco_references, base_references)
        if lost or gained:
            failures += 1
            moved_references[name] = (lost, gained)
            example = lost[0] if lost else gained[0]
            print(f"check_base_layers: cell {name}: {len(lost)} references of the base and {len(gained)} of the ECO "
                  f"have no match, such as {example.cell.name} at {example.cplx_trans}")
    top_references = sum(len(instances) for instances in references(base_top, base_holds).values())
    print(f"check_base_layers: {top_references} references in the top cell to cells with base layers compared")

    print(f"{'layer':>8}  {'name':<20} {'base shapes':>12} {'ECO shapes':>12} {'XOR':>8}  result")
    for pair in base_layers:
        base_layer, eco_layer = index(base, pair), index(eco, pair)
        base_count, eco_count = flat_count(base, base_counts, base_layer), flat_count(eco, eco_counts, eco_layer)
        polygons = texts = 0
        for name in cell_names:
            base_cell, eco_cell = base.cell(name), eco.cell(name)
            if base_cell is None or eco_cell is None:
                continue
            cell_polygons, cell_texts = shape_difference(base_cell, base_layer, eco_cell, eco_layer)
            polygons += cell_polygons
            texts += cell_texts
        for lost, gained in moved_references.values():
            polygons += (flattened(base, lost, base_layer) ^ flattened(eco, gained, eco_layer)).count()
        same = polygons == 0 and texts == 0 and base_count == eco_count
        failures += not same
        text_note = f", {texts} texts differ" if texts else ""
        print(f"{pair[0]:>5}/{pair[1]:<2}  {names.get(pair, ''):<20} {base_count:>12} {eco_count:>12} "
              f"{polygons:>8}  {'same' if same else 'DIFFERS'}{text_note}")
    for pair in routing_pairs:
        base_layer, eco_layer = index(base, pair), index(eco, pair)
        base_count, eco_count = flat_count(base, base_counts, base_layer), flat_count(eco, eco_counts, eco_layer)
        print(f"{pair[0]:>5}/{pair[1]:<2}  {names.get(pair, ''):<20} {base_count:>12} {eco_count:>12} "
              f"{'':>8}  routing, may change")

    # Instances
    if base_die != eco_die:
        failures += 1
        print(f"check_base_layers: die area {base_die} in the base, {eco_die} in the ECO")
    removed = sorted(set(base_components) - set(eco_components))
    added = sorted(set(eco_components) - set(base_components))
    resized = sorted(name for name in set(base_components) & set(eco_components)
                     if base_components[name][0] != eco_components[name][0])
    moved = sorted(name for name in set(base_components) & set(eco_components)
                   if base_components[name][1:3] != eco_components[name][1:3])
    turned = sorted(name for name in set(base_components) & set(eco_components)
                    if base_components[name][3] != eco_components[name][3])
    print(f"check_base_layers: {len(base_components)} instances in the base DEF, {len(eco_components)} in the ECO's: "
          f"{len(added)} added, {len(removed)} removed, {len(resized)} with another master, {len(moved)} moved, "
          f"{len(turned)} turned")
    for label, group in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                         ("turned", turned)):
        failures += len(group)
        for name in group[:5]:
            print(f"check_base_layers: {label} {name}: {base_components.get(name)} -> {eco_components.get(name)}")

    print(f"check_base_layers: {'PASS' if not failures else f'FAIL, {failures} differences'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
