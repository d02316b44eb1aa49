# ECO REVISION
# The ECO revision is built in a patched copy of the project. A refresh of the copy keeps its build
# folder, so its synthesis reruns only when its RTL changes.
ECO_DIR ?= $(BUILD)/eco
ECO_TREE ?= $(ECO_DIR)/tree
ECO_PATCHES := eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_MAKE = $(MAKE) -C $(ECO_TREE) BUILD=build TOOL_THREADS=$(TOOL_THREADS)
.PHONY: eco-rtl eco-lint eco-sim eco-synth eco-signoff eco-unit eco-gate-sim eco-sdf-sim

# Variables set on the command line are meant for the base tree, so the copy does not inherit them.
eco-lint eco-sim eco-synth eco-gate-sim eco-sdf-sim: MAKEOVERRIDES :=

# The copy takes the files that the working tree holds or git tracks, less those deleted since the last
# commit. Its link named base leads sign-off to the base revision's database.
eco-rtl:
	@mkdir -p $(ECO_TREE)
	@find $(ECO_TREE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git ls-files -z --cached --others --exclude-standard \
	    | rsync -a --from0 --files-from=- --ignore-missing-args ./ $(ECO_TREE)/
	ln -sfn $(abspath $(BUILD)) $(ECO_TREE)/base
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_TREE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "FAIL  $$patch does not apply cleanly to the current project"; exit 1; }; \
	done
	cd $(ECO_TREE) && python3 model/l1d_model.py --revision eco --out tests/cases > /dev/null

eco-lint: eco-rtl
	$(ECO_MAKE) lint

eco-sim: eco-lint
	$(ECO_MAKE) sim

# The patched register bank alone, with the noise set and a clearing write placed cycle by cycle, and the
# patched slice buffer alone, with cells lost to the write walk in symbols of 65 flagged cells or more.
# The ports of l1d allow neither. ECO_UNIT_RTL may name another copy of the register bank and
# ECO_UNIT_SLICE_RTL another copy of the slice buffer. Both benches run, and each must pass.
ECO_UNIT_RTL ?= $(ECO_TREE)/rtl/reg_bank.v
ECO_UNIT_SLICE_RTL ?= $(ECO_TREE)/rtl/slice_buffer.v

eco-unit: eco-rtl
	@mkdir -p $(ECO_DIR)/unit
	@status=0; \
	log=$(ECO_DIR)/unit/reg_bank_noise.log; \
	$(SIM_UNIT) --top reg_bank_noise_tb $(ECO_TREE)/rtl/sync_2ff.v $(ECO_UNIT_RTL) eco/reg_bank_noise_tb.sv > $$log 2>&1; \
	grep -E '^(ERROR|access|noise|fec error|status)' $$log; \
	grep -qx 'BENCH PASS' $$log || { echo "FAIL  reg_bank_noise_tb on $(ECO_UNIT_RTL), see $$log"; status=1; }; \
	log=$(ECO_DIR)/unit/slice_buffer_noise.log; \
	$(SIM_UNIT) --top slice_buffer_noise_tb $(ECO_TREE)/rtl/slice_order.v $(ECO_TREE)/rtl/sram_512x32.v $(MACRO_MODELS) \
	    $(ECO_UNIT_SLICE_RTL) eco/slice_buffer_noise_tb.sv > $$log 2>&1; \
	grep -E '^(ERROR|cells|symbol)' $$log; \
	grep -qx 'BENCH PASS' $$log || { echo "FAIL  slice_buffer_noise_tb on $(ECO_UNIT_SLICE_RTL), see $$log"; status=1; }; \
	exit $$status

# Flat cell counts of the two revisions differ by more than the ECO from run to run, so the registers
# that only one revision keeps are listed as well. The counts are those of the report's last section,
# the whole design, since the kept store modules come first.
ECO_SYNTH_DIR = $(ECO_TREE)/build/synth
KEPT_REGISTERS = awk '$$2 == "kept" { print $$1 }' $(1)/registers.tsv | sort

eco-synth: eco-rtl $(SYNTH_NETLIST)
	$(ECO_MAKE) synth
	@for folder in $(SYNTH_DIR) $(ECO_SYNTH_DIR); do \
	  test -s $$folder/registers.tsv || { echo "FAIL  no register list in $$folder"; exit 1; }; \
	  awk -v folder=$$folder '/^=== / { cells = 0; flops = 0; next } / cells$$/ && !cells { cells = $$1 } \
	      /sky130_fd_sc_hd__(df|edf)/ { flops += $$1 } \
	      END { if (!cells) exit 1; printf "%-50s %6d cells %5d flops\n", folder, cells, flops }' $$folder/cells.txt \
	    || { echo "FAIL  no cell count in $$folder/cells.txt"; exit 1; }; \
	done
	@echo "registers kept in the ECO revision only:"
	@comm -13 <($(call KEPT_REGISTERS,$(SYNTH_DIR))) <($(call KEPT_REGISTERS,$(ECO_SYNTH_DIR)))
	@echo "registers kept in the base revision only:"
	@comm -23 <($(call KEPT_REGISTERS,$(SYNTH_DIR))) <($(call KEPT_REGISTERS,$(ECO_SYNTH_DIR)))

# Sign-off reads the copy's own build folder, whose layout is the ECO layout, with the base's SRAM views.
eco-signoff: eco-layout
	ln -sfn $(abspath $(ECO_BASE))/sram $(ECO_LAYOUT_DIR)/sram
	ln -sfn $(abspath $(ECO_LAYOUT_DIR)) $(ECO_TREE)/build/layout
	cd $(ECO_TREE) && signoff run signoff/$(TOP)_eco.toml -j $(TOOL_THREADS) $(SIGNOFF_ARGS)

# ECO LAYOUT
# The ECO netlist is patched into the routed base layout: the cones that changed are copied in, dead
# gates are swept, and only the new cells are placed and routed. ECO_BASE is the base layout folder and
# ECO_NETLIST the synthesized ECO netlist, so that a rerouted base takes the same steps.
ECO_BASE ?= $(BUILD)/layout
ECO_NETLIST ?= $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_PATCH := $(ECO_LAYOUT_DIR)/patch.tsv
ECO_DB := $(ECO_LAYOUT_DIR)/eco.odb
ECO_DEF := $(ECO_LAYOUT_DIR)/final.def
ECO_FINAL_NETLIST := $(ECO_LAYOUT_DIR)/final.v
ECO_GDS := $(ECO_LAYOUT_DIR)/final.gds
ECO_CHAINS := $(ECO_LAYOUT_DIR)/scan_chains.tsv
ECO_CELL_LIMIT := 200
ECO_RTL_FILES = $(addprefix $(ECO_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_TREE)/design.json"))["files"]))'))
.PHONY: eco-layout eco-count eco-equiv eco-scan

$(ECO_PATCH): $(ECO_BASE)/final.v $(ECO_BASE)/final.def $(ECO_NETLIST) scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --base $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def --eco $(ECO_NETLIST) \
	    --lib $(SLOW_LIB) --out $@ | tee $(@D)/patch.log

$(ECO_DB) $(ECO_DEF) $(ECO_FINAL_NETLIST) $(ECO_CHAINS) &: $(ECO_PATCH) $(ECO_BASE)/13_timing.odb $(ECO_BASE)/scan_chains.tsv \
    flow/eco.tcl flow/slew.tcl $(FLOW_COMMON) $(call settings,ROUTING SLEW) tools/tools.mk
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) BASE_LAYOUT=$(ECO_BASE) ECO_PATCH=$(ECO_PATCH) SRAM_LEF=$(SRAM_LEF) \
	    SRAM_LIB=$(SRAM_TIMING) FLOW_SDC=$(FLOW_SDC) ROUTE_ARGS="$(ROUTE_ARGS)" \
	    RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
	    $(PNR) flow/eco.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; }
	@grep -E '^(ECO|Scan )|DPL-9537' $(ECO_LAYOUT_DIR)/eco.log
	@grep DRT-0199 $(ECO_LAYOUT_DIR)/eco.log | tail -1

$(ECO_GDS): $(ECO_DEF) scripts/gds_merge.py
	python3 scripts/gds_merge.py $(ECO_DEF) $@ --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	        $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	    --gds $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds $(KIT_SRAM)/gds/$(SRAM_NAME).gds

# The ECO netlist is made in the copy first. The layout files then follow their own inputs.
eco-layout: eco-synth
	$(MAKE) --no-print-directory $(ECO_DB) $(ECO_GDS)

# Cells added, removed, resized and moved between the two layouts, fill left out. Added and moved
# cells together may not exceed the limit.
eco-count: $(ECO_DEF)
	python3 scripts/eco_count.py $(ECO_BASE)/final.def $(ECO_DEF) --ignore 'sky130_fd_sc_hd__fill_*' \
	    --limit $(ECO_CELL_LIMIT)

# The ECO netlist against the patched RTL, with the ECO synthesis stages as hints.
eco-equiv: $(ECO_FINAL_NETLIST)
	$(EQUIV) $(ECO_FINAL_NETLIST) $(ECO_SYNTH_DIR)/stages $(ECO_DIR)/equiv $(ECO_RTL_FILES)

# The ECO revision's bench on the routed ECO netlist, run in the copy. ECO_GATE_NETLIST may name another netlist
# and ECO_GATE_ONLY pick runs by their plusargs.
ECO_GATE_NETLIST ?= $(ECO_FINAL_NETLIST)
ECO_GATE_ONLY ?=

eco-gate-sim: eco-rtl $(ECO_GATE_NETLIST)
	$(ECO_MAKE) gate-sim GATE_NETLIST=$(abspath $(ECO_GATE_NETLIST)) GATE_ONLY=$(ECO_GATE_ONLY)

# The same with the ECO layout's SDF of one corner, made here from the ECO views and handed to the copy.
# ECO_VIEWS_LAYOUT may name another folder that holds the ECO database.
ECO_VIEWS_LAYOUT ?= $(ECO_LAYOUT_DIR)
ECO_SDF = $(BUILD)/views/eco/$(TOP)_$(SDF_CORNER).sdf
ECO_SDF_INPUTS = $(BUILD)/views/eco/work/$(SDF_CORNER)_inputs.txt

eco-sdf-sim: eco-rtl $(ECO_GATE_NETLIST)
	$(MAKE) --no-print-directory $(ECO_SDF) REVISION=eco VIEWS_LAYOUT=$(ECO_VIEWS_LAYOUT) VIEWS_STAGE=eco
	$(ECO_MAKE) sdf-sim GATE_NETLIST=$(abspath $(ECO_GATE_NETLIST)) SDF_CORNER=$(SDF_CORNER) \
	    SDF_FILE=$(abspath $(ECO_SDF)) SDF_INPUTS=$(abspath $(ECO_SDF_INPUTS)) GATE_ONLY=$(ECO_GATE_ONLY)

# The flush runs through the chains as the ECO restitched them.
eco-scan: $(ECO_FINAL_NETLIST) $(ECO_CHAINS)
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_CHAINS) \
	    SCAN_DIR=$(ECO_DIR)/scan
