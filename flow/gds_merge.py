# GDS merge of a routed DEF
#
# Run as: klayout -zz -rd def_file=.. -rd out_file=.. -rd tech_file=.. -rd lef_files=".." \
#         -rd gds_files=".." -rd allow_empty=REGEX -rd top=NAME -r flow/gds_merge.py
import os
import re
import sys

import pya

# The reader takes LEF paths from the DEF's folder, and a block that it misses becomes an empty macro whose
# flipped copies land a block height too low, so every path is made absolute
lef_list = [os.path.abspath(path) for path in lef_files.split()]
gds_list = [os.path.abspath(path) for path in gds_files.split()]
empty_allowed = re.compile(allow_empty) if allow_empty else None

# Read the DEF with the platform's layer map and the LEF views
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Fill each cell from the GDS files, the first file that has it
filled = set()
for path in gds_list:
    source = pya.Layout()
    source.read(path)
    for cell in source.each_cell():
        name = cell.name
        if name in filled or not layout.has_cell(name):
            continue
        target = layout.cell(name)
        if target.cell_index() == layout.cell(top).cell_index():
            continue
        target.clear()
        target.copy_tree(cell)
        filled.add(name)
    print(f"gds: {path} gave {len(filled)} cells so far")

# Every macro of the LEF views that the top places must have a layout, unless it may stay empty
macros = set()
for path in lef_list:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
missing = []
top_cell = layout.cell(top)
for index in top_cell.each_child_cell():
    name = layout.cell(index).name
    if name in filled or name not in macros:
        continue
    if empty_allowed and empty_allowed.fullmatch(name):
        # Stream a macro with no GDS as its outline alone. Sign-off then takes it as a black box and draws
        # its LEF pins itself, rather than judging the kit's abstract as drawn metal.
        macro = layout.cell(index)
        for layer in layout.layer_indexes():
            if layout.get_info(layer).name != "DIEAREA":
                macro.shapes(layer).clear()
        print(f"gds: {name} has no GDS and is streamed as its outline")
        continue
    missing.append(name)
if missing:
    print("gds: no layout for " + " ".join(sorted(missing)[:20]), file=sys.stderr)
    sys.exit(1)

# Write no time stamps, so that the same layout streams to the same bytes and a partition's sign-off
# still matches its GDS after a rebuild
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds: wrote {out_file}")
