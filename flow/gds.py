"""Stream the final DEF to GDS with the kit's cell and SRAM layouts."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's map file and LEF paths count from its own folder and the DEF's, so the DEF is read
    # with the paths made absolute. A LEF that is not found only warns, and the vias are then lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # Cell views from LEF give way to the kit's layouts. The reader's via cells stay.
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
    leaves = {layout.cell(index).name for index in top.called_cells()}
    for name in leaves & drawn:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)

    missing = sorted(name for name in leaves if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Vias and pins
    # The DEF's vias come in as cells of their own. Pins of the ports must lie on the pin purpose (2) and
    # their names on the text purpose (25), where the decks look for them.
    vias = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("VIA"))
    pins = labels = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 2:
            pins += top.shapes(index).size()
        if info.datatype == 25:
            labels += top.shapes(index).size()
    print(f"gds: {vias} vias, {pins} pin shapes and {labels} pin labels in the top cell")
    if not vias:
        sys.exit("gds: the top cell has no vias, so the DEF's vias were lost")
    if not pins or not labels:
        sys.exit("gds: port pins or their labels are missing")

    # Written without dates, so that a rebuild gives the same file byte for byte
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
