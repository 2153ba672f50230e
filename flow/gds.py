"""usage: gds.py TECH.lyt DESIGN.def OUT.gds ALLOW_EMPTY --lef LEF... --gds GDS...

Streams a routed DEF with the cell layouts of the kit into one GDS file."""

import re
import sys

import klayout.db as db


def split_arguments(arguments):
    lists = {"--lef": [], "--gds": []}
    current = None
    plain = []
    for argument in arguments:
        if argument in lists:
            current = lists[argument]
        elif current is None:
            plain.append(argument)
        else:
            current.append(argument)
    return plain, lists["--lef"], lists["--gds"]


def main(arguments):
    plain, lefs, gds_files = split_arguments(arguments)
    if len(plain) != 4 or not lefs or not gds_files:
        print(__doc__.strip())
        return 2
    tech_file, def_file, out_file, allow_empty = plain

    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False

    # the cells come from the kit's GDS, and only the macros without one keep their LEF view
    cells = db.Layout()
    for path in gds_files:
        cells.read(path)
    config.macro_layouts = [cells]
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        print("gds: %d top cells in %s" % (len(top), def_file))
        return 1
    top = top[0]

    # every cell that the design places must have a layout, but those that may stay empty
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
            empty.append(cell.name)
    if empty:
        print("gds: %d cells without a layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))
        return 1

    layout.write(out_file)
    print("gds: wrote %s, top cell %s, %d cells" % (out_file, top.name, len(list(top.called_cells())) + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
