import os

import pya

# layer map and DEF options from the platform's technology
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# the reader takes relative paths from the DEF's folder, so every path is made absolute
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
options.lefdef_config.macro_layout_files = [os.path.abspath(path) for path in cells.split(",")]
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)

# macros without a layout of their own stay as empty cells
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        cell.ghost_cell = False

# no timestamps, so that one commit gives one GDS in every build
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(output, save_options)
