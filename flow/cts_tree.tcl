# ============================================================================
# cts_tree.tcl  Clock trees of Zermatt-CLP
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 3_place.odb

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Core clock: H-tree
# ============================================================================

source $::env(ZCLP_ROOT)/flow/clock_build.tcl

set core_port [$block findBTerm clk]
set core_net  [$core_port getNet]

# Coarse gates are the unit gates of zclp_clock_gate on the port net. The
# inferred gates share that net, so they are told apart by name and stay
# leaf items.
set coarse_gates {}
foreach inst [$block getInsts] {
  if {![ct::is_gate $inst] || ![string match *_cg.u_icg [$inst getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne $core_net} {
    flow_fail "clock tree: unit gate [$inst getName] is not on the clk port net"
  }
  lappend coarse_gates $inst
}
puts "flow: coarse gates [join [lmap gate $coarse_gates {$gate getName}] {, }]"

# Leaf items and tap drivers, domain by domain
set ungated {}
foreach pin [ct::sinks $core_net] {
  if {[$pin getInst] ni $coarse_gates} {
    lappend ungated $pin
  }
}
set taps {}
foreach gate [list "" {*}$coarse_gates] {
  if {$gate eq ""} {
    set sinks $ungated
  } else {
    set sinks [ct::sinks [[$gate findITerm GCLK] getNet]]
  }
  set drivers 0
  dict for {region items} [ct::leaves $sinks] {
    set inputs [ct::tap $region $items $gate]
    dict lappend taps $region {*}$inputs
    incr drivers [llength $inputs]
  }
  lappend ct::log [format "%-24s %5d sinks, %3d tap drivers" \
    [expr {$gate eq "" ? "ungated" : [$gate getName]}] [llength $sinks] $drivers]
}

# Three H levels from the middle of the core to the 8 x 8 taps, with the
# first split in two steps. A branch with no sinks below it is left out.
# The third level has a buffer for each tap at the level's point, since one
# buffer over four taps of gate clones spread the level by 50 ps.
set level2 {}
dict for {region inputs} $taps {
  lassign $region i j
  set p [expr {$i / 2}]
  set q [expr {$j / 2}]
  dict lappend level2 [list [expr {$p / 2}] [expr {$q / 2}]] \
    [ct::node clkt_h3_${p}_${q}_${i}_$j [expr {2 * $p + 1}] [expr {2 * $q + 1}] $inputs]
}
set level1 {}
dict for {node pins} $level2 {
  lassign $node p q
  dict lappend level1 $p [ct::node clkt_h2_${p}_$q [expr {4 * $p + 2}] [expr {4 * $q + 2}] $pins]
}
set halves {}
dict for {p pins} $level1 {
  lappend halves [ct::node clkt_h1_$p [expr {4 * $p + 2}] 4 $pins]
}
set root [ct::node clkt_h0 4 4 $halves]

# Feed from a buffer beside the clock pin
set pin_box [lindex [[lindex [$core_port getBPins] 0] getBoxes] 0]
set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set py [expr {[$pin_box yMax] + [flow_dbu 2.0]}]
[ct::cell $ct::feed_master clkt_feed $px $py [list $root]] connect $core_net

set left [llength [ct::sinks $core_net]]
if {$left != 1} {
  flow_fail "clock tree: $left pins on the clk port net, not the feed buffer alone"
}
ct::check_depth $core_net
set trunk_nets [list $core_net]
foreach inst $ct::created {
  if {[regexp {^clkt_(feed|h[0-3])} [$inst getName]]} {
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}
puts "flow: clk H-tree, [llength $ct::created] buffers and inverters, [dict size $taps] taps, $ct::clones gate clones"
puts [join $ct::log "\n"]

# The trunk gets double spacing on the upper signal layers, at the layers'
# own width. ASAP7's width tables allow 0.024 and 0.12 um on M4 and M5, not
# twice the minimum: a double-width trunk (commit b5ab19f) left 75 Rect Only
# and 4 spacing violations on M4 and M5, all on the trunk's nets, that seven
# iterations of detailed routing did not clear.
set tech [[ord::get_db] getTech]
set widths {}
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set factor [expr {$name in {M4 M5 M6 M7} ? 2 : 1}]
  lappend widths $name [flow_um [$layer getWidth]]
  lappend spacings $name [expr {$factor * [flow_um [$layer getSpacing]]}]
}
create_ndr -name ZCLP_TRUNK -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr ZCLP_TRUNK -net [$net getName]
}
puts "flow: trunk rule on [llength $trunk_nets] nets: [join [lmap net $trunk_nets {$net getName}] {, }]"

# ============================================================================
# Configuration clock: the tree builder
# ============================================================================

# Its clock gates drive their flops directly and are split and sized for
# them before the builder balances the tree, as the core's inferred gates
# are: each gets a clone for each compact group of at most ct::gate_size
# flops. Sized after the builder, two gates of 33 and 39 flops left their
# branch 100 ps behind the five delay buffers that it had added against the
# gates' synthesized size (ICGx1); sized before it but whole, as ICGx5, they
# left 89.7 ps of clock slew at 28 of their flops at TT (sign-off of the
# gated routed pass, limit 60 ps).
set split 0
set before_clones $ct::clones
foreach inst [ct::tree_gates [[$block findBTerm cfg_clk] getNet]] {
  ct::split_gate $inst
  incr split
}
puts "flow: $split cfg_clk clock gates split and sized, [expr {$ct::clones - $before_clones}] clones"

set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -clk_nets [[[$block findBTerm cfg_clk] getNet] getName] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels

# Its first buffer moves beside the clock pin
foreach port {cfg_clk} {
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

# ============================================================================
# Core clock: balancing
# ============================================================================

# Top down, each stage of the core tree is sized to its latest arrival on
# the placed cells, and the resized cells are legalized again
estimate_parasitics -placement
set stages [ct::stages $core_net]
foreach depth [lsort -integer [dict keys $stages]] {
  set entries {}
  foreach inst [dict get $stages $depth] {
    set name [$inst getName]
    if {[ct::is_gate $inst]} {
      set family [expr {[string match *_cg.u_icg* $name] ? "gate" : "inferred"}]
    } elseif {[regexp {^clkt_h[0-3]} $name]} {
      set family h
    } elseif {[string match clkt_tap_* $name]} {
      set family tap
    } elseif {[regexp {^clkt_(leaf|sram)_} $name]} {
      set family leaf
    } else {
      continue
    }
    set limit [expr {$family in {leaf inferred} ? $ct::sink_slew : $ct::tree_slew}]
    lappend entries [list $inst $family $limit]
  }
  if {[llength $entries] > 1} {
    puts "flow: balancing depth $depth: [ct::balance $entries]"
  }
}
detailed_placement -max_displacement {1000 300}

estimate_parasitics -placement
report_clock_skew
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
