# ============================================================================
# cts_repair.tcl  SRAM clock pins and post-tree timing repair of Zermatt-CLP
# ============================================================================
# Runs with both corners loaded (WC for setup, BC for hold). Each SRAM gets a
# clock buffer of its own beside its clock pin, driven from the same net as
# the nearest leaf buffer of its tree, so that the macro sees the clock
# within a buffer's delay of the registers around it (design review finding
# R9). The chains are then put in leaf order, so that a scan path mostly
# joins two flops of one leaf net and needs no hold buffer.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 4_1_cts.odb

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set macro_clock_pins {}
set pins_file [open $::env(RESULTS_DIR)/4_1_macro_clock_pins.txt]
foreach line [split [string trim [read $pins_file]] "\n"] {
  lassign [split $line " "] macro pin net
  set inst [$block findInst $macro]
  set root [$block findNet $net]
  if {$inst eq "NULL" || $root eq "NULL"} {
    flow_fail "macro clock pin $macro/$pin or its net $net is gone"
  }
  dict lappend macro_clock_pins $macro [list [$inst findITerm $pin] $root]
}
close $pins_file

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================

# Leaf nets below a net of the tree: nets that clock registers, reached
# through the builder's buffers
proc cts_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {$pin eq "CLK"} {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc cts_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set hung {}
set count 0
dict for {macro pins} $macro_clock_pins {
  set inst [$block findInst $macro]
  set root [lindex $pins 0 1]
  set box [$inst getBBox]
  set px [$box xMin]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set side -2.0
  if {[$inst getOrient] in {MY R180}} {
    set px [$box xMax]
    set side 2.0
  }

  # The nearest leaf buffer of the macro's own tree
  set nearest ""
  set distance_min 1e18
  foreach leaf [cts_leaf_nets $root] {
    set driver [cts_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $distance_min} {
      set distance_min $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} {
    flow_fail "no leaf buffer below [$root getName] for $macro"
  }

  # A buffer of its own, fed like that leaf buffer
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $clock_buffer "sram_clkbuf_$count"]
  set net [odb::dbNet_create $block "sram_clknet_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$px + [flow_dbu $side]}] $py
  $buffer setPlacementStatus PLACED
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  lappend hung [format "%-48s %-14s from %-28s beside %s, %.0f um away" $macro \
    [$buffer getName] [$parent getName] [$nearest getName] [flow_um $distance_min]]
  incr count
}
puts "flow: SRAM clock buffers:"
puts [join $hung "\n"]

# ============================================================================
# Scan chains in leaf order
# ============================================================================

# Each chain keeps its flops. Between lockups, flops of one leaf net are put
# together in the order of the first of them along the placed chain.
set chain_file $::env(REPORTS_DIR)/scan_chains.txt
set in [open $chain_file]
set chains {}
foreach line [split [string trim [read $in]] "\n"] {
  if {[string match "#*" $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "chain"} {
    set chain [lindex $fields 1]
    dict set chains $chain {}
    continue
  }
  dict lappend chains $chain $fields
}
close $in

set out [open $chain_file w]
puts $out "# Scan chains of Zermatt-CLP, written by flow/cts_repair.tcl in leaf order"
puts $out "# chain scan_in scan_out length: then each element from scan_in to scan_out"
set boundaries 0
dict for {chain elements} $chains {
  set segments {{}}
  foreach element $elements {
    lassign $element name kind
    if {$kind eq "lockup"} {
      lappend segments [list $element] {}
    } else {
      lset segments end [list {*}[lindex $segments end] $element]
    }
  }
  set order {}
  foreach segment $segments {
    if {[llength $segment] == 1 && [lindex $segment 0 1] eq "lockup"} {
      lappend order [lindex $segment 0]
      continue
    }
    set groups {}
    foreach element $segment {
      set inst [$block findInst [lindex $element 0]]
      if {$inst eq "NULL"} {
        flow_fail "scan element [lindex $element 0] is gone"
      }
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $element
    }
    dict for {leaf members} $groups {
      lappend order {*}$members
    }
    incr boundaries [expr {[dict size $groups] - 1}]
  }
  set last [lindex $order end 0]
  if {[regexp {(sync|stage)_meta} $last]} {
    set order [list {*}[lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # Rewire from the scan input on, through buffers kept as they are
  set first [$block findInst [lindex $elements 0 0]]
  set previous [[$first findITerm SI] getNet]
  foreach element $order {
    set inst [$block findInst [lindex $element 0]]
    if {[lindex $element 1] eq "lockup"} {
      set input [$inst findITerm D]
      set output [$inst findITerm Q]
    } else {
      set input [$inst findITerm SI]
      set output [$inst findITerm QN]
    }
    $input disconnect
    $input connect $previous
    set previous [$output getNet]
  }
  set port_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$port_buffer eq "NULL"} {
    flow_fail "scan_out_buffer_$chain is gone"
  }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous

  puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength [lsearch -all -index 1 $order flop]]"
  foreach element $order {
    puts $out "  [join $element]"
  }
}
close $out
puts "flow: scan chains in leaf order, $boundaries joins between leaf nets"

# ============================================================================
# Timing repair on the built tree
# ============================================================================

# The SDC is read again, so that the port budgets follow the tree's mean
# arrival
set ::clock_tree_built 1
flow_read_constraints $::env(ZCLP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement
detailed_placement -max_displacement {1000 300}

# Stitching came after the placement repair, so the longer scan wires and the
# new clock buffers get their slew and load repair here
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement -max_displacement {1000 300}

# Shift paths get hold repair too: the functional case analysis on scan_en
# would hide them.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp

# Hold repair may add buffers up to a tenth of the instances, which keeps
# them near the hold-buffer area target. When it reaches that count it
# stops with RSZ-0060, and the stage goes on with the misses left.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
      -max_buffer_percent 10} message]} {
  puts "flow: hold repair stopped: $message"
}

detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose
global_connect
flow_check_supply

# ============================================================================
# Reports
# ============================================================================

flow_read_constraints $::env(ZCLP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_report_timing $::env(REPORTS_DIR)/4_cts_timing.txt
sta::with_output_to_variable hold_report {
  report_worst_slack -min
  report_tns -min
}
puts $hold_report
report_clock_skew

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
