source [file join [file dirname [info script]] common.tcl]

open_stage 3_grid
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Every flop becomes the kit's scan flop of the same function and drive (dfrtp_1 to sdfrtp_1,
# edfxtp_1 to sedfxtp_1). The new cell takes the old one's name and pins, SCE is tied to the scan
# enable and SCD stays open until the chains are stitched after placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix function]} {
        continue
    }
    set scan_master [$db findMaster ${prefix}s$function]
    if {$scan_master eq "NULL"} {
        error "$master_name has no scan flop"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
    puts [format "Scan swap %-28s %6d" $master $count]
}
global_connect

save_stage 4_scan
