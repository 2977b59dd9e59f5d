"""XOR of two GDS files layer by layer, as a table of the layers that a new layout changes."""
import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            number, datatype = source.split("@")[0].split("/")
            names.setdefault((int(number), int(datatype)), name)
    return names


def read_top(path, name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(name)
    if top is None:
        sys.exit(f"gds_xor: {path} has no cell {name}")
    return layout, top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the new layout")
    parser.add_argument("--layer-names", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--top", default="grake")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--table", help="reStructuredText table of every layer, written for the integration notes")
    args = parser.parse_args()

    names = layer_names(args.layer_names)
    base, base_top = read_top(args.base, args.top)
    new, new_top = read_top(args.new, args.top)
    pairs = sorted({(info.layer, info.datatype) for layout in (base, new)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # Deep regions keep the cell hierarchy, so cells that are alike in both files cost little.
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for pair in pairs:
        counts = []
        regions = []
        for layout, top in ((base, base_top), (new, new_top)):
            index = layout.find_layer(db.LayerInfo(*pair))
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            region = db.Region(top.begin_shapes_rec(index), store)
            regions.append(region)
            counts.append(region.count())
        difference = (regions[0] ^ regions[1]).merged()
        area = difference.area() * base.dbu * base.dbu
        rows.append((pair, names.get(pair, "?"), counts[0], counts[1], difference.count(), area))
        print(f"gds_xor: {pair[0]:>3}/{pair[1]:<2} {names.get(pair, '?'):<18} base {counts[0]:>9} new {counts[1]:>9} "
              f"XOR {difference.count():>6} polygons, {area:.3f} um2", flush=True)

    changed = [row for row in rows if row[4]]
    print(f"gds_xor: {len(rows)} layers, {len(changed)} differ: "
          f"{', '.join(f'{row[1]} ({row[0][0]}/{row[0][1]})' for row in changed) or 'none'}")

    if args.table:
        with open(args.table, "w") as table:
            table.write(".. Written by scripts/gds_xor.py (make view-changes); do not edit.\n\n")
            table.write(".. list-table::\n   :header-rows: 1\n\n")
            table.write("   * - Layer\n     - GDS\n     - Shapes, base\n     - Shapes, new\n"
                        "     - XOR polygons\n     - XOR area (um2)\n")
            for pair, name, base_count, new_count, polygons, area in rows:
                table.write(f"   * - {name}\n     - {pair[0]}/{pair[1]}\n     - {base_count}\n     - {new_count}\n"
                            f"     - {polygons}\n     - {area:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
