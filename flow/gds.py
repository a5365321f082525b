"""Stream the final DEF to GDS, with the kit's cell layouts in place of their LEF views."""

import json
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main(stream_file, def_file, gds_file):
    with open(stream_file) as handle:
        stream = json.load(handle)

    # The technology's layer map, with LEF paths given in full: the technology's own paths count from the DEF's
    # folder, and vias go missing with only a warning where they do not resolve
    technology = db.Technology()
    technology.load(stream["tech"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = stream["lefs"]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(stream["top"])
    if top is None:
        sys.exit(f"{def_file} has no cell {stream['top']}")

    # Cells keep their names and places; their LEF views are emptied and filled from the kit's layouts
    macros = lef_macros(stream["lefs"])
    used = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in macros:
            cell.clear()
            used[cell.name] = index
    for path in stream["gds"]:
        layout.read(path)

    without_layout = re.compile(stream["without_layout"])
    empty = sorted(name for name, index in used.items()
                   if layout.cell(index).is_empty() and not without_layout.fullmatch(name))
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {', '.join(empty[:20])}")

    # The kit's files hold every cell of their libraries; those not placed go
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(gds_file)
    print(f"{gds_file}: {len(used)} cells, top {top.name}, "
          f"{sum(1 for _ in top.each_inst())} instances")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gds.py STREAM_JSON FINAL_DEF FINAL_GDS")
    main(*sys.argv[1:])
