"""Stream a routed DEF to GDS with the kit's cell layouts in place of their LEF views."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells that the DEF places")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--allow-empty", nargs="*", default=[], metavar="PATTERN",
                        help="macros without a layout of their own, left as empty cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # the layer map comes from the kit's technology, the LEF paths from the command line
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # cells stay empty here and take their drawn layout from the kit's GDS below
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    # a cell that an earlier file already brought, such as a kit cell inside a hardened block, is read once
    for gds in args.gds:
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(gds, gds_options)

    # the kit's files bring every cell of the library: keep only those that the design places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(
        name for name in placed
        if layout.cell(name) is not None and layout.cell(name).is_empty() and not layout.cell(name).name.startswith("VIA")
        and not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)
    )
    if empty:
        print("cells without a layout: " + " ".join(empty), file=sys.stderr)
        return 1

    # no time stamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"{args.output}: top {top.name}, {len(placed)} cell masters, {top.bbox().width() * layout.dbu:.3f} x "
          f"{top.bbox().height() * layout.dbu:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
