# Stream a routed DEF to GDS with the kit's cell layouts in place of their abstracts.
# Its settings come as KLayout's -rd options. A cell named in empty_cells may stay
# without a layout; any other cell without one stops the merge.

import os
import re
import sys

import pya


def masters_of(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def def_masters(path):
    names = []
    inside = False
    with open(path) as def_text:
        for line in def_text:
            if re.match(r"\s*COMPONENTS\s", line):
                inside = True
            elif re.match(r"\s*END\s+COMPONENTS", line):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    names.append(found.group(2))
    return names


# KLayout counts a relative LEF path from the DEF's folder and skips a LEF
# that it can't find, with only a warning and an empty stand-in for its
# macros. Every path is made absolute here, and a missing file or a
# component whose master no LEF defines stops the merge.
lef_files = [os.path.abspath(path) for path in lef_files.split()]
cell_gds = [os.path.abspath(path) for path in cell_gds.split()]
absent = [path for path in lef_files + cell_gds if not os.path.isfile(path)]
if absent:
    print("merge: no such file: " + ", ".join(absent))
    sys.exit(1)
empty_cells = set(empty_cells.split())

# Read the DEF with the platform's layer map. The LEF files are named with
# their full paths, because the technology file counts its own from the
# folder of the DEF, and a missing LEF costs the vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

masters = masters_of(lef_files)
undefined = sorted(set(def_masters(def_file)) - masters)
if undefined:
    print("merge: no LEF defines " + ", ".join(undefined))
    sys.exit(1)

# Replace each cell's abstract with its layout. A layout read later takes
# the place of a cell of the same name, so that a block's GDS, which holds
# the kit's cells too, doesn't add a second copy of their shapes.
used = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in masters:
        used.add(cell.name)
        cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, gds_options)

# Keep the design's own tree only, without the kit's unused cells
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

missing = []
allowed = []
for cell in result.each_cell():
    if cell.name in used and cell.is_empty():
        (allowed if cell.name in empty_cells else missing).append(cell.name)
if missing:
    print("merge: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)
for name in sorted(allowed):
    print("merge: %s has no layout in the kit and stays an empty cell" % name)

result.write(gds_file)
print("merge: wrote %s, top cell %s, %d cells" % (gds_file, result_top.name, result.cells()))
