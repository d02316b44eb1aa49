# Usage: gatesyn tools/synth.tcl OUT_DIR THREADS flat|units RTL_FILES..
# The units form keeps every module apart and writes only the cell counts by module.
lassign $argv out_dir threads form
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count $threads

# LIBRARIES
# The slow corner comes first and sets the units. Scan flops are left to the scan swap after the floorplan.
read_liberty -dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*} \
    $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib

read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/$sram.lef

# DESIGN
# LANES may be set from the environment for the trial that chose it.
if {[info exists ::env(LANES)]} {
    read_rtl -top l1d -parameter LANES=$::env(LANES) {*}$sources
} else {
    read_rtl -top l1d {*}$sources
}
# Each decoder store copy keeps its own write decode. Flat, synthesis built one decode per entry and wired
# it to all four copies, so no copy could be placed apart from the others (r53).
if {$form eq "units"} {
    set_keep_hierarchy -all
} else {
    set_keep_hierarchy rm_header_store
}

# REGISTER POLICY
# Registers keep their names and polarity and are neither merged nor dropped as constants, so that the
# equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# SYNTHESIS
if {$form eq "units"} {
    synthesize
    report_cell_usage > $out_dir/units.txt
} else {
    synthesize -stages $out_dir/stages
    report_results

    write_netlist -flat $out_dir/l1d.v
    write_register_record $out_dir/registers.tsv
    report_cell_usage > $out_dir/cells.txt
    report_checks -path_count 20 -format full > $out_dir/paths.txt
    report_wns > $out_dir/wns.txt
}
