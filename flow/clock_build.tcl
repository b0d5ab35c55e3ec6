# ============================================================================
# clock_build.tcl  H-tree builder procedures of Zermatt-CLP
# ============================================================================

namespace eval ct {
  variable created {}
  variable count 0
  variable clones 0
  variable log {}

  # Taps per side of the core
  variable grid 8

  # Masters by stage
  variable feed_master BUFx24_ASAP7_75t_SL
  variable h_master    BUFx24_ASAP7_75t_SL
  variable tap_master  BUFx12f_ASAP7_75t_L
  variable gate_master ICGx8DC_ASAP7_75t_L
  variable sram_master BUFx16f_ASAP7_75t_L

  # Leaf buffers by largest flop count
  variable leaf_masters {
    8  BUFx6f_ASAP7_75t_L
    16 BUFx10_ASAP7_75t_L
    32 BUFx12f_ASAP7_75t_L
  }
  variable leaf_size 32
  # Largest half-perimeter of a leaf group, in um
  variable leaf_extent 20
  # Largest count of leaf items on one tap driver
  variable tap_fanout 16
  # Largest flop count and half-perimeter, in um, of one inferred gate or clone
  variable gate_size 24
  variable gate_extent 40
  variable gates_used {}
}

# ============================================================================
# Geometry
# ============================================================================

proc ct::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A macro pin is taken at the pin, any other at the middle of its cell
proc ct::pin_xy {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  ct::center [$iterm getInst]
}

proc ct::item {iterm} {
  concat [ct::pin_xy $iterm] [list $iterm]
}

proc ct::extent {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  flow_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc ct::centroid {items} {
  set sx 0
  set sy 0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  set n [llength $items]
  list [expr {$sx / $n}] [expr {$sy / $n}]
}

# Split items {x y pin} into k groups of nearly equal count, cutting across
# the wider extent each time
proc ct::split {items k} {
  if {$k <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set k1 [expr {$k / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $k1 / $k))}]
  concat [ct::split [lrange $sorted 0 [expr {$cut - 1}]] $k1] \
         [ct::split [lrange $sorted $cut end] [expr {$k - $k1}]]
}

# Halve each group until none is wider than the limit
proc ct::refine {groups limit} {
  set result {}
  foreach group $groups {
    if {[llength $group] <= 1 || [ct::extent $group] <= $limit} {
      lappend result $group
    } else {
      lappend result {*}[ct::refine [ct::split $group 2] $limit]
    }
  }
  return $result
}

# Groups of at most size items and limit um across
proc ct::cluster {items size limit} {
  if {![llength $items]} {
    return {}
  }
  set k [expr {([llength $items] + $size - 1) / $size}]
  ct::refine [ct::split $items $k] $limit
}

# Tap region {i j} of a point
proc ct::region {x y} {
  variable grid
  set core [[ord::get_db_block] getCoreArea]
  set i [expr {int(floor(double($x - [$core xMin]) * $grid / [$core dx]))}]
  set j [expr {int(floor(double($y - [$core yMin]) * $grid / [$core dy]))}]
  list [expr {min($grid - 1, max(0, $i))}] [expr {min($grid - 1, max(0, $j))}]
}

# Point of the H-tree at grid position (u, v), in units of a tap region;
# tap (i, j) sits at (i + 0.5, j + 0.5)
proc ct::grid_xy {u v} {
  variable grid
  set core [[ord::get_db_block] getCoreArea]
  list [expr {[$core xMin] + round($u * [$core dx] / double($grid))}] \
       [expr {[$core yMin] + round($v * [$core dy] / double($grid))}]
}

# The nearest point a micron outside every macro, for a point that falls on one
proc ct::legal_xy {x y} {
  variable macro_boxes
  if {![info exists macro_boxes]} {
    set macro_boxes [lmap macro [flow_macros] {$macro getBBox}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set margin [flow_dbu 1.0]
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside ""
    foreach box $macro_boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    set best ""
    foreach candidate [list \
        [list [expr {[$inside xMin] - $margin}] $y] [list [expr {[$inside xMax] + $margin}] $y] \
        [list $x [expr {[$inside yMin] - $margin}]] [list $x [expr {[$inside yMax] + $margin}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    lassign $best -> x y
  }
  list $x $y
}

# ============================================================================
# Cells and nets
# ============================================================================

proc ct::is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc ct::sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc ct::place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc ct::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    flow_fail "clock tree: no master $name"
  }
  return $master
}

# A new clock net driven by the output of inst, taking over the given pins
proc ct::drive {inst output net_name pins} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $net
}

# A buffer or inverter at (x, y) driving the given pins; returns its input pin
proc ct::cell {master_name name x y pins} {
  variable created
  set inst [odb::dbInst_create [ord::get_db_block] [ct::master $master_name] $name]
  ct::place_at $inst {*}[ct::legal_xy $x $y]
  ct::drive $inst Y ${name}_net $pins
  lappend created $inst
  $inst findITerm A
}

# A clone of a clock gate on the same clock, enable and test enable
proc ct::clone {gate name} {
  variable clones
  set clone [odb::dbInst_create [ord::get_db_block] [$gate getMaster] $name]
  foreach term {CLK ENA SE} {
    set net [[$gate findITerm $term] getNet]
    if {$net eq "NULL"} {
      flow_fail "clock tree: [$gate getName]/$term is unconnected"
    }
    [$clone findITerm $term] connect $net
  }
  incr clones
  return $clone
}

# An inferred gate sized for the flops it drives
proc ct::size_gate {inst sinks} {
  if {$sinks <= 6} {
    set name ICGx1_ASAP7_75t_L
  } elseif {$sinks <= 12} {
    set name ICGx2_ASAP7_75t_L
  } elseif {$sinks <= 20} {
    set name ICGx3_ASAP7_75t_L
  } else {
    set name ICGx5_ASAP7_75t_L
  }
  if {[[$inst getMaster] getName] ne $name} {
    $inst swapMaster [ct::master $name]
  }
}

proc ct::leaf_master {count} {
  variable leaf_masters
  foreach {limit name} $leaf_masters {
    if {$count <= $limit} {
      return $name
    }
  }
  lindex $leaf_masters end
}

# ============================================================================
# Leaf level
# ============================================================================

# An inferred gate gets one clone for each compact group of its flops, and
# each joins the tap region it stands in; returns the clock pins of the gate
# and its clones as items
proc ct::split_gate {gate} {
  variable gate_size
  variable gate_extent
  set gclk [[$gate findITerm GCLK] getNet]
  set members {}
  foreach pin [ct::sinks $gclk] {
    if {[ct::is_gate [$pin getInst]]} {
      flow_fail "clock tree: inferred gate [$gate getName] drives another gate, [[$pin getInst] getName]"
    }
    lappend members [ct::item $pin]
  }
  set items {}
  set index 0
  foreach group [ct::cluster $members $gate_size $gate_extent] {
    lassign [ct::centroid $group] x y
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [ct::clone $gate "[$gate getName]_clone_$index"]
      ct::drive $inst GCLK "[$gate getName]_clone_net_$index" [lmap item $group {lindex $item 2}]
    }
    ct::size_gate $inst [llength $group]
    ct::place_at $inst {*}[ct::legal_xy $x $y]
    lappend items [list $x $y [$inst findITerm CLK]]
    incr index
  }
  return $items
}

# The leaf items of one clock domain, by tap region: leaf buffers of flop
# groups, one buffer for each SRAM's clock pins, and inferred gates
proc ct::leaves {sinks} {
  variable leaf_size
  variable leaf_extent
  variable sram_master
  variable count
  set flops {}
  set srams {}
  set items {}
  foreach pin $sinks {
    set inst [$pin getInst]
    if {[ct::is_gate $inst]} {
      foreach item [ct::split_gate $inst] {
        dict lappend items [ct::region {*}[lrange $item 0 1]] $item
      }
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend srams $inst $pin
    } else {
      set item [ct::item $pin]
      dict lappend flops [ct::region {*}[lrange $item 0 1]] $item
    }
  }

  dict for {macro pins} $srams {
    lassign [ct::pin_xy [lindex $pins 0]] x y
    set input [ct::cell $sram_master clkt_sram_[incr count] $x $y $pins]
    dict lappend items [ct::region $x $y] [list $x $y $input]
  }

  dict for {region members} $flops {
    foreach group [ct::cluster $members $leaf_size $leaf_extent] {
      lassign [ct::centroid $group] x y
      set input [ct::cell [ct::leaf_master [llength $group]] clkt_leaf_[incr count] $x $y \
        [lmap item $group {lindex $item 2}]]
      dict lappend items $region [list $x $y $input]
    }
  }
  return $items
}

# ============================================================================
# Tap level
# ============================================================================

# Tap drivers of one domain in one region, each with at most tap_fanout
# items; gate is the domain's coarse gate, or empty for the ungated flops.
# Returns the drivers' clock input pins.
proc ct::tap {region items gate} {
  variable tap_fanout
  variable tap_master
  variable gate_master
  variable gates_used
  lassign $region i j
  lassign [ct::grid_xy [expr {$i + 0.5}] [expr {$j + 0.5}]] x y
  set inputs {}
  set index 0
  foreach group [ct::split $items [expr {([llength $items] + $tap_fanout - 1) / $tap_fanout}]] {
    set pins [lmap item $group {lindex $item 2}]
    if {$gate eq ""} {
      lappend inputs [ct::cell $tap_master clkt_tap_${i}_${j}_$index $x $y $pins]
      incr index
      continue
    }
    # The gate itself serves its first tap and keeps its output net there
    if {![dict exists $gates_used $gate]} {
      dict set gates_used $gate 1
      set inst $gate
      set net [[$gate findITerm GCLK] getNet]
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
    } else {
      set inst [ct::clone $gate "[$gate getName]_tap_${i}_${j}_$index"]
      ct::drive $inst GCLK "[$gate getName]_tap_${i}_${j}_${index}_net" $pins
    }
    $inst swapMaster [ct::master $gate_master]
    ct::place_at $inst {*}[ct::legal_xy $x $y]
    lappend inputs [$inst findITerm CLK]
    incr index
  }
  return $inputs
}

# ============================================================================
# H-tree
# ============================================================================

# One node of the H-tree at grid point (u, v) driving the given pins; returns
# its input pin
proc ct::node {name u v pins} {
  variable h_master
  lassign [ct::grid_xy $u $v] x y
  ct::cell $h_master $name $x $y $pins
}

# ============================================================================
# Checks
# ============================================================================

# Clock gates reached from a net through buffers and inverters
proc ct::tree_gates {net} {
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach pin [ct::sinks $net] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[ct::is_gate $inst]} {
        lappend gates $inst
      } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $gates
}

# Every flop and SRAM clock pin below the net must sit below the same count
# of cells, and the inverters on each path must pair up
proc ct::check_depth {root} {
  set depths {}
  set queue [list [list $root 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth inversions
    foreach pin [ct::sinks $net] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        set flip [string match INV* $master]
        lappend queue [list $output [expr {$depth + 1}] [expr {$inversions + $flip}]]
      } elseif {[ct::is_gate $inst]} {
        if {[[$pin getMTerm] getName] ne "CLK"} continue
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] $inversions]
      } else {
        dict lappend depths [list $depth [expr {$inversions % 2}]] "[$inst getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  set summary [lmap key [dict keys $depths] {
    format "%d pins at depth %d%s" [llength [dict get $depths $key]] [lindex $key 0] \
      [expr {[lindex $key 1] ? ", inverted" : ""}]
  }]
  puts "flow: clock sinks of [$root getName]: [join $summary {; }]"
  if {[dict size $depths] != 1 || [lindex [dict keys $depths] 0 1]} {
    foreach key [dict keys $depths] {
      puts "  depth $key: [lrange [dict get $depths $key] 0 4]"
    }
    flow_fail "clock tree: the sinks of [$root getName] are not all at one depth and polarity"
  }
}

# ============================================================================
# Balancing
# ============================================================================

# Interchangeable masters of each stage, strongest first
namespace eval ct {
  variable families {
    h        {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
    tap      {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L}
    gate     {ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    leaf     {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L
              BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L}
    inferred {ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L}
  }
  # Slew limits at SS in ps, at the flop and SRAM clock pins and inside the tree
  variable sink_slew 55
  variable tree_slew 90
}

# Cells of the tree below a net by depth
proc ct::stages {root} {
  set stages {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach pin [ct::sinks $net] {
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[ct::is_gate $inst] && [[$pin getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      dict lappend stages $depth $inst
      lappend queue [list $output [expr {$depth + 1}]]
    }
  }
  return $stages
}

proc ct::output {inst} {
  if {[ct::is_gate $inst]} {
    return [$inst findITerm GCLK]
  }
  $inst findITerm Y
}

# Latest clock arrival and worst slew at the pins an instance drives
proc ct::arrival {inst} {
  set latest 0.0
  set slew 0.0
  foreach pin [ct::sinks [[ct::output $inst] getNet]] {
    set sta_pin [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $sta_pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $sta_pin slew_max_rise])}]
  }
  list $latest $slew
}

# A trial master, with the wires of both nets estimated again: a swap drops
# the estimate of the nets on the cell, which would time them as bare pins
proc ct::try_master {inst name} {
  $inst swapMaster [ct::master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

# Each cell of one stage is timed with every master of its family. The
# stage's target is the latest of the cells' earliest arrivals within the
# slew limit, and each cell keeps the master that comes nearest it. The
# entries are {instance family slew_limit}; returns the spread before and
# after.
proc ct::balance {entries} {
  variable families
  set before {}
  set trials {}
  foreach entry $entries {
    lassign $entry inst family_name slew_limit
    set original [[$inst getMaster] getName]
    lappend before [lindex [ct::arrival $inst] 0]
    set options {}
    set least {}
    foreach name [dict get $families $family_name] {
      ct::try_master $inst $name
      lassign [ct::arrival $inst] arrival slew
      if {$slew <= $slew_limit} {
        lappend options [list $name $arrival]
      }
      if {![llength $least] || $slew < [lindex $least 2]} {
        set least [list $name $arrival $slew]
      }
    }
    # Where no master meets the limit, the one with the least slew stays
    if {![llength $options]} {
      lappend options [lrange $least 0 1]
    }
    ct::try_master $inst $original
    lappend trials $options
  }
  set target 0.0
  foreach options $trials {
    set target [expr {max($target, [tcl::mathfunc::min {*}[lmap option $options {lindex $option 1}]])}]
  }
  set after {}
  foreach entry $entries options $trials {
    set best [lindex [lsort -real -index 1 [lmap option $options {
      list [lindex $option 0] [expr {abs([lindex $option 1] - $target)}] [lindex $option 1]
    }]] 0]
    ct::try_master [lindex $entry 0] [lindex $best 0]
    lappend after [lindex $best 2]
  }
  format "%d cells, %.1f..%.1f ps before, %.1f..%.1f ps expected" [llength $entries] \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]
}
