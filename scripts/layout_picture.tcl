source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DIR)/final.def

# The routed layout, without the supply wires, which would hide the signal routing.
save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} \
    $::env(PICTURE)
