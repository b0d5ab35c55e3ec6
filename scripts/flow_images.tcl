# ============================================================================
# flow_images.tcl  Floorplan and placement pictures of Zermatt-CLP
# ============================================================================
# Run as: xvfb-run -a openroad -no_init -gui scripts/flow_images.tcl

read_db $::env(ZCLP_IMAGE_ODB)

# Macros, cells and pins over the M1 rails, which show the rows and so the
# cut channels and halos
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The placement shows the cells themselves instead of the rails
if {$::env(ZCLP_IMAGE_VIEW) eq "placement"} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set area  [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$dbu * $scale}}]
save_image -area $area -resolution $::env(ZCLP_IMAGE_RESOLUTION) $::env(ZCLP_IMAGE_PNG)
exit
