import sys
from pathlib import Path

import pya


def fail(message):
    """Stop with exit status 1. The layout viewer's batch mode ends with
    status 0 on sys.exit with a message, and prints nothing."""
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)

# Variables from the command line (-rd NAME=VALUE).
def_file = globals()["def_file"]
out_file = globals()["out_file"]
map_file = globals()["map_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()

# READER
# Every path is absolute, because the reader would look for LEF and map
# files next to the DEF and drop the signal vias with only a warning.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = str(Path(map_file).resolve())
config.lef_files = [str(Path(path).resolve()) for path in lef_files]
config.macro_layout_files = [str(Path(path).resolve()) for path in gds_files]
config.read_lef_with_def = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "fwt":
    fail(f"gds: expected the top cell fwt in {def_file}")

# EMPTY CELLS
# A cell that the DEF places must have come from the kit's GDS.
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
if empty:
    fail(f"gds: no layout for {', '.join(empty)}")

layout.write(out_file)
print(f"gds: wrote {out_file} with {top.child_instances()} instances")
