# GDS merge

import glob
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
capture_macro = os.environ.get("CAPTURE_MACRO") or "fakeram_256x64"
def_file = source
gds_file = target

# Read the platform's LEF/DEF options and layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Name the LEF files by full path
# The technology file names them relative to the DEF's folder, which would drop the vias.
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram7_64x256", capture_macro)]

# Take the standard cells from their GDS, and the macros, which have none, from their LEF
libraries = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print(f"GDS: library {os.path.basename(path)}, {library.cells()} cells, database unit {library.dbu} um")
config.macro_layouts = libraries
config.macro_resolution_mode = 0

# Stream the layout with every cell kept as an instance
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
library_cells = set()
for library in libraries:
    library_cells.update(library.cell(index).name for index in range(library.cells()))
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
abstract = sorted(name for name in used if name not in library_cells and not name.startswith("VIA_"))
print(f"GDS: top {top.name}, {top.child_instances()} instances of {len(used)} cells")
print(f"GDS: cells from LEF only: {', '.join(abstract) if abstract else 'none'}")
unexpected = [name for name in abstract if not name.startswith("fakeram")]
if unexpected:
    print(f"GDS: standard cells without a layout: {', '.join(unexpected)}")
    sys.exit(1)

# Write without time stamps, so that a rebuild gives the same bytes
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"GDS: wrote {gds_file}")
