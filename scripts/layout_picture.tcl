# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Hide the supply grid, the fill and instance names
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false

# Show cell density in place of the wires of a placed layout
if {$::env(PICTURE_VIEW) eq "density"} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# Hide the layers asked for, such as the Metal5 that covers the macros
foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible false
}

# Draw the die at the scale asked for, in um a pixel
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
save_image -resolution $::env(PICTURE_SCALE) -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    $::env(PICTURE)
