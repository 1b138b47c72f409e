# Layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Average the cell density over 40 um squares
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40

# Draw the SRAMs, the pins and the density of the placed cells, without the grid or wires
save_image -width 640 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(PICTURE_PNG)
