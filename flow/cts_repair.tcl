# ============================================================================
# cts_repair.tcl  Scan order and post-tree timing repair of Zermatt-CLP
# ============================================================================
# Runs with both corners loaded (WC for setup, BC for hold). The chains are
# put in leaf order here, so that a scan path mostly joins two flops of one
# leaf net and needs no hold buffer.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 4_1_cts.odb

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Scan chains in leaf order
# ============================================================================

# Each chain keeps its flops. Between lockups, flops of one leaf net are put
# together in the order of the first of them along the placed chain. The
# chains are traced in the database from each scan input, since the chain
# file is rewritten here and a stage that stopped half way left it empty.
set chain_file $::env(REPORTS_DIR)/scan_chains.txt
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set port_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$port_buffer eq "NULL"} {
    flow_fail "scan_out_buffer_$chain is gone"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set elements {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
          || $inst eq $port_buffer} {
        if {$next ne ""} {
          flow_fail "scan chain $chain forks at net [$net getName]"
        }
        set next $iterm
      }
    }
    if {$next eq ""} {
      flow_fail "scan chain $chain ends at net [$net getName] before its output"
    }
    set inst [$next getInst]
    if {$inst eq $port_buffer} break
    if {[llength $elements] > 100000} {
      flow_fail "scan chain $chain does not end"
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend elements [list [$inst getName] lockup]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend elements [list [$inst getName] flop]
      set net [[$inst findITerm QN] getNet]
    }
  }
  dict set chains $chain $elements
}
if {[dict size $chains] != 8} {
  flow_fail "[dict size $chains] scan chains traced, not 8"
}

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
    set segment_order {}
    dict for {leaf members} $groups {
      lappend segment_order {*}$members
    }
    # A segment ends at a lockup latch's D or at the scan output's buffer,
    # both read by sign-off as data pins: a synchronizer's first stage must
    # not end one, or its output reaches a second sink (crossings check).
    # The last flop that is no first stage is moved to the segment's end.
    if {[regexp {(sync|stage)_meta} [lindex $segment_order end 0]]} {
      set keep -1
      for {set i [expr {[llength $segment_order] - 2}]} {$i >= 0} {incr i -1} {
        if {![regexp {(sync|stage)_meta} [lindex $segment_order $i 0]]} {
          set keep $i
          break
        }
      }
      if {$keep < 0} {
        flow_fail "scan chain $chain: segment of [llength $segment_order] holds only synchronizer first stages"
      }
      set moved [lindex $segment_order $keep]
      set segment_order [list {*}[lreplace $segment_order $keep $keep] $moved]
    }
    lappend order {*}$segment_order
    incr boundaries [expr {[dict size $groups] - 1}]
  }

  # Rewire from the scan input on, through buffers kept as they are
  set first [$block findInst [lindex $elements 0 0]]
  set previous [[$first findITerm [expr {[lindex $elements 0 1] eq "lockup" ? "D" : "SI"}]] getNet]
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
  # The port buffer is dont-touch, which also holds its connections
  $port_buffer setDoNotTouch 0
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous
  $port_buffer setDoNotTouch 1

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
# new clock buffers get their slew and load repair here. The functional case
# analysis on scan_en would hide the slew of its nets, which the cloned clock
# gates' test enables lengthen, and shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# The nets between the scan ports and their dont-touch buffers stay as they
# are: hold repair stopped on inserting a buffer there (RSZ-3009 at
# scan_in[3]) and left every other endpoint unrepaired. Hold buffers go
# behind the port buffer instead.
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ZCLP_SETUP_REPAIR_MARGIN) -skip_last_gasp

# Hold buffers are bounded by count at 14% of the instances. On the gated
# pass the bound of 10% stopped repair (RSZ-0060) at 14,430 buffers with
# hold at -25.7 ps, when they took 1,052 um2, 5.3% of the cell area, so 14%
# stays under the 10% area target. When the bound is reached the stage goes
# on with the misses left.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
      -max_buffer_percent 14} message]} {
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
