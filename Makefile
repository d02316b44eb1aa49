TOP := l1d
BUILD := build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

MACRO_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

include tools/tools.mk

# CONTENT STAMPS
# A stamp is rewritten only when the digest of its inputs changes, so a file that is touched but not changed
# rebuilds nothing downstream.
define digest
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAMPS := $(BUILD)/stamps
FORCE:

$(STAMPS)/rtl.sha: design.json $(RTL_FILES) FORCE
	$(digest)

$(STAMPS)/synth.sha: $(STAMPS)/rtl.sha $(SYNTH_INPUTS) tools/tools.mk $(wildcard constraints/*.sdc) FORCE
	$(digest)

# MODEL AND SIMULATION
.PHONY: model lint sim

model:
	python3 model/l1d_model.py

lint:
	$(LINT) $(RTL_FILES)

# SIM_ONLY picks runs by their plusargs.
SIM_ONLY ?=

sim:
	$(SIM_BENCH) --out $(BUILD)/sim $(if $(SIM_ONLY),--only $(SIM_ONLY))

# UNIT BENCHES
# The decoder runs at every accepted lane count, which the top-level bench cannot set.
UNIT_DIR := $(BUILD)/unit
RM_FILES := rtl/clock_gate.v rtl/rm_header_fill.v rtl/rm_header_store.v rtl/rm_fht_stage.v rtl/rm_fht_unit.v rtl/rm_peak_search.v rtl/rm_decoder.v
RM_LANES := 16 32 64
VERILATOR_UNIT = verilator --binary --timing -j $(TOOL_THREADS) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    -Wno-fatal -Wno-lint -Wno-style -v $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v
.PHONY: rm-bench rm-bench-verilator xcheck pw-bench

rm-bench:
	@mkdir -p $(UNIT_DIR)
	@for lanes in $(RM_LANES); do log=$(UNIT_DIR)/rm_decoder_$$lanes.log; \
	  $(SIM_UNIT) --top rm_decoder_tb $(SIM_PARAM) LANES=$$lanes $(RM_FILES) tests/rm_decoder_tb.sv > $$log 2>&1; \
	  grep -h '^latency' $$log; grep -qx 'BENCH PASS' $$log || { echo "FAIL  rm_decoder_tb LANES $$lanes, see $$log"; exit 1; }; done

rm-bench-verilator:
	@mkdir -p $(UNIT_DIR)
	@for lanes in $(RM_LANES); do work=$(UNIT_DIR)/verilator_$$lanes; \
	  $(VERILATOR_UNIT) --Mdir $$work --top-module rm_decoder_tb -GLANES=$$lanes $(RM_FILES) tests/rm_decoder_tb.sv \
	    > $$work.build.log 2>&1 || { echo "FAIL  build LANES $$lanes"; exit 1; }; \
	  $$work/Vrm_decoder_tb > $$work.log 2>&1; grep -h '^latency' $$work.log; \
	  grep -qx 'BENCH PASS' $$work.log || { echo "FAIL  rm_decoder_tb LANES $$lanes"; exit 1; }; done

xcheck:
	@mkdir -p $(UNIT_DIR)
	@$(SIM_UNIT) --top xcheck_tb $(RTL_FILES) $(MACRO_MODELS) tests/xcheck_tb.sv > $(UNIT_DIR)/xcheck.log 2>&1; \
	grep -v 'warning' $(UNIT_DIR)/xcheck.log; grep -qx 'BENCH PASS' $(UNIT_DIR)/xcheck.log

# The preamble writer on its own, with breaks in the store addresses that the mapper never sends. PW_RTL may
# name another copy of the writer.
PW_RTL ?= rtl/preamble_writer.v

pw-bench:
	@mkdir -p $(UNIT_DIR)
	@log=$(UNIT_DIR)/preamble_writer.log; \
	$(SIM_UNIT) --top preamble_writer_tb $(PW_RTL) tests/preamble_writer_tb.sv > $$log 2>&1; \
	grep -E '^(ERROR|cells|writes|words|marks)' $$log; \
	grep -qx 'BENCH PASS' $$log || { echo "FAIL  preamble_writer_tb on $(PW_RTL), see $$log"; exit 1; }

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
.PHONY: synth synth-units synth-lanes

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_DIR) $(TOOL_THREADS) flat $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# The decoder's lane count was chosen by this trial, which synthesizes the block at each accepted count.
synth-lanes: $(STAMPS)/synth.sha
	@for lanes in 16 32 64; do mkdir -p $(SYNTH_DIR)/lanes$$lanes; \
	  LANES=$$lanes $(SYNTH) $(SYNTH_DIR)/lanes$$lanes $(TOOL_THREADS) units $(RTL_FILES) > $(SYNTH_DIR)/lanes$$lanes/synth.log 2>&1; \
	  echo "LANES $$lanes: $$(grep -E '^ *[0-9]+ +[0-9.]+ cells$$' $(SYNTH_DIR)/lanes$$lanes/units.txt | tail -1)"; done

synth-units: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)/units
	$(SYNTH) $(SYNTH_DIR)/units $(TOOL_THREADS) units $(RTL_FILES) > $(SYNTH_DIR)/units/synth.log 2>&1
	@grep -E '^(===|.* cells$$)' $(SYNTH_DIR)/units/units.txt

# LAYOUT
-include flow/stages.mk

LAYOUT_DIR ?= $(BUILD)/layout
PLACED_DEF ?= $(LAYOUT_DIR)/place.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/place.v
FINAL_DEF ?= $(LAYOUT_DIR)/final.def
FINAL_GDS ?= $(LAYOUT_DIR)/final.gds
FLOORPLAN_CHECK ?= python3 scripts/check_floorplan.py
SRAM_LEF ?= $(LAYOUT_DIR)/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: place early check-floorplan

place: $(PLACED_DEF) $(PLACED_NETLIST) check-constraints

early: $(PLACED_DEF) $(SRAM_LEF) $(SRAM_TIMING)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) -j $(TOOL_THREADS)

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK)

# SCAN CHAINS
# Sign-off does not trace the chains, so this flush test shifts a pattern through each of them.
# SCAN_NETLIST and SCAN_CHAINS may name a later netlist and the report that its chains follow.
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.tsv
.PHONY: scan-check

scan-check: $(SCAN_NETLIST)
	python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --models $(MACRO_MODELS) \
	    --sim "$(SIM_GATE)" --out $(SCAN_DIR)

# GATE SIMULATION
# The bench on a routed netlist, with every flop switching 1 ns after its clock or reset. The core reset passes
# the reset synchronizer's flop before the link flops, so the links fall 2 ns after rst_core_n and the bench's
# link check waits 2.5 ns. GATE_NETLIST may name another netlist and GATE_ONLY pick runs by their plusargs.
GATE_NETLIST ?= $(FINAL_NETLIST)
GATE_DIR ?= $(BUILD)/gate_sim
GATE_ONLY ?=
.PHONY: gate-sim

gate-sim: $(GATE_NETLIST)
	$(SIM_GATE_BENCH) --netlist $(GATE_NETLIST) --plusarg +link_drop_ns=2.5 --out $(GATE_DIR) \
	    $(if $(GATE_ONLY),--only $(GATE_ONLY))

# TIMING-ANNOTATED SIMULATION
# The bench on a routed netlist with one corner's SDF, ss at its maximum delays and ff at its minimum, and every
# timing check reported. Each interface's inputs change at the latest arrival that its port budget allows at ss
# and at the earliest at ff, read from the corner's input list beside the SDF. The links fall through the reset
# synchronizer, the reset tree and the link logic, up to 9.2 ns after rst_core_n at ss in static timing, and the
# interface sets no bound, so the link check waits one core period. A timing-check violation fails the run unless
# tb/timing_waivers.txt lists it.
# SDF_FILE and SDF_INPUTS may name another corner's files, and the ECO revision passes its own.
SDF_CORNER ?= ss_100C_1v60
SDF_FILE ?= $(BUILD)/views/base/$(TOP)_$(SDF_CORNER).sdf
SDF_INPUTS ?= $(BUILD)/views/base/work/$(SDF_CORNER)_inputs.txt
SDF_DELAYS = $(if $(filter ff_%,$(SDF_CORNER)),min,max)
SDF_SIM_DIR ?= $(BUILD)/sdf_sim/$(SDF_CORNER)
SDF_INTERFACES := eq tdi fec dmp ring
.PHONY: sdf-sim

sdf-sim: $(GATE_NETLIST) $(SDF_FILE) $(SDF_INPUTS) tb/timing_waivers.txt
	@delays=$$(awk -v pick=$(SDF_DELAYS) -v wanted="$(SDF_INTERFACES)" ' \
	    { name = $$1; sub(/_.*/, "", name); value = (pick == "max") ? $$2 : $$3; \
	      if (!(name in at) || (pick == "max" ? value > at[name] : value < at[name])) at[name] = value } \
	    END { count = split(wanted, list, " "); \
	          for (i = 1; i <= count; i++) { if (!(list[i] in at)) exit 1; printf "--plusarg +%s_input_ns=%s ", list[i], at[list[i]] } }' \
	    $(SDF_INPUTS)) || { echo "FAIL  an interface has no input arrival in $(SDF_INPUTS)"; exit 1; }; \
	echo "$(SDF_CORNER), $(SDF_DELAYS) delays: $$delays"; \
	$(call SIM_SDF_BENCH,l1d_tb.dut,$(abspath $(SDF_FILE)),$(SDF_DELAYS)) --netlist $(GATE_NETLIST) \
	    --waivers tb/timing_waivers.txt $$delays --plusarg +link_drop_ns=12.15 --out $(SDF_SIM_DIR) \
	    $(if $(GATE_ONLY),--only $(GATE_ONLY))

# PIN ORDER
# The integration notes' pin table is generated from the placed DEF and committed.
.PHONY: pin-order
pin-order: $(PLACED_DEF)
	python3 scripts/pin_order.py $(PLACED_DEF) > doc/pin_order.rst

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv
.PHONY: equiv equiv-synth

$(EQUIV_DIR)/place.pass: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(STAMPS)/rtl.sha $(EQUIV_INPUTS)
	$(EQUIV) $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/place $(RTL_FILES)
	@touch $@

$(EQUIV_DIR)/synth.pass: $(SYNTH_NETLIST) $(STAMPS)/rtl.sha $(EQUIV_INPUTS)
	$(EQUIV) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth $(RTL_FILES)
	@touch $@

equiv: $(EQUIV_DIR)/place.pass

equiv-synth: $(EQUIV_DIR)/synth.pass

# SIGN-OFF
# SIGNOFF_CHECKS lists the project's own checks that the sign-off command does not make, and ECO_CHECKS those of
# the ECO revision, whose configuration runs when it exists. The two revisions' sign-off runs go one after the
# other, the ECO revision's after its own layout, each with its log in the build folder. With the two side by
# side, the ECO revision's bench took 40.7 s (run r83), over the 40 s beyond which the sign-off command notes that
# its gate simulation and mutants slow down.
SIGNOFF_CHECKS := rm-bench pw-bench xcheck gate-sim check-floorplan check-channels check-overflow check-power-sources \
    check-clocks read-paths check-eco-room
# SIGNOFF_ARGS may add --record, which renews runs/signoff.csv from each revision's run. The ECO revision records
# into its copy of the project, and its rows are taken over once both runs have ended, before the ECO checks
# refresh the copy.
SIGNOFF_ARGS ?=
ECO_CONFIG := $(wildcard signoff/$(TOP)_eco.toml)
ECO_CHECKS := $(if $(ECO_CONFIG),eco-count eco-equiv eco-scan eco-unit eco-gate-sim)
.PHONY: signoff power-sources check-power-sources ci
ECO_RECORD = { head -1 runs/signoff.csv; { grep -v '^$(TOP)_eco,' runs/signoff.csv | tail -n +2; \
    grep '^$(TOP)_eco,' $(ECO_TREE)/runs/signoff.csv; } | LC_ALL=C sort; } > $(BUILD)/logs/signoff.csv \
    && grep -q '^$(TOP)_eco,' $(BUILD)/logs/signoff.csv && cp $(BUILD)/logs/signoff.csv runs/signoff.csv

# The scan flush runs on the routed netlist, whose chains follow the stitch report. Each own check runs all its
# parts (-k), so that a miss at one corner still leaves the reports of the others.
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(SRAM_LEF) $(SRAM_TIMING)
	@mkdir -p $(BUILD)/logs
	status=0; \
	signoff run signoff/$(TOP).toml -j $(TOOL_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/logs/signoff_base.log 2>&1 \
	    || status=1; \
	$(if $(ECO_CONFIG),$(MAKE) eco-signoff > $(BUILD)/logs/signoff_eco.log 2>&1 || status=1;) \
	$(if $(and $(ECO_CONFIG),$(findstring --record,$(SIGNOFF_ARGS))),$(ECO_RECORD) || status=1;) \
	tail -3 $(BUILD)/logs/signoff_base.log; \
	$(if $(ECO_CONFIG),tail -3 $(BUILD)/logs/signoff_eco.log;) \
	$(MAKE) scan-check SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	for check in $(SIGNOFF_CHECKS) $(ECO_CHECKS); do $(MAKE) -k $$check || status=1; done; \
	exit $$status

# Feed points for the IR-drop check, where the chip's met5 straps cross the block's met4 straps. The committed
# file must equal one made from the routed layout.
power-sources: $(FINAL_DEF)
	python3 signoff/power_sources.py $(FINAL_DEF) signoff/$(TOP)_power.toml

check-power-sources: $(FINAL_DEF)
	@mkdir -p $(BUILD)/power
	python3 signoff/power_sources.py $(FINAL_DEF) $(BUILD)/power/$(TOP)_power.toml
	diff -q signoff/$(TOP)_power.toml $(BUILD)/power/$(TOP)_power.toml

ci:
	bash .ci/run

# HAND-OFF VIEWS
include flow/views.mk

# ECO REVISION
include eco/eco.mk
