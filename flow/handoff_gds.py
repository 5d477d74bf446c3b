import os
import re
import sys

import pya

gds_file = os.environ["FLOW_IN"]
lef_file = os.environ["FLOW_LEF"]


# The layout tool exits with 0 on sys.exit with a message, so a fault prints and exits with 1.
def fail(message):
    print("handoff: " + message, file=sys.stderr)
    sys.exit(1)


macro_masters = os.environ.get("FLOW_MACROS", "").split()
if not macro_masters:
    fail("FLOW_MACROS names no macro masters")
with open(lef_file) as file:
    size = re.search(r"^MACRO ufp\b.*?^\s*SIZE (\S+) BY (\S+) ;", file.read(), re.M | re.S)
if not size:
    fail("%s gives no size for ufp" % lef_file)
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds_file)
tops = [layout.cell(index).name for index in layout.each_top_cell()]
if tops != ["ufp"]:
    fail("%s has top cells %s, not ufp alone" % (gds_file, tops))
top = layout.top_cell()

# the outline must be the abstract's, and only the kit's fake SRAMs may lack a layout
box = top.dbbox()
if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.001:
    fail("%s spans %s, the abstract %.3f by %.3f" % (gds_file, box, width, height))
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() and layout.cell(index).name not in macro_masters)
if empty:
    fail("%s has no layout for %s" % (gds_file, ", ".join(empty)))
print("%s: top ufp, %.3f by %.3f um, %d cells below it" % (
    os.path.basename(gds_file), box.width(), box.height(), len(list(top.called_cells()))))
