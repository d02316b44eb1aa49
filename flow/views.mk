# HAND-OFF VIEWS
# VIEWS_LAYOUT names the folder of the routed database. The ECO revision's views read the ECO layout
# through it, while LAYOUT_DIR stays the base layout that the ECO layout is patched into.
REVISION ?= base
VIEWS_LAYOUT ?= $(LAYOUT_DIR)
VIEWS_DIR ?= $(BUILD)/views/$(REVISION)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_STAGE ?= 13_timing
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift

# The views are made from the routed database and GDS, which the layout stages rebuild from committed files
# where they are out of date.
ROUTED_DIR := $(abspath $(VIEWS_LAYOUT))
ROUTED_DB := $(VIEWS_LAYOUT)/$(VIEWS_STAGE).odb
ROUTED_GDS := $(VIEWS_LAYOUT)/final.gds
ROUTED_SRAM_LIB := $(SRAM_TIMING)

VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEWS_ENV := LAYOUT_DIR=$(ROUTED_DIR) STAGE=$(VIEWS_STAGE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
    SRAM_LIB=$(abspath $(ROUTED_SRAM_LIB))

# RC rules by corner
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
rc_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_$(1)).calibre

.PHONY: views views-eco

views: $(VIEWS_WORK)/check.txt

# The ECO netlist is made in the project's patched copy first, so the ECO layout is built by its own call.
views-eco:
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory views REVISION=eco VIEWS_LAYOUT=$(ECO_LAYOUT_DIR) VIEWS_STAGE=eco

$(VIEWS_DIR)/$(TOP).gds: $(ROUTED_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(ROUTED_DB) scripts/views_abstract.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) $(PNR) scripts/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# Timing models see no driving cell on any port. write_timing_model counts a port's driving cell into every arc
# from that port, which would give the chip a clock-to-output short by the driver's delay.
$(VIEWS_WORK)/model/flow.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	cp constraints/*.sdc $(@D)/
	sed -i '/^ *set_driving_cell/d' $(@D)/ports.sdc
	@! grep -n 'set_driving_cell' $(@D)/*.sdc

# Each corner has a session of its own. With several corners loaded, the fast model got the slow corner's
# clock-to-output, which hides hold misses at the chip level.
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(ROUTED_DB) $(ROUTED_SRAM_LIB) $(VIEWS_WORK)/model/flow.sdc \
    scripts/views_corner.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) CORNER=$* CELL_LIB=$(KIT_CELLS)/lib/sky130_fd_sc_hd__$*.lib RC_RULES=$(call rc_rules,$*) \
	    MODEL_SDC=$(VIEWS_WORK)/model/flow.sdc $(PNR) scripts/views_corner.tcl > $(VIEWS_WORK)/$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	@grep -E '^(worst slack|clk_)' $(VIEWS_WORK)/$*.log

# Constraints by mode, written with the clock arrivals of the routed block and read back once.
$(VIEWS_DIR)/$(TOP)_%.sdc: $(ROUTED_DB) $(ROUTED_SRAM_LIB) $(VIEWS_DIR)/$(TOP)_ss_100C_1v60.spef \
    $(wildcard constraints/*.sdc) scripts/views_sdc.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) MODE=$* SPEF=$(VIEWS_DIR)/$(TOP)_ss_100C_1v60.spef $(PNR) scripts/views_sdc.tcl \
	    > $(VIEWS_WORK)/$*_sdc.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*_sdc.log; exit 1; }
	$(VIEWS_ENV) MODE=$* SPEF=$(VIEWS_DIR)/$(TOP)_ss_100C_1v60.spef READ_BACK=1 $(PNR) scripts/views_sdc.tcl \
	    > $(VIEWS_WORK)/$*_sdc_back.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*_sdc_back.log; exit 1; }
	@grep -h '^Mode' $(VIEWS_WORK)/$*_sdc.log $(VIEWS_WORK)/$*_sdc_back.log

# SDF AND INPUT ARRIVALS
# Each corner's delays and timing checks, from the corner's SPEF in a session of its own. The same session
# lists each input's earliest and latest arrival after its clock edge at the port, which the bench's partners
# take as their input delays. The SDF is a working view for simulation and no part of the hand-off.
SDF_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).sdf)
.PHONY: sdf sdf-eco

sdf: $(SDF_VIEWS)

sdf-eco:
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory sdf REVISION=eco VIEWS_LAYOUT=$(ECO_LAYOUT_DIR) VIEWS_STAGE=eco

$(VIEWS_DIR)/$(TOP)_%.sdf $(VIEWS_WORK)/%_inputs.txt: $(ROUTED_DB) $(ROUTED_SRAM_LIB) $(VIEWS_DIR)/$(TOP)_%.spef \
    $(wildcard constraints/*.sdc) scripts/sdf_corner.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) CORNER=$* CELL_LIB=$(KIT_CELLS)/lib/sky130_fd_sc_hd__$*.lib FUNC_SDC=constraints/func.sdc \
	    SDF_INPUTS=$(VIEWS_WORK)/$*_inputs.txt $(PNR) scripts/sdf_corner.tcl > $(VIEWS_WORK)/$*_sdf.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$*_sdf.log; exit 1; }
	@grep -E '^clk_' $(VIEWS_WORK)/$*_sdf.log
	@test -s $(VIEWS_WORK)/$*_inputs.txt || { echo "FAIL  no input arrivals in $(VIEWS_WORK)/$*_inputs.txt"; exit 1; }

# CHECKS
# The GDS's top cell must span exactly the abstract's outline. A rotated macro streamed without its LEF lands off
# its place, as the SRAMs did, up to 412 um beyond the die, when the merge was given a relative LEF path.
define GDS_OUTLINE
import re, sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
box = layout.top_cell().dbbox()
lef = open(sys.argv[2]).read()
width, height = (float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef).groups())
found = (box.left, box.bottom, box.right, box.top)
print(f"GDS {layout.top_cell().name}: spans {found[0]:.3f} {found[1]:.3f} {found[2]:.3f} {found[3]:.3f}")
if max(abs(a - b) for a, b in zip(found, (0.0, 0.0, width, height))) > 0.001:
    sys.exit(f"FAIL  GDS spans {found}, the LEF outline is {width} by {height}")
endef
export GDS_OUTLINE

$(VIEWS_WORK)/check.txt: $(VIEWS) scripts/views_check.tcl
	$(VIEWS_ENV) $(PNR) scripts/views_check.tcl > $(VIEWS_WORK)/check.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(VIEWS_WORK)/check.log; exit 1; }
	python3 -c "$$GDS_OUTLINE" $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef >> $(VIEWS_WORK)/check.log 2>&1 \
	    || { tail -3 $(VIEWS_WORK)/check.log; exit 1; }
	sed -n '/^$(TOP): /,$$p' $(VIEWS_WORK)/check.log > $@
	@cat $@
