# KIT AND THREADS
TOOL_THREADS := 4
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(KIT_SRAM)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# SYNTHESIS
# Called as $(SYNTH) OUT_DIR THREADS flat|units RTL_FILES..
SYNTH := gatesyn tools/synth.tcl
SYNTH_INPUTS := tools/synth.tcl

# LINT
# Called as $(LINT) RTL_FILES..; kit cells and macro models are read as trusted declarations.
LINT_FLAGS := --rules chip --portable --empty-blackboxes \
    --ours $(KIT_CELLS)/verilog/sky130_fd_sc_hd__blackbox.v
LINT = gatesyn lint --top $(TOP) $(LINT_FLAGS) \
    $(foreach model,$(MACRO_MODELS),--ours $(model) --blackbox $(basename $(notdir $(model))))

# PLACE AND ROUTE
# Called as $(PNR) SCRIPT.tcl; the flow's scripts keep to OpenROAD's commands.
PNR := laypnr -no_splash -exit -threads $(TOOL_THREADS)
# Options of the layout tool's own that the flow passes to its setup repair. Without -few_cells the
# repair resizes cells along every path for slack and area, which upsized 15,000 cells (11% more
# cell area) to mend one failing endpoint.
REPAIR_TIMING_ARGS := -few_cells
# Options of the layout tool's own for its tree builder. Without a skew limit it spends skew on timing. At the
# libraries' own slew aim (about 163 ps at ss) 12 routed clock pins reached 157 ps at tt, against sign-off's 150.
# At 130 ps the tree had 14 to 18 levels and up to 3.8 ns of insertion at ss; 150 ps with a 0.1 ns skew limit
# gave 3.3 ns and 0.27 ns of routed skew, with 142 ps at the worst clock pin at tt (run r44).
CLOCK_TREE_ARGS := -max_skew 0.1 -max_slew 0.15
# Options of the layout tool's own for its detailed router. A route that has not closed after an hour of
# wall time stops with its violations written out.
ROUTE_ARGS := -droute_time_limit 3600
# The repair of the routed design is the layout tool's own command, sourced by the flow's last stage.
ROUTED_REPAIR_HOOK := tools/routed_repair.tcl

# SIMULATION
# Every run of the bench that design.json lists, each from a fresh elaboration.
SIM := poppy sim
SIM_FLAGS := --threads $(TOOL_THREADS) -D FUNCTIONAL -D UNIT_DELAY= \
    -v $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v
SIM_UNIT = $(SIM) $(SIM_FLAGS) --timescale 1ns/1ps
# Netlists with clock gates or a clock tree. Every flop gets a clock-to-Q delay of 1 ns, so that a flop
# behind a gate or buffer never samples its neighbour's new value at the same edge.
SIM_GATE := $(SIM) --threads $(TOOL_THREADS) --timescale 1ns/1ps -D FUNCTIONAL -D UNIT_DELAY=\#1 \
    -v $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v
# Netlists with the routed design's delays. The kit's timing models are compiled (no FUNCTIONAL), so their specify
# blocks take the SDF's delays and checks, and negative check limits act through the models' delayed nets. Called as
# $(call SIM_SDF_ANNOTATE,SCOPE,SDF,min|max,REPORT). The checks only write the report and never drive a flop to X,
# so a violation fails a run through the report rather than through the bench. L1D_TB_PORT_TIMING compiles the bench's
# input delays, which every other run leaves out.
SIM_SDF := $(SIM) --threads $(TOOL_THREADS) --timescale 1ns/1ps -neg_tchk -D L1D_TB_PORT_TIMING \
    -v $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v
SIM_SDF_ANNOTATE = -sdf $(3):$(1)=$(2) -sdf_mtm $(3) -sdf_port_wires -tchk_report $(4)
SIM_PARAM := -G
SIM_BENCH = python3 tools/bench.py --sim "$(SIM) $(SIM_FLAGS)" --models $(MACRO_MODELS) --config signoff/$(TOP).toml
# The bench on a netlist with the flop delays of SIM_GATE, called with --netlist FILE and the bench's plusargs.
SIM_GATE_BENCH = python3 tools/bench.py --sim "$(SIM_GATE)" --models $(MACRO_MODELS) --config signoff/$(TOP).toml
# The bench on a netlist with one corner's SDF, called as $(call SIM_SDF_BENCH,SCOPE,SDF,min|max) with --netlist FILE,
# --waivers FILE and the bench's plusargs. Each run writes its own timing-check report.
SIM_SDF_BENCH = python3 tools/bench.py --sim "$(SIM_SDF) $(call SIM_SDF_ANNOTATE,$(1),$(2),$(3),{report})" \
    --models $(MACRO_MODELS) --config signoff/$(TOP).toml --timing-checks $(1)

# EQUIVALENCE
# Called as $(EQUIV) NETLIST STAGES_DIR WORK_DIR RTL_FILES..
EQUIV := bash tools/equiv.sh
EQUIV_INPUTS := tools/equiv.sh tools/equiv.yaml
