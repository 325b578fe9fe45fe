# ==============================================================================
# picture.tcl
# Image of a placed level from its DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }

# The viewer has no window offscreen, so the area is given from the die
set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {double($value) / $dbu}
}]

# The supply grid would hide the cells
foreach control {Nets/Power Nets/Ground} {
    catch {gui::set_display_controls $control visible false}
}

save_image -area $area -width $width $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    puts stderr "picture.tcl: no image written to $::env(PICTURE_PNG)"
    exit 1
}
exit
