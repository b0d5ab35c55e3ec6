# ============================================================================
# clock_build.tcl  Own clock tree builder of Zermatt-CLP
# ============================================================================
# Procedures that build the core clock's tree by hand (specification,
# Clocking). Every flop is reached through the same number of stages from
# the trunk, and a clock gate takes the place of a buffer stage, so that gated
# and ungated flops see the same count of cells:
#
#   level 0  a flop or latch clock pin
#   level 1  a leaf buffer, or a clock gate that drives its flops directly
#   level 2  a mid buffer, or a clock gate that drives leaf buffers
#   level 3  a top buffer, or a clock gate that drives mid buffers
#   level 4  the root buffer of the ungated flops, or a branch gate (the clip
#            engine's and the interpolator's) that drives top buffers
#
# An SRAM's own clock buffer counts as a level-2 item, so that the macro is
# clocked one stage ahead of the registers around it.
#
# Items of one level are grouped by recursive bisection of their locations
# into groups of nearly equal count, and each group gets a buffer at its
# centroid, so that sibling buffers carry similar loads and wires. The
# stock tree builder pads the short branches of a gated tree with chains of
# delay buffers instead; the first-pass record shows 12 such buffers on the
# latest path.

namespace eval ct {
  variable count 0
  variable created {}
  # Largest group at each level: sinks of a leaf, mid and top buffer
  variable group_size {0 24 12 8}
  variable master {0 BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  # Largest half-perimeter of a group at each level, in um
  variable extent_max {0 16 50 100}
  # A clock gate with up to this many sinks drives them directly
  variable direct_max 32
  # A clock gate whose sinks spread wider than this, in um, is cloned, one
  # clone to each compact group of them
  variable clone_extent 40
  variable log {}
  variable clones 0
}

proc ct::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ct::is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Input pins on a net, the clock sinks
proc ct::sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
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

proc ct::extent {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  flow_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halve each group, across its wider extent at the median, until none is
# wider than the limit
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

proc ct::place_at {inst x y} {
  set box [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $box / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}

# A buffer of the given master driving the given pins from a new net; its
# input is left for the caller to connect
proc ct::buffer {master_name prefix pins x y} {
  variable count
  variable created
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_fail "clock tree: no master $master_name"
  }
  incr count
  set inst [odb::dbInst_create $block $master "${prefix}_$count"]
  set net [odb::dbNet_create $block "${prefix}_net_$count"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  ct::place_at $inst $x $y
  lappend created $inst
  return $inst
}

# Group the items of one level under buffers of the next; returns the new
# buffers as items {x y pin}
proc ct::group {items level prefix} {
  variable group_size
  variable master
  variable extent_max
  set size [lindex $group_size $level]
  set k [expr {([llength $items] + $size - 1) / $size}]
  set result {}
  foreach group [ct::refine [ct::split $items $k] [lindex $extent_max $level]] {
    if {![llength $group]} continue
    lassign [ct::centroid $group] x y
    set inst [ct::buffer [lindex $master $level] ${prefix}_l$level [lmap item $group {lindex $item 2}] $x $y]
    lappend result [list $x $y [$inst findITerm A]]
  }
  return $result
}

# A clock gate sized for the sinks it drives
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
    $inst swapMaster [[ord::get_db] findMaster $name]
  }
}

# Flop count below a net, through clock gates
proc ct::flops_below {net} {
  set n 0
  foreach pin [ct::sinks $net] {
    set inst [$pin getInst]
    if {[ct::is_gate $inst]} {
      incr n [ct::flops_below [[$inst findITerm GCLK] getNet]]
    } else {
      incr n
    }
  }
  return $n
}

# The level that a clock gate takes for its sinks
proc ct::gate_level {net} {
  variable direct_max
  set n [ct::flops_below $net]
  if {$n <= $direct_max} { return 1 }
  if {$n <= 24 * 16} { return 2 }
  if {$n <= 24 * 12 * 16} { return 3 }
  return 4
}

# A clock gate whose sinks spread too wide gets clones on the same clock,
# enable and test enable, each driving one compact group of them
proc ct::clone_gate {gate} {
  variable clone_extent
  variable clones
  set gclk [[$gate findITerm GCLK] getNet]
  set items {}
  foreach pin [ct::sinks $gclk] {
    lappend items [concat [ct::center [$pin getInst]] [list $pin]]
  }
  if {[llength $items] <= 1 || [ct::extent $items] <= $clone_extent} {
    return
  }
  set block [ord::get_db_block]
  set groups [ct::refine [list $items] $clone_extent]
  set index 0
  foreach group $groups {
    lassign [ct::centroid $group] x y
    if {$index == 0} {
      ct::place_at $gate $x $y
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
      foreach term {CLK ENA SE} {
        [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block "[$gate getName]_clone_net_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach item $group {
        set pin [lindex $item 2]
        $pin disconnect
        $pin connect $net
      }
      ct::place_at $clone $x $y
      incr clones
    }
    incr index
  }
}

# Build the tree below a net so that its driver is at the given level. A
# clock gate among the sinks gets its own tree first and joins at its level.
proc ct::build {net level prefix} {
  variable log
  set by_level [dict create 0 {} 1 {} 2 {} 3 {}]
  set gates 0
  foreach pin [ct::sinks $net] {
    if {[ct::is_gate [$pin getInst]]} {
      ct::clone_gate [$pin getInst]
    }
  }
  foreach pin [ct::sinks $net] {
    set inst [$pin getInst]
    lassign [ct::center $inst] x y
    if {[ct::is_gate $inst]} {
      set gclk [[$inst findITerm GCLK] getNet]
      set gate_level [ct::gate_level $gclk]
      if {$gate_level >= $level} {
        flow_fail "clock tree: gate [$inst getName] needs level $gate_level under a level $level driver"
      }
      if {$gate_level == 1} {
        ct::size_gate $inst [llength [ct::sinks $gclk]]
      } else {
        # A gate that drives buffers gets the strongest size
        set children [ct::build $gclk $gate_level ${prefix}_g[incr gates]]
        ct::size_gate $inst 1000
        # The gate moves to the middle of what it drives
        lassign [ct::centroid $children] x y
        ct::place_at $inst $x $y
      }
      dict lappend by_level $gate_level [list $x $y $pin]
    } elseif {[string match sram_clkbuf_* [$inst getName]]} {
      # An SRAM's own clock buffer joins at the mid level, one stage ahead of
      # the flops around it: the macros need 50 ps of hold at their inputs
      dict lappend by_level 2 [list $x $y $pin]
    } else {
      dict lappend by_level 0 [list $x $y $pin]
    }
  }
  set items {}
  for {set l 0} {$l < $level - 1} {incr l} {
    set here [dict get $by_level $l]
    if {[llength $here]} {
      dict lappend by_level [expr {$l + 1}] {*}[ct::group $here [expr {$l + 1}] $prefix]
    }
  }
  set top [dict get $by_level [expr {$level - 1}]]
  foreach item $top {
    set pin [lindex $item 2]
    $pin disconnect
    $pin connect $net
  }
  lappend log [format "%-40s level %d: %s" [$net getName] $level \
    [join [lmap l {0 1 2 3} {format "%d at %d" [llength [dict get $by_level $l]] $l}] ", "]]
  return $top
}
