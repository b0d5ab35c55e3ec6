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

# The routed layout shows every layer and the signal and clock wires, without
# the supply nets
if {$::env(ZCLP_IMAGE_VIEW) eq "routing"} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
}

# The congestion map is the global router's: the database's global route is
# run again with the flow's layer settings (flow/fastroute.tcl), and its
# usage drawn as a heat map over the cells
if {$::env(ZCLP_IMAGE_VIEW) eq "congestion"} {
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "flow_images: $name is not set"
      exit 1
    }
  }
  source $::env(ZCLP_ROOT)/flow/fastroute.tcl
  global_route -congestion_iterations 30
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  catch {gui::set_heatmap Routing ShowLegend 1}
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set area  [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$dbu * $scale}}]
save_image -area $area -resolution $::env(ZCLP_IMAGE_RESOLUTION) $::env(ZCLP_IMAGE_PNG)
exit
