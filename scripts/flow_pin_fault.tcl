# ============================================================================
# flow_pin_fault.tcl  Floorplan copy with one pin on the wrong edge
# ============================================================================

read_db $::env(ZCLP_FAULT_IN)

# rd_data[0] belongs on the east edge; it moves to the middle of the west edge
set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set y     [expr {([$die yMin] + [$die yMax]) / 2 * $scale}]
place_pin -pin_name {rd_data[0]} -layer M4 -location [list 0 $y] -pin_size {0.24 0.032} \
  -force_to_die_boundary

write_db $::env(ZCLP_FAULT_OUT)
