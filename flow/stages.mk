# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own. A stage reruns when the digest of its
# inputs changes: its script, its own sections of the settings, the measured figures and the previous database.
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_STAMPS := $(STAMPS)/layout
PLACED_DEF := $(LAYOUT_DIR)/place.def
PLACED_NETLIST := $(LAYOUT_DIR)/place.v
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py $(LAYOUT_DIR)
LAYOUT_PICTURE := doc/layout.png

SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF := $(LAYOUT_DIR)/sram/$(SRAM_NAME).lef
SRAM_TIMING := $(LAYOUT_DIR)/sram/$(SRAM_NAME)_TT_1p8V_25C.lib
FLOW_SDC := constraints/flow.sdc
LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_TIMING) \
    FLOW_SDC=$(FLOW_SDC) REPAIR_TIMING_ARGS="$(REPAIR_TIMING_ARGS)" CLOCK_TREE_ARGS="$(CLOCK_TREE_ARGS)" \
    ROUTE_ARGS="$(ROUTE_ARGS)" ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) \
    RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

$(SRAM_LEF): scripts/sram_lef.py
	@mkdir -p $(@D)
	python3 scripts/sram_lef.py $(KIT_SRAM)/lef/$(SRAM_NAME).lef $(KIT_SRAM)/gds/$(SRAM_NAME).gds $@

# The SRAM view limits address and mask slew to 0.04 ns, which no cell meets, so repair would
# buffer those nets over and over. The flow and sign-off read a copy that gives those pins the 0.5 ns of the
# view's other inputs.
$(SRAM_TIMING): $(KIT_SRAM)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed 's/max_transition *: *0.04 *;/max_transition : 0.5 ;/' $< > $@
	@test $$(grep -c 'max_transition *: *0.04' $@) -eq 0 || { echo "0.04 ns slew limits left in $@"; rm $@; exit 1; }
	@test $$(grep -c 'max_transition *: *0.5 ;' $@) -gt 0 || { echo "no 0.5 ns pin limits in $@"; rm $@; exit 1; }

# SETTINGS BY SECTION
# Each section of flow/settings.tcl (from one capitalized comment to the next) is copied out and kept only when
# its text changes, so that a changed setting reruns its own stage and those after it.
SETTINGS_DIR := $(LAYOUT_DIR)/settings
settings = $(foreach section,$(1),$(SETTINGS_DIR)/$(section).tcl)

$(SETTINGS_DIR)/%.tcl: flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@awk -v name='$*' '/^# [A-Z][A-Z ]*$$/ {keep = ($$0 == "# " name)} keep' flow/settings.tcl > $@.new
	@test -s $@.new || { echo "flow/settings.tcl has no section $*"; rm $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := flow/common.tcl $(call settings,PLATFORM) $(SRAM_TIMING)

# stage database, script, further inputs
define layout_stage
$(LAYOUT_STAMPS)/$(1).sha: flow/$(2).tcl $(FLOW_COMMON) $(3) FORCE
	$$(digest)

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_STAMPS)/$(1).sha
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(call settings,FLOORPLAN) flow/area.tcl flow/channels.tcl \
    $(SYNTH_NETLIST) $(SRAM_LEF)))
$(eval $(call layout_stage,2_pins,pins,$(call settings,PINS) $(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_grid,grid,$(call settings,GRID) $(LAYOUT_DIR)/2_pins.odb))
$(eval $(call layout_stage,4_scan,scan,$(call settings,SCAN) $(LAYOUT_DIR)/3_grid.odb))
$(eval $(call layout_stage,5_global,place,$(call settings,PLACEMENT) $(LAYOUT_DIR)/4_scan.odb $(wildcard constraints/*.sdc)))
$(eval $(call layout_stage,6_stitch,stitch,$(call settings,SCAN) $(LAYOUT_DIR)/5_global.odb))
$(eval $(call layout_stage,7_detail,detail,$(call settings,PLACEMENT) $(LAYOUT_DIR)/6_stitch.odb))
$(eval $(call layout_stage,8_repair,repair,$(call settings,REPAIR) $(LAYOUT_DIR)/7_detail.odb flow/mouths.tcl $(FLOW_SDC) \
    tools/tools.mk))
$(eval $(call layout_stage,9_cts,cts,$(call settings,CTS) $(LAYOUT_DIR)/8_repair.odb tools/tools.mk))
$(eval $(call layout_stage,10_cts_repair,cts_repair,$(call settings,REPAIR CTS) $(LAYOUT_DIR)/9_cts.odb \
    $(wildcard constraints/*.sdc) tools/tools.mk))
$(eval $(call layout_stage,11_groute,groute,$(call settings,ROUTING) $(LAYOUT_DIR)/10_cts_repair.odb flow/strips.tcl))
$(eval $(call layout_stage,12_route,route,$(call settings,REPAIR CTS ROUTING) $(LAYOUT_DIR)/10_cts_repair.odb flow/strips.tcl \
    $(wildcard constraints/*.sdc) tools/tools.mk))
$(eval $(call layout_stage,13_timing,timing,$(call settings,CTS ROUTING BRANCHES SLEW) $(LAYOUT_DIR)/12_route.odb \
    $(wildcard constraints/*.sdc) tools/tools.mk tools/routed_repair.tcl flow/slew.tcl))

# FINAL LAYOUT
# The routed repair writes the final DEF and netlist beside its database. KLayout streams the DEF with the
# cells' and macros' own layouts.
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
FINAL_GDS := $(LAYOUT_DIR)/final.gds
$(FINAL_DEF) $(FINAL_NETLIST): $(LAYOUT_DIR)/13_timing.odb ;

$(FINAL_GDS): $(FINAL_DEF) scripts/gds_merge.py
	python3 scripts/gds_merge.py $(FINAL_DEF) $@ --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	        $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) \
	    --gds $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds $(KIT_SRAM)/gds/$(SRAM_NAME).gds

.PHONY: route gds
route: $(LAYOUT_DIR)/12_route.odb

gds: $(FINAL_GDS)

# The detailed placement stage writes the DEF and netlist beside its database, and the flow stops
# there on an endpoint that no constraint bounds or a constraint that matches nothing.
$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/7_detail.odb ;

TREE_DEF := $(LAYOUT_DIR)/cts.def
$(TREE_DEF): $(LAYOUT_DIR)/10_cts_repair.odb ;

.PHONY: check-constraints
check-constraints: $(PLACED_DEF)
	python3 scripts/check_constraints.py $(LAYOUT_DIR)/logs

# MEASURED FIGURES
# Run by hand when the netlist changes, then commit the regenerated files and run the flow again.
# RUN_NAME names the run in the headers of flow/area.tcl and flow/channels.tcl.
RUN_NAME ?=
.PHONY: measure-area measure-channels check-channels net-traffic repair cts groute timing clocks layout-picture

measure-area: $(LAYOUT_DIR)/5_global.odb
	RUN_NAME=$(RUN_NAME) $(LAYOUT_ENV) $(PNR) scripts/measure_area.tcl

measure-channels: $(SYNTH_NETLIST)
	python3 scripts/channels.py --netlist $(SYNTH_NETLIST) --run "$(RUN_NAME)" --write flow/channels.tcl

# Repair and the tree add buffers wherever a wire is long, so the mouths are counted again after them and
# on the routed layout. CHANNEL_STAGES names the layouts to count (CI stops at the repaired one).
REPAIR_DEF := $(LAYOUT_DIR)/repair.def
$(REPAIR_DEF): $(LAYOUT_DIR)/8_repair.odb ;
CHANNEL_STAGES ?= place repair cts final
CHANNEL_DEFS = $(foreach stage,$(CHANNEL_STAGES),$(LAYOUT_DIR)/$(stage).def)

check-channels: $(CHANNEL_DEFS)
	status=0; \
	for def in $^; do echo "$$def"; python3 scripts/channels.py --def $$def || status=1; done; \
	exit $$status

# Routed wires across each mouth, read from the final DEF: a report beside the channel count, which reads
# terminals and so misses a net that only passes through a half. It gives no verdict.
.PHONY: mouth-wires
mouth-wires: $(FINAL_DEF)
	python3 scripts/mouth_wires.py $(FINAL_DEF)

# Overflow of the trial global route after the tree and repair, by region.
.PHONY: check-overflow
check-overflow: $(LAYOUT_DIR)/11_groute.odb
	python3 scripts/check_overflow.py $(LAYOUT_DIR)/11_groute_channels.txt

# Room held for the ECO revision at the slice write stage, on the routed base.
.PHONY: check-eco-room
check-eco-room: $(FINAL_DEF)
	python3 scripts/eco_room.py $(FINAL_DEF) $(LAYOUT_DIR)/scan_chains.tsv $(LAYOUT_DIR)/eco_room.txt

# Which units the nets across each mouth and along the spine join.
net-traffic: $(PLACED_DEF)
	python3 scripts/net_traffic.py $(PLACED_DEF)

repair: $(LAYOUT_DIR)/8_repair.odb

cts: $(LAYOUT_DIR)/10_cts_repair.odb

groute: $(LAYOUT_DIR)/11_groute.odb

# TIMING AFTER THE TREE
# Each mode's constraints in a session of their own, setup at the slow corner and hold at the fast one. The clock
# reports give insertion and skew at the slow and typical corners.
TIMING_STAGE := 10_cts_repair
TIMING_DIR := $(LAYOUT_DIR)/timing
TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(TIMING_DIR)/$(mode)_$(corner).rpt))
CLOCK_REPORTS := $(foreach corner,slow typical,$(TIMING_DIR)/clocks_$(corner).rpt)

$(TIMING_DIR)/%.rpt: $(LAYOUT_DIR)/$(TIMING_STAGE).odb scripts/timing_report.tcl $(call settings,PLATFORM REPAIR) \
    $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) STAGE=$(TIMING_STAGE) LAYOUT_DIR=$(LAYOUT_DIR) \
	    SRAM_LIB=$(SRAM_TIMING) CLOCK_TREE=1 $(PNR) scripts/timing_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	sed -n '/^Stage /,$$p' $@.log > $@
	@grep -E '^(Stage|worst slack|tns)' $@

$(TIMING_DIR)/clocks_%.rpt: $(LAYOUT_DIR)/$(TIMING_STAGE).odb scripts/clock_report.tcl $(call settings,PLATFORM) \
    $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	CORNER=$* STAGE=$(TIMING_STAGE) LAYOUT_DIR=$(LAYOUT_DIR) SRAM_LIB=$(SRAM_TIMING) \
	    $(PNR) scripts/clock_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	sed -n '/^Stage /,$$p' $@.log > $@
	@cat $@

# ROUTED CLOCKS AND READ PATHS
# Each corner in a session of its own, on the routed database's own extraction. The clock check holds insertion,
# skew and each macro's clk0 to the plan's budgets; the read path report times the macros and the slice read path
# stage by stage.
ROUTED_STAGE := 13_timing
CHECKS_DIR := $(LAYOUT_DIR)/checks
CHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_CORNER_ss_100C_1v60 := max
RC_CORNER_tt_025C_1v80 := nom
RC_CORNER_ff_n40C_1v95 := min
ROUTED_ENV = CORNER=$(1) STAGE=$(ROUTED_STAGE) LAYOUT_DIR=$(LAYOUT_DIR) SRAM_LIB=$(KIT_SRAM)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib \
    CELL_LIB=$(KIT_CELLS)/lib/sky130_fd_sc_hd__$(1).lib SPEF=$(CHECKS_DIR)/$(2).spef \
    RC_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RC_CORNER_$(1)).calibre
CLOCK_CHECKS := $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/clocks_$(corner).rpt)
READ_PATH_REPORTS := $(addprefix $(CHECKS_DIR)/read_paths_,func_ss_100C_1v60_max.rpt func_ff_n40C_1v95_min.rpt \
    func_ss_100C_1v60_min.rpt)
.PHONY: check-clocks read-paths

$(CHECKS_DIR)/clocks_%.rpt: $(LAYOUT_DIR)/$(ROUTED_STAGE).odb scripts/clock_check.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	$(call ROUTED_ENV,$*,clocks_$*) $(PNR) scripts/clock_check.tcl > $@.log 2>&1; status=$$?; \
	sed -n '/^Routed stage /,$$p' $@.log > $@; cat $@; \
	grep -q '^Clock check at .*: every budget met' $@ && [ $$status -eq 0 ] || { tail -5 $@.log; mv $@ $@.failed; exit 1; }

# read_paths_MODE_CORNER_DELAY.rpt
$(CHECKS_DIR)/read_paths_%.rpt: $(LAYOUT_DIR)/$(ROUTED_STAGE).odb scripts/read_path_report.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	$(call ROUTED_ENV,$(word 2,$(subst _, ,$*))_$(word 3,$(subst _, ,$*))_$(word 4,$(subst _, ,$*)),read_paths_$*) \
	    MODE=$(word 1,$(subst _, ,$*)) DELAY=$(word 5,$(subst _, ,$*)) \
	    $(PNR) scripts/read_path_report.tcl > $@.log 2>&1; status=$$?; \
	sed -n '/^Routed stage /,$$p' $@.log > $@; cat $@; \
	grep -q '^Read path report, .*: every group timed and met' $@ && [ $$status -eq 0 ] || { tail -5 $@.log; mv $@ $@.failed; exit 1; }

check-clocks: $(CLOCK_CHECKS)

read-paths: $(READ_PATH_REPORTS)

timing: $(TIMING_REPORTS)

clocks: $(CLOCK_REPORTS)

# PICTURE
$(LAYOUT_PICTURE): $(FINAL_DEF) scripts/layout_picture.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) SRAM_LEF=$(SRAM_LEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	    scripts/layout_picture.tcl

layout-picture: $(LAYOUT_PICTURE)
