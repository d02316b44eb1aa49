source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_libraries
read_verilog $::env(NETLIST)
link_design l1d
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SITE AND MACRO SIZES
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

set srams [sram_instances]
set sram_master_db [[lindex [dict values $srams] 0] getMaster]
# Turned upright, the macro is as wide as its master is high.
set macro_width [$sram_master_db getHeight]
set macro_height [$sram_master_db getWidth]
set macro_area [expr {[dict size $srams] * [to_um $macro_width] * [to_um $macro_height]}]

# OUTLINE
# The core holds the macros and the placed cells at the target utilization. Die height H solves
# (aspect H - 2 mx) (H - 2 my) = core area.
set core_area [expr {$macro_area + $std_cell_area / $utilization}]
set quadratic_b [expr {-(2.0 * $die_aspect * $core_margin_y + 2.0 * $core_margin_x)}]
set quadratic_c [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
set die_height [expr {(-$quadratic_b + sqrt($quadratic_b ** 2 - 4.0 * $die_aspect * $quadratic_c)) / (2.0 * $die_aspect)}]
set core_height [expr {round([um [expr {$die_height - 2.0 * $core_margin_y}]] / double($row_height)) * $row_height}]
set core_width [expr {round([um [expr {$die_aspect * $die_height - 2.0 * $core_margin_x}]] / double($site_width)) * $site_width}]

# FIT CHECK
set channel_sum 0.0
foreach name $channel_order {
    set channel_sum [expr {$channel_sum + [dict get $channel_min $name]}]
}
set need_width [expr {5 * $macro_width + [um $channel_sum]}]
set need_height [expr {2 * $macro_height + [um $spine_min]}]
puts [format "Floorplan fit: core %.2f x %.2f um, needs %.2f x %.2f um" \
    [to_um $core_width] [to_um $core_height] [to_um $need_width] [to_um $need_height]]
if {$core_width < $need_width || $core_height < $need_height} {
    puts stderr "Floorplan fit failed: the outline from S = $std_cell_area um2 cannot hold the macros, channels and spine"
    exit 1
}

set core_x1 [um $core_margin_x]
set core_y1 [um $core_margin_y]
set die_x2 [expr {$core_width + 2 * $core_x1}]
set die_y2 [expr {$core_height + 2 * $core_y1}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [to_um $die_x2] [to_um $die_y2]] \
    -core_area [list [to_um $core_x1] [to_um $core_y1] [to_um [expr {$core_x1 + $core_width}]] [to_um [expr {$core_y1 + $core_height}]]]
source $platform_dir/make_tracks.tcl

# CHANNEL WIDTHS
# Each channel gets its least width and a share of the spare width in proportion to it, to the
# nearest site, and the east channel takes what the rounding leaves. Every width may fall short
# of its least by at most one site.
set spare [expr {$core_width - $need_width}]
set column_x [dict create 1 $core_x1]
foreach name [lrange $channel_order 0 3] column {1 2 3 4} {
    set width [expr {[um [dict get $channel_min $name]] + $spare * [dict get $channel_min $name] / $channel_sum}]
    set x [expr {[dict get $column_x $column] + $macro_width + $width - $core_x1}]
    dict set column_x [expr {$column + 1}] [expr {$core_x1 + round($x / double($site_width)) * $site_width}]
}
set east_width [expr {$core_x1 + $core_width - [dict get $column_x 5] - $macro_width}]
if {$east_width < [um [dict get $channel_min [lindex $channel_order end]]] - $site_width} {
    puts stderr "Floorplan fit failed: the east channel is [to_um $east_width] um wide once the columns are on the site grid"
    exit 1
}

# MACROS
# Bottom row flush with the core's south edge, top row as high as the rows allow, so that no
# sliver of rows is left beyond either row of macros.
set row_y [dict create \
    bottom $core_y1 \
    top [expr {$core_y1 + (($core_height - $macro_height) / $row_height) * $row_height}]]

# The orientation turns the pin edge to the channel and the control pins to the spine.
proc pin_sides {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach pin [list $::sram_data_pin $::sram_control_pin] {
        set pin_box [[$inst findITerm $pin] getBBox]
        if {[$pin_box xMin] == [$box xMin]} {
            lappend sides west
        } elseif {[$pin_box xMax] == [$box xMax]} {
            lappend sides east
        } elseif {[$pin_box yMin] == [$box yMin]} {
            lappend sides south
        } else {
            lappend sides north
        }
    }
    return $sides
}

dict for {slot inst} $srams {
    lassign [dict get $sram_slots $slot] row column facing
    set spine_side [expr {$row eq "top" ? "south" : "north"}]
    set chosen ""
    foreach orient {R0 R90 R180 R270 MX MY MXR90 MYR90} {
        $inst setOrient $orient
        $inst setLocation 0 0
        if {[pin_sides $inst] eq [list $facing $spine_side]} {
            set chosen $orient
            break
        }
    }
    if {$chosen eq ""} {
        error "no orientation of $slot faces $facing with its control pins to the $spine_side"
    }
    set x [dict get $column_x $column]
    set y [dict get $row_y $row]
    place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um $y]] -orientation $chosen -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-28s %-6s %s column %d at (%.2f, %.2f)" $slot $chosen $row $column [to_um $x] [to_um $y]]
}

# ROWS
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width

# Feedthrough channels keep their tracks for wires, so their row pieces are removed but for the
# port rows at their pinned ends.
set channels [channel_boxes]
set port_rows [port_row_boxes]
foreach name $feedthrough_channels {
    lassign [dict get $channels $name] x1 y1 x2 y2
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < [um $x1] || [$box xMax] > [um $x2]} {
            continue
        }
        set kept 0
        foreach {key port_box} $port_rows {
            if {[string match ${name}_* $key] && [$box yMin] >= [um [lindex $port_box 1]] && [$box yMax] <= [um [lindex $port_box 3]]} {
                set kept 1
            }
        }
        if {!$kept} {
            odb::dbRow_destroy $row
        }
    }
}

# REPORT
puts [format "Die %.2f x %.2f um, aspect %.3f" [to_um $die_x2] [to_um $die_y2] [expr {double($die_x2) / $die_y2}]]
set spine [spine_box]
puts [format "Spine %.2f um high" [expr {[lindex $spine 3] - [lindex $spine 1]}]]
foreach name $channel_order {
    lassign [dict get $channels $name] x1 y1 x2 y2
    puts [format "Channel %-6s %.2f um wide (least %.2f)" $name [expr {$x2 - $x1}] [dict get $channel_min $name]]
}

save_stage 1_floorplan
