import glob
import os
import re
import sys

import pya

flow_dir = os.path.dirname(os.path.abspath(__file__))
kit_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["FLOW_IN"]
gds_file = os.environ["FLOW_OUT"]


# the layout viewer exits 0 on sys.exit with a message, so the status is given by hand
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)

def setting(name):
    with open(os.path.join(flow_dir, "settings.tcl")) as file:
        match = re.search(r"^set %s \{([^}]*)\}" % name, file.read(), re.M)
    if not match:
        fail("gds: settings.tcl sets no %s" % name)
    return match.group(1).split()


vt_flavors = setting("vt_flavors")
macro_masters = os.environ.get("FLOW_MACROS", "").split()
if not macro_masters:
    fail("gds: FLOW_MACROS names no macro masters")

# layer map from the kit, LEF files named in full so that the vias come out wherever the DEF lies
technology = pya.Technology()
technology.load(os.path.join(kit_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = [os.path.join(kit_dir, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in vt_flavors
] + [os.path.join(kit_dir, "lef", master + ".lef") for master in macro_masters]

# cells stay empty under the DEF, and take their layout from the kit's GDS
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for vt in vt_flavors:
    for path in glob.glob(os.path.join(kit_dir, "gds", "asap7sc7p5t_28_%s_*.gds" % vt)):
        layout.read(path)

# The kit ships no layout for its fake SRAMs, which stay black boxes; any other empty cell is a fault.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if cell.name not in macro_masters:
            empty.append(cell.name)
if empty:
    fail("gds: no layout for %s" % ", ".join(sorted(empty)))
extra = [layout.cell(index).name for index in layout.each_top_cell() if index != top.cell_index()]
for name in extra:
    layout.cell(name).prune_cell()

layout.write(gds_file)
print("gds: %s with %d cells, top %s" % (gds_file, len(list(top.called_cells())), top.name))
