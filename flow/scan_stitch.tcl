# ============================================================================
# scan_stitch.tcl  Scan chain stitching of Zermatt-CLP by location
# ============================================================================
# Eight chains, balanced within one flop. The clk flops are cut into eight
# vertical strips of equal count; each strip is walked in four columns, up,
# down, up and down, row by row, so that a chain starts and ends near the
# south edge, where the scan ports lie. The cfg_clk flops go into the chain
# of the strip nearest to them, after its first flop, between two DLLx1
# lockup latches, each on the clock that launches into it. The scan ports
# then see only clk flops. No chain ends on a synchronizer's first stage.
# The chains are written to the reports folder for the shift simulation.
#
# ASAP7's scan flop has only QN, so each flop inverts the scan data: the
# report gives each chain's length, and the number of inversions is that
# length (a lockup latch does not invert).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 3_4_place_resized.odb 0

set db    [ord::get_db]
set block [ord::get_db_block]
set chains 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# ============================================================================
# Clock domain of each flop
# ============================================================================

# From a clock pin's net back to a port: through clock gates (GCLK to CLK)
# and through buffers and inverters.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops {clk {} cfg_clk {}}
set unknown {}
foreach inst [flow_sort_by_name [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk cfg_clk}} {
    lappend unknown "[$inst getName] (clock from '$root')"
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
}
if {[llength $unknown]} {
  puts [join [lrange $unknown 0 20] "\n"]
  flow_fail "[llength $unknown] scan flops with no clock port found"
}

set n_clk [llength [dict get $flops clk]]
set n_cfg [llength [dict get $flops cfg_clk]]
set total [expr {$n_clk + $n_cfg}]
puts "flow: $n_clk clk and $n_cfg cfg_clk scan flops"

# ============================================================================
# Order
# ============================================================================

# Walk a set of flops as columns of equal count, up and down alternately,
# and within a row of each column left to right and back.
proc scan_walk {entries columns row_height} {
  set by_x [lsort -integer -index 1 $entries]
  set n [llength $by_x]
  set order {}
  for {set c 0} {$c < $columns} {incr c} {
    set first [expr {$c * $n / $columns}]
    set last  [expr {($c + 1) * $n / $columns - 1}]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      lassign $entry inst x y
      set row [expr {$y / $row_height}]
      if {$c % 2} {
        set row [expr {-$row}]
      }
      set along [expr {($row % 2) ? -$x : $x}]
      lappend keyed [list $row $along $entry]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

# Chain sizes, balanced within one flop
set sizes {}
for {set c 0} {$c < $chains} {incr c} {
  lappend sizes [expr {$total / $chains + ($c < $total % $chains ? 1 : 0)}]
}

# The chain whose strip lies nearest to the cfg_clk flops takes them
set cfg_x 0
foreach entry [dict get $flops cfg_clk] {
  set cfg_x [expr {$cfg_x + [lindex $entry 1]}]
}
set cfg_x [expr {$n_cfg ? $cfg_x / $n_cfg : 0}]
set clk_by_x [lsort -integer -index 1 [dict get $flops clk]]
set cfg_chain [expr {$chains - 1}]
set start 0
for {set c 0} {$c < $chains} {incr c} {
  set end [expr {$start + [lindex $sizes $c] - 1}]
  if {[lindex $clk_by_x [expr {min($end, $n_clk - 1)}] 1] >= $cfg_x} {
    set cfg_chain $c
    break
  }
  set start [expr {$end + 1}]
}

set chain_flops {}
set start 0
for {set c 0} {$c < $chains} {incr c} {
  set count [lindex $sizes $c]
  if {$c == $cfg_chain} {
    set count [expr {$count - $n_cfg}]
  }
  set strip [lrange $clk_by_x $start [expr {$start + $count - 1}]]
  set start [expr {$start + $count}]
  set order [scan_walk $strip 4 $row_height]
  if {$c == $cfg_chain} {
    # The clk flop ahead of the first lockup is a segment of its own, which
    # must not be a synchronizer's first stage: its output would reach the
    # lockup as a second sink (crossings check), and the tree stage's scan
    # reordering stops on it. The first flop of the walk that is no first
    # stage leads.
    set lead 0
    while {$lead < [llength $order] && [regexp {(sync|stage)_meta} [[lindex $order $lead 0] getName]]} {
      incr lead
    }
    if {$lead == [llength $order]} {
      flow_fail "scan chain $c holds only synchronizer first stages"
    }
    set cfg_order [scan_walk [dict get $flops cfg_clk] 2 $row_height]
    set order [list [lindex $order $lead] lockup_clk {*}$cfg_order lockup_cfg_clk {*}[lreplace $order $lead $lead]]
  }
  # No chain ends on a synchronizer's first stage
  set last [lindex $order end]
  if {[regexp {(sync|stage)_meta} [[lindex $last 0] getName]]} {
    set order [list {*}[lrange $order 0 end-2] $last [lindex $order end-1]]
  }
  lappend chain_flops $order
}

# ============================================================================
# Stitching
# ============================================================================

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The net that a scan input port reaches: the output of its input buffer,
# which is made here where placement left none. Port buffers are kept from
# timing repair, which removed two of them in the full pass.
proc scan_in_net {port} {
  global buffer_master
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lappend ::scan_port_buffers $inst
      return [[$inst findITerm Y] getNet]
    }
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set out_net [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $out_net
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [flow_dbu 1.0]}]
  $buffer setPlacementStatus PLACED
  lappend ::scan_port_buffers $buffer
  return $out_net
}

set scan_port_buffers {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of Zermatt-CLP, written by flow/scan_stitch.tcl"
puts $report "# chain scan_in scan_out length: then each element from scan_in to scan_out"
set lockups 0
for {set c 0} {$c < $chains} {incr c} {
  set previous [scan_in_net "scan_in\[$c\]"]
  set previous_xy {0 0}
  set elements {}
  foreach entry [lindex $chain_flops $c] {
    if {[string match lockup_* $entry]} {
      set launch [string range $entry 7 end]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${c}_$launch"]
      [$latch findITerm CLK] connect [[$block findBTerm $launch] getNet]
      [$latch findITerm D] connect $previous
      $latch setLocation {*}$previous_xy
      $latch setPlacementStatus PLACED
      set previous [odb::dbNet_create $block "scan_lockup_${c}_${launch}_q"]
      [$latch findITerm Q] connect $previous
      lappend elements "[$latch getName] lockup"
      incr lockups
      continue
    }
    lassign $entry inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_net [$inst findITerm QN] "[$inst getName]_scan_qn"]
    set previous_xy [list $x $y]
    lappend elements "[$inst getName] flop"
  }

  # The scan output port takes the last flop through a buffer of its own.
  # Synthesis left the ports on a tie net that also holds unused macro
  # inputs, so only the port leaves that net.
  set port [$block findBTerm "scan_out\[$c\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] &&
      [llength [[$port getNet] getITerms]] == 1} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    # A net named after a port bit would merge with the port in the netlist
    set shared [$port getNet]
    if {[$block findBTerm [$shared getName]] ne "NULL"} {
      $shared rename "scan_out_tie_$c"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_out_$c"]
    $port connect $out_net
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $previous
    $buffer setLocation {*}$previous_xy
    $buffer setPlacementStatus PLACED
    set driver $buffer
  }
  lappend scan_port_buffers $driver

  puts $report "chain $c scan_in\[$c\] scan_out\[$c\] [llength [lsearch -all $elements *flop]]"
  foreach element $elements {
    puts $report "  $element"
  }
}
close $report

# Ties and nets left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set iterm [lindex [lmap i [$inst getITerms] {expr {[$i isOutputSignal] ? $i : [continue]}}] 0]
  set net [$iterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

global_connect
foreach buffer $scan_port_buffers {
  $buffer setDoNotTouch 1
}
flow_check_supply 0
puts "flow: $chains chains of $sizes flops, $lockups lockup latches, cfg_clk flops on chain $cfg_chain"

flow_read_constraints $::env(ZCLP_SDC)
flow_check_timing_setup
orfs_write_db $::env(RESULTS_DIR)/3_5_scan_stitched.odb
