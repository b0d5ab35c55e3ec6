# ============================================================================
# cts_tree.tcl  Clock tree of Zermatt-CLP
# ============================================================================
# The clock structure of the specification (Clocking): the gates of the clip
# engine and the interpolator sit on the root, every other sink below the
# tree builder's clustered tree. The SRAM clock pins are taken off the net
# before the tree is built, so that the builder does not put them on a macro
# tree of their own; the next stage hangs them on the register tree. The
# tree's wires are
# estimated on M5, where the trunk runs (clock nets route on M4 to M7, and
# the root nets get the builder's double-spacing rule).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 3_place.odb

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

set macro_clock_pins {}
foreach macro [flow_macros] {
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      flow_fail "[$macro getName]/$name has no clock"
    }
    lappend macro_clock_pins "[$macro getName] $name [$net getName]"
    $iterm disconnect
  }
}
puts "flow: [llength $macro_clock_pins] macro clock pins taken off the tree"

# The next stage hangs them on the tree again
set pins_file [open $::env(RESULTS_DIR)/4_1_macro_clock_pins.txt w]
puts $pins_file [join $macro_clock_pins "\n"]
close $pins_file

# ============================================================================
# Tree
# ============================================================================

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# The tree's first buffer moves beside its clock pin, so that the port only
# drives a short wire and the buffer drives the trunk to the tree's middle
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {[$pin_box yMax] + [flow_dbu 2.0]}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement {1000 300}

estimate_parasitics -placement
report_clock_skew
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
