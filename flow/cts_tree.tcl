# ============================================================================
# cts_tree.tcl  Clock tree of Zermatt-CLP
# ============================================================================
# The clock structure of the specification (Clocking). The core clock's tree
# is built by hand (clock_build.tcl): one trunk from a buffer at the clock
# pin to a spine buffer, which drives the gates of the clip engine and the
# interpolator and the root buffer of the ungated flops, each with a tree of
# three buffer stages below it. Each SRAM clock pin gets a buffer of its own
# that joins that tree as a leaf. The trunk nets get double width and spacing
# on M4 to M7, and the clock wires are estimated on M5. The configuration
# clock gets the tree builder's tree.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 3_place.odb

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# SRAM clock buffers
# ============================================================================

# Each SRAM gets a clock buffer of its own beside its clock pin (design review
# finding R9). The builder below feeds it from the same top net as the mid
# buffers of the registers around it, one stage ahead of those registers,
# since the macros' inputs need 50 ps of hold. With these buffers as leaves,
# hold repair stopped at its buffer count with 1,683 misses, 1,415 of them
# SRAM inputs; fed one stage earlier, it closed hold with 12,755 buffers
# (full-pass record).
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_clock_pins {}
set count 0
foreach macro [flow_macros] {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    if {[$iterm getNet] eq "NULL"} {
      flow_fail "[$macro getName]/[[$iterm getMTerm] getName] has no clock"
    }
    lappend pins $iterm
  }
  if {![llength $pins]} {
    flow_fail "[$macro getName] has no clock pin"
  }
  set parent [[lindex $pins 0] getNet]
  set box [$macro getBBox]
  set px [expr {[$box xMin] - [flow_dbu 2.0]}]
  if {[$macro getOrient] in {MY R180}} {
    set px [expr {[$box xMax] + [flow_dbu 2.0]}]
  }
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_$count]
  set net [odb::dbNet_create $block sram_clknet_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    if {[[$iterm getNet] getName] ne [$parent getName]} {
      flow_fail "[$macro getName] has clock pins on two nets"
    }
    $iterm disconnect
    $iterm connect $net
    lappend macro_clock_pins "[$macro getName] [[$iterm getMTerm] getName] [$buffer getName] [$parent getName]"
  }
  [$buffer findITerm A] connect $parent
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  incr count
}
puts "flow: $count SRAM clock buffers for [llength $macro_clock_pins] clock pins"

set pins_file [open $::env(RESULTS_DIR)/4_1_macro_clock_pins.txt w]
puts $pins_file "# SRAM clock pins: macro, pin, its own clock buffer, the net that fed it before the tree"
puts $pins_file [join $macro_clock_pins "\n"]
close $pins_file

# ============================================================================
# Core clock: own tree
# ============================================================================

source $::env(ZCLP_ROOT)/flow/clock_build.tcl

set core_port [$block findBTerm clk]
set core_net  [$core_port getNet]
set branch_gates {}
foreach name {u_clip_cg.u_icg u_interp_cg.u_icg} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    flow_fail "clock tree: branch gate $name is missing"
  }
  if {[[[$gate findITerm CLK] getNet] getName] ne [$core_net getName]} {
    flow_fail "clock tree: branch gate $name is not on the clk port net"
  }
  lappend branch_gates $gate
}

# The ungated flops and the inferred clock gates go below a root buffer of
# their own, the branch gates below the spine beside it. Both the root buffer
# and each branch gate drive a BUFx24 beside them, which drives the level-3
# buffers across the die; below the root, one upper buffer in each quarter
# of the die takes that wire in two steps, and a branch gate's drive buffer
# takes the same place in its branch's count of stages.
proc clock_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  ct::place_at $inst $x $y
  lappend ::ct::created $inst
  return $inst
}
proc clock_net {name driver pins} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $net
}
set trunk_nets {}

set root_net [odb::dbNet_create $block clk_root_net]
$root_net setSigType CLOCK
foreach pin [ct::sinks $core_net] {
  if {[$pin getInst] in $branch_gates} continue
  $pin disconnect
  $pin connect $root_net
}
set root_items [ct::build $root_net 4 clkt_r]
# The level-3 items move from the root net to four upper buffers
set uppers {}
set upper_index 0
foreach group [ct::split $root_items 4] {
  lassign [ct::centroid $group] x y
  set upper [clock_cell BUFx24_ASAP7_75t_L clkt_upper_[incr upper_index] $x $y]
  lappend trunk_nets [clock_net clkt_upper_net_$upper_index $upper [lmap item $group {lindex $item 2}]]
  lappend uppers [list $x $y [$upper findITerm A]]
}
lassign [ct::centroid $uppers] x y
set root_buffer [clock_cell BUFx16f_ASAP7_75t_L clkt_root $x $y]
odb::dbNet_destroy $root_net
lappend trunk_nets [clock_net clk_root_net $root_buffer [lmap item $uppers {lindex $item 2}]]

set spine_items [list [concat [ct::center $root_buffer] [list [$root_buffer findITerm A]]]]
set prefix c
foreach gate $branch_gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set items [ct::build $gclk 4 clkt_$prefix]
  lassign [ct::centroid $items] x y
  set drive [clock_cell BUFx24_ASAP7_75t_L clkt_${prefix}_drive $x $y]
  lappend trunk_nets [clock_net clkt_${prefix}_drive_net $drive [lmap item $items {lindex $item 2}]]
  [$drive findITerm A] connect $gclk
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  ct::place_at $gate $x $y
  lappend spine_items [list $x $y [$gate findITerm CLK]]
  lappend trunk_nets $gclk
  set prefix i
}

# Trunk: a buffer beside the clock pin and a repeater half-way drive a spine
# buffer in the middle of the root buffer and the two branch gates
lassign [ct::centroid $spine_items] sx sy
set spine_buffer [clock_cell BUFx16f_ASAP7_75t_L clkt_spine $sx $sy]
lappend trunk_nets [clock_net clk_spine_net $spine_buffer [lmap item $spine_items {lindex $item 2}]]

set pin_box [lindex [[lindex [$core_port getBPins] 0] getBoxes] 0]
set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set py [expr {[$pin_box yMax] + [flow_dbu 2.0]}]
set repeater [clock_cell BUFx16f_ASAP7_75t_L clkt_repeater [expr {($px + $sx) / 2}] [expr {($py + $sy) / 2}]]
lappend trunk_nets [clock_net clk_repeater_net $repeater [list [$spine_buffer findITerm A]]]
set pin_buffer [clock_cell BUFx16f_ASAP7_75t_L clkt_pin $px $py]
lappend trunk_nets [clock_net clk_pin_net $pin_buffer [list [$repeater findITerm A]]]
[$pin_buffer findITerm A] connect $core_net
lappend trunk_nets $core_net

puts "flow: own clk tree, [llength $ct::created] buffers below the trunk, $ct::clones clock gate clones"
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
# A clock gate that drives its flops directly, such as those of the
# configuration clock's tree, is sized for its count of flops
set sized 0
foreach inst [$block getInsts] {
  if {![ct::is_gate $inst]} continue
  set sinks [ct::sinks [[$inst findITerm GCLK] getNet]]
  if {[llength [lsearch -all -inline -glob [lmap pin $sinks {[[$pin getInst] getMaster] getName}] BUF*]]} continue
  set before [[$inst getMaster] getName]
  ct::size_gate $inst [llength $sinks]
  if {[[$inst getMaster] getName] ne $before} {
    incr sized
  }
}
puts "flow: $sized clock gates resized for the flops they drive"
detailed_placement -max_displacement {1000 300}

estimate_parasitics -placement
report_clock_skew
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
