# Run from the ECO revision's copy of the project (make eco-signoff), where design.json names the patched
# RTL and build/ is the copy's own. The link base leads to the base revision's build folder.
include = ["signoff/l1d.limits.toml", "signoff/l1d.toml"]

# ECO
# The ECO adds cells and may move their neighbours, but leaves the ports, pins and outline of the base
# layout as they are.
[frozen]
start = "base/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 200
