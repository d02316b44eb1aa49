source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DIR)/place.def

# Supply wires would hide the cells, so only cells, macros and pins are drawn.
save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} \
    -display_option {{Heat Maps/Placement Density} true} \
    doc/layout.png
