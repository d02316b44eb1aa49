# Run from the ECO revision's copy of the project (make eco-signoff), where design.json names the patched
# RTL and build/ is the copy's own. The link base leads to the base revision's build folder.
include = ["signoff/l1d.limits.toml", "signoff/l1d.toml"]

# ECO
# The ECO adds cells beside the slice write stage and removes the gates that the patched cones replace, and
# leaves the ports, pins, outline and clock tree of the base layout as they are. Its eight new flops join
# existing clock leaf nets, so they are the only new sinks of the tree.
[frozen]
start = "base/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_slice_buffer.noise_count*", "u_reg_bank.status_noise*"]
reason = "the ECO's new flops: the noise count and the sticky status bit, on existing clock leaf nets"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 200
