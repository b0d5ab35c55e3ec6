# ============================================================================
# check_floorplan.tcl  Floorplan rules of Zermatt-CLP on a database
# ============================================================================

source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
read_db $::env(ZCLP_CHECK_ODB)

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc box_um {box} {
  lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {flow_um $dbu}
}

lassign [box_um $core] cx0 cy0 cx1 cy1
set core_width  [expr {$cx1 - $cx0}]
set core_height [expr {$cy1 - $cy0}]

# ============================================================================
# Utilization and shape
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect      [expr {$core_height / $core_width}]

if {$utilization < 50.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%% is outside 50 to 60%%" $utilization]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area [expr {$core_width * $core_height}]]
}
if {$aspect < 1.0 || $aspect > 1.25} {
  fail [format "aspect ratio %.3f is outside 1.0 to 1.25" $aspect]
} else {
  pass [format "aspect ratio %.3f (core %.2f x %.2f um)" $aspect $core_width $core_height]
}

# ============================================================================
# Macro plan
# ============================================================================

# Row and third of each macro: rows are north, south or band; thirds are
# west, middle or east. Ring position macros may stand in the band instead.
set ring_attr [flow_macros u_ring_store.* fakeram_256x128]
set ring_pos  [flow_macros u_ring_store.* fakeram7_256x34]
set clip_pos  [flow_macros u_clip_store.*pos* fakeram7_64x256]
set clip_attr {}
foreach macro [flow_macros u_clip_store.* fakeram7_64x256] {
  if {$macro ni $clip_pos} {
    lappend clip_attr $macro
  }
}
set poly [flow_macros u_clip_engine.* fakeregfile_64x64]

set plan {}
foreach {group rows thirds} {
  ring_attr {north north north north south south south south} {west west west west west west west west}
  ring_pos  {north north south south}                         {middle middle middle middle}
  clip_attr {north north south south}                         {east east east east}
  clip_pos  {band}                                            {any}
  poly      {band band band}                                  {any}
} {
  set macros [set $group]
  if {[llength $macros] != [llength $rows]} {
    fail "$group has [llength $macros] macros, the plan has [llength $rows]"
    continue
  }
  foreach macro $macros row $rows third $thirds {
    dict set plan $macro [list $group $row $third]
  }
}

proc row_of {macro} {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set tolerance 0.5
  if {abs($y1 - $::cy1) <= $tolerance} {
    return north
  }
  if {abs($y0 - $::cy0) <= $tolerance} {
    return south
  }
  return band
}

proc third_of {macro} {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set position [expr {(($x0 + $x1) / 2 - $::cx0) / $::core_width}]
  set thirds {}
  if {$position < 0.40} { lappend thirds west }
  if {$position > 0.30 && $position < 0.70} { lappend thirds middle }
  if {$position > 0.55} { lappend thirds east }
  return $thirds
}

# The edge that a macro's signal pins face, after its orientation
proc pin_side {macro} {
  set master [$macro getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set west [expr {$sum / $count < [$master getWidth] / 2.0}]
  if {[$macro getOrient] in {MY R180}} {
    set west [expr {!$west}]
  }
  return [expr {$west ? "west" : "east"}]
}

dict for {macro entry} $plan {
  lassign $entry group row third
  set name [$macro getName]
  set actual_row [row_of $macro]
  set row_ok [expr {$actual_row eq $row || ($group eq "ring_pos" && $actual_row eq "band")}]
  set third_ok [expr {$third eq "any" || $actual_row eq "band" || $third in [third_of $macro]}]
  if {!$row_ok || !$third_ok} {
    fail "$name ($group) lies in $actual_row [third_of $macro], planned $row $third"
  }
}

# Each pair faces its channel, which is at least as wide as planned
set channel(fakeram_256x128)   12.0
set channel(fakeram7_64x256)   30.0
set channel(fakeram7_256x34)    8.0

foreach group {ring_attr ring_pos clip_attr} {
  foreach {first second} [set $group] {
    if {[row_of $first] eq "band" && $group eq "ring_pos"} {
      set pair [list $first $second]
    } else {
      set pair [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
      }}} [list $first $second]]
    }
    lassign $pair left right
    set gap [flow_um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    set width $channel([[$left getMaster] getName])
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
      fail "[$left getName] and [$right getName] do not face their channel"
    } elseif {$gap < $width - 0.01} {
      fail [format "channel of %s is %.2f um, under %.1f" [$left getName] $gap $width]
    }
  }
}

# The polygon buffers and the clip position macro face each other
if {[llength $clip_pos] == 1} {
  set clip_x [[[lindex $clip_pos 0] getBBox] xMin]
  foreach macro $poly {
    set toward [expr {[[$macro getBBox] xMax] <= $clip_x ? "east" : "west"}]
    if {[pin_side $macro] ne $toward} {
      fail "[$macro getName] does not face the clip position macro"
    }
  }
  set toward [expr {[[[lindex $poly 0] getBBox] xMax] <= $clip_x ? "west" : "east"}]
  if {[pin_side [lindex $clip_pos 0]] ne $toward} {
    fail "[[lindex $clip_pos 0] getName] does not face the polygon buffers"
  }
}

# The east macros stop short of the east edge
foreach macro $clip_attr {
  set strip [expr {$cx1 - [flow_um [[$macro getBBox] xMax]]}]
  if {$strip < 10.0} {
    fail [format "%s leaves %.1f um to the east edge, under 10" [$macro getName] $strip]
  }
}
pass "macro plan checked for [dict size $plan] macros"

# ============================================================================
# Pins
# ============================================================================

set edges {
  west  {vtx_* prim_*}
  east  {tri_* rd_*}
  south {reg_* scan_* clk cfg_clk rst_n cfg_rst_n}
}

lassign [box_um $die] dx0 dy0 dx1 dy1
set wrong 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set planned ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  lassign [box_um [$term getBBox]] x0 y0 x1 y1
  set actual none
  if {abs($x0 - $dx0) < 0.01} { set actual west }
  if {abs($x1 - $dx1) < 0.01} { set actual east }
  if {abs($y0 - $dy0) < 0.01} { set actual south }
  if {abs($y1 - $dy1) < 0.01} { set actual north }
  if {$planned eq "" || $actual ne $planned} {
    fail "pin $name is on the $actual edge, planned [expr {$planned eq {} ? {none} : $planned}]"
    incr wrong
  }
  if {$name eq "clk" && abs(($x0 + $x1) / 2 - ($cx0 + $cx1) / 2) > 5.0} {
    fail "clk is not at the middle of the south edge"
  }
}
if {!$wrong} {
  pass "[llength [$block getBTerms]] pins on their edges"
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo   [flow_dbu 2.0]
set slack  [flow_dbu 0.01]
set keepouts {}
foreach macro [flow_macros] {
  set box [$macro getBBox]
  lappend keepouts [list "halo of [$macro getName]" \
    [expr {[$box xMin] - $halo + $slack}] [expr {[$box yMin] - $halo + $slack}] \
    [expr {[$box xMax] + $halo - $slack}] [expr {[$box yMax] + $halo - $slack}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list "channel blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout what x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 10} {
        fail "[$inst getName] lies in the $what"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells in keep-outs"
} else {
  pass "no cell in [llength $keepouts] keep-outs"
}

# ============================================================================
# Routing layers
# ============================================================================

set layer_failures [llength $failures]

if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signals route up to $::env(MAX_ROUTING_LAYER), not M7"
}
if {$::env(ZCLP_SUPPLY_LAYER) ne "M9"} {
  fail "supply pins are set on $::env(ZCLP_SUPPLY_LAYER), not M9"
}
set top_signal [[ord::get_db_tech] findLayer M7]
if {[$block getMaxRoutingLayer] != [$top_signal getRoutingLevel]} {
  fail "the database lets signals route up to routing level [$block getMaxRoutingLayer], not M7"
}
if {[$block getMaxLayerForClock] > [$top_signal getRoutingLevel]} {
  fail "the database lets clocks route up to routing level [$block getMaxLayerForClock], above M7"
}
foreach term [$block getBTerms] {
  set net [$term getNet]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$net getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne "M9"} {
          fail "supply pin [$term getName] has a shape on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        fail "signal pin [$term getName] is on [$layer getName], above M7"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "supply net $name has no block pin"
  }
}
if {[llength $failures] == $layer_failures} {
  pass "routing layers M7 for signals, M9 for supply"
}

# ============================================================================
# Scan
# ============================================================================

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[regexp {^(ICG|DHL|DLL)} [$master getName]]} continue
  incr flops
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $flops} {
  fail "$scan_flops of $flops flops are scan flops"
} else {
  pass "all $flops flops are scan flops"
}

# Each chain is traced from its scan_in pin, through buffers, from scan
# input to QN (or through a lockup latch from D to Q), to its scan_out pin.
# Every scan flop lies on one chain, the eight chains are balanced within one
# flop, a clock change along a chain passes a lockup latch on the launching
# clock, and no chain ends on a synchronizer's first stage or passes from
# one to a lockup latch. The crossings check fails both, since the first
# stage's output then reaches a second register.

# The clock port behind a clock pin, through the tree's buffers and gates
proc check_clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The chain elements that a net reaches through buffers: scan inputs of scan
# flops and data inputs of lockup latches; and whether a scan_out pin is
# reached
proc check_chain_next {net} {
  set found {}
  set port ""
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $port]
}

set on_chain {}
set lengths {}
set chain_faults 0
foreach term [lsort -dictionary [lmap t [$block getBTerms] {$t getName}]] {
  if {![string match scan_in* $term]} continue
  set net [[$block findBTerm $term] getNet]
  set length 0
  set clock ""
  set lockup_clock ""
  set last ""
  set end ""
  for {set steps 0} {$steps < 100000} {incr steps} {
    lassign [check_chain_next $net] next port
    if {[llength $next] == 0} {
      set end $port
      break
    }
    if {[llength $next] > 1} {
      fail "$term: a chain net reaches [llength $next] scan inputs"
      incr chain_faults
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain $inst]} {
      fail "$term: [$inst getName] is on two chains or a loop"
      incr chain_faults
      break
    }
    dict set on_chain $inst $term
    set root [check_clock_root [[$inst findITerm CLK] getNet]]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      if {$last ne "" && [regexp {(sync|stage)_meta} [$last getName]]} {
        fail "$term: a synchronizer's first stage, [$last getName], drives the lockup latch [$inst getName]"
        incr chain_faults
      }
      set lockup_clock $root
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$clock ne "" && $root ne $clock && $lockup_clock ne $clock} {
      fail "$term: the chain passes from $clock to $root at [$inst getName] without a lockup latch on $clock"
      incr chain_faults
    }
    set clock $root
    set lockup_clock ""
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$end eq ""} {
    fail "$term: the chain reaches no scan_out pin after $length flops"
    incr chain_faults
  } elseif {$last ne "" && [regexp {(sync|stage)_meta} [$last getName]]} {
    fail "$term: the chain ends on a synchronizer's first stage, [$last getName]"
    incr chain_faults
  }
  lappend lengths $length
}

if {[llength $lengths] != 8} {
  fail "[llength $lengths] scan chains, not 8"
} elseif {[dict size $on_chain] - [llength [lsearch -all [lmap i [dict keys $on_chain] {[$i getMaster] getName}] DLL*]] != $scan_flops} {
  fail "the chains hold [dict size $on_chain] elements, not all $scan_flops scan flops"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains are not balanced within one flop: $lengths"
} elseif {$chain_faults == 0} {
  pass "8 scan chains of $lengths flops, lockups at clock changes, no first stage at a chain end or ahead of a lockup"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures in $::env(ZCLP_CHECK_ODB)"
  exit 1
}
puts "check_floorplan: pass for $::env(ZCLP_CHECK_ODB)"
exit 0
