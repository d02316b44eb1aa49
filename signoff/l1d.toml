include = ["signoff/l1d.limits.toml", "signoff/l1d_power.toml"]
design = "design.json"

# The block takes half of the specification's 3% static IR drop, since the chip's drop to the feed points adds.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

[files]
synth = "build/synth/l1d.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The locked budgets cover each interface in one mode. The partners' timing does not change with the mode, so the
# functional budgets hold in shift too, and the test ports keep their 40% share of the core period in func.
[[timing.port]]
name = ["eq_*", "tdi_*"]
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["fec_*", "dmp_*"]
modes = ["shift"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# MACROS
# The layout is made with run-time copies of the kit's LEF, which gives every input pin an antenna gate area, and of
# its typical Liberty view, which limits the address and mask pins to 0.5 ns in place of 0.04 ns, a limit that no
# cell of the kit meets. The timer takes no transition limit for a single pin from the constraints, so sign-off
# reads the same copy of the view and holds those pins to 0.5 ns, the limit that the view gives its other inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/layout/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/layout/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# RUNS BEYOND THE TWELVE
[[extra_bench]]
top = "l1d_tb"
files = ["tb/l1d_tb_pkg.sv", "tb/eq_source.sv", "tb/tdi_partner.sv", "tb/fec_partner.sv", "tb/dmp_partner.sv", "tb/ring_master.sv", "tb/l1d_tb.sv", "tb/models/*.v"]
plusargs = ["+test=reader_lag", "+test=link_credits", "+test=tdi_drop_readout", "+test=set_changes", "+test=set_mark_lost",
    "+test=set_mark_ahead", "+test=set_behind_waiting", "+test=fifth_set", "+test=set_mark_token", "+test=set_marks_dropped"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement. The RTL ties scan_out low."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["tdi_peer_up", "fec_peer_up", "dmp_peer_up"]
reason = "Link partners drive peer_up from their own clock and reset, and each goes through sync_2ff on clk_core."

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through reset_sync in each domain that reads it."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "In test mode the bypass in reset_sync hands each port reset straight to its domain, so that the tester controls it."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_reg_bank.ack"]
reason = "Four-phase handshake between the ring node and the register bank. Each side passes the other's level through sync_2ff."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_addr", "u_ring_node.hold_wdata", "u_ring_node.hold_write", "u_reg_bank.rdata"]
reason = "Held words, loaded only while their own side of the handshake is idle and read only after the synchronized req (core side) or ack (ring side) has risen."

# PLANTED FAULTS
[[fault]]
name = "read_queue_two"
patch = "tests/faults/read_queue_two.patch"
command = "make sim SIM_ONLY=test=reader_lag"
says = "FAIL  test=reader_lag"

[[fault]]
name = "dmp_credit_lag"
patch = "tests/faults/dmp_credit_lag.patch"
command = "make sim SIM_ONLY=test=link_credits"
says = "FAIL  test=link_credits"

[[fault]]
name = "tdi_pipe_session"
patch = "tests/faults/tdi_pipe_session.patch"
command = "make sim SIM_ONLY=test=tdi_drop_readout"
says = "FAIL  test=tdi_drop_readout"

[[fault]]
name = "set_queue_one"
patch = "tests/faults/set_queue_one.patch"
command = "make sim SIM_ONLY=test=set_changes"
says = "FAIL  test=set_changes"

[[fault]]
name = "set_mark_lost_kept"
patch = "tests/faults/set_mark_lost_kept.patch"
command = "make sim SIM_ONLY=test=set_mark_lost"
says = "FAIL  test=set_mark_lost"

[[fault]]
name = "set_marks_ahead_ignored"
patch = "tests/faults/set_marks_ahead_ignored.patch"
command = "make sim SIM_ONLY=test=set_mark_ahead"
says = "FAIL  test=set_mark_ahead"

[[fault]]
name = "take_first_waiting"
patch = "tests/faults/take_first_waiting.patch"
command = "make sim SIM_ONLY=test=set_behind_waiting"
says = "FAIL  test=set_behind_waiting"

[[fault]]
name = "fifth_set_dropped"
patch = "tests/faults/fifth_set_dropped.patch"
command = "make sim SIM_ONLY=test=fifth_set"
says = "FAIL  test=fifth_set"

[[fault]]
name = "set_mark_token_ignored"
patch = "tests/faults/set_mark_token_ignored.patch"
command = "make sim SIM_ONLY=test=set_mark_token"
says = "FAIL  test=set_mark_token"

[[fault]]
name = "drop_takes_second"
patch = "tests/faults/drop_takes_second.patch"
command = "make sim SIM_ONLY=test=set_marks_dropped"
says = "FAIL  test=set_marks_dropped"
