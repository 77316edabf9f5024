import re

import pya

# layer map and DEF options of the platform
# The technology's LEF paths are relative to the folder of the DEF, so the LEF files are named here in
# full, or the stream would lose its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell layouts
# The DEF reader draws each cell from its LEF. Those drawings are cleared and the cells' own GDS
# is read in their place, so every cell stays an instance of the library's layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# At the top, the partitions' GDS hold cells of the same names, which would otherwise add their shapes
# to the library's.
read_options = pya.LoadLayoutOptions()
read_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, read_options)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# cells without layout
# Only the SRAM macros may stay empty, since they are black boxes with no GDS in the platform.
errors = 0
allowed = re.compile(allow_empty)
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name != design:
        if allowed.match(cell.name):
            print("empty black box: %s" % cell.name)
        else:
            print("error: cell %s has no layout" % cell.name)
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("error: cell %s is not placed" % cell.name)
        errors += 1

# The stream carries no time stamps, so that an unchanged DEF gives the same bytes: the top's
# sign-off compares each partition's GDS with the one that the partition's own run read.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
streamed.write(out_file, save_options)
print("cells: %d, errors: %d" % (streamed.cells(), errors))
if errors:
    raise SystemExit(1)
