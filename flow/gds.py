import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout, as a regular expression")
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF relative to a flow folder, so the full
    # list is given here. Cells are taken from the GDS files, never from
    # their LEF abstracts.
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_layout_files = arguments.cells
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Macros without a layout stay empty cells, which sign-off reads as
    # black boxes. Any other cell without a layout is an error.
    allowed = re.compile(arguments.allow_empty)
    empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
    missing = [name for name in empty if not allowed.search(name)]
    for name in empty:
        print(f"{name}: no layout{'' if allowed.search(name) else ' (not allowed)'}")
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, first {missing[0]}")

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    layout.write(arguments.gds_file, writer)
    print(f"{arguments.gds_file}: top cell {top.name}, {len(list(top.each_child_cell()))} cells placed")


if __name__ == "__main__":
    main()
