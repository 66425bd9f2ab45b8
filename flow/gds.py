# GDS merge of the final layout

import pya

lefs = lefs.split()
cell_gds = cell_gds.split()

# Read the standard cell layouts
cell_layouts = []
for path in cell_gds:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
print(f"gds: {len(cell_layouts)} cell libraries read")

# Read the DEF with the cells' own layouts
# The SRAMs have no layout of their own and keep their LEF abstract.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
config.read_lef_with_def = False
top = pya.Layout()
top.read(def_file, options)
print(f"gds: {top.cells()} cells after reading {def_file}")

# Write without the build time
# The library header then holds no date, so two merges of one DEF give the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.set_format_from_filename(out)
save_options.gds2_write_timestamps = False
top.write(out, save_options)
print(f"gds: wrote {out}")
