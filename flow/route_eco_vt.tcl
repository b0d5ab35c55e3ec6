# ============================================================================
# route_eco_vt.tcl  Vt swaps in the clock tree of the routed database
# ============================================================================
# Reads 5_4_clean.odb with its extracted wires (5_4_clean.spef) and writes
# 5_5_vt.odb. A buffer or clock gate of the clock tree becomes its SLVT twin,
# which has the same footprint, pins and metal, so no wire changes and
# nothing is routed again. The twin is faster, so the clock arrives earlier
# at every pin that the cell drives.
#
# Two rules pick the cells, from timing on the database's own wires with the
# parasitics read for each corner (one read without -corner misjudged the
# fast corner by 19 ps, fix-pass run record, section 8):
#
# 1. Hold at SRAM inputs. Where an input of an SRAM with one clock pin has
#    less than 2 ps (hold_margin) of hold slack at FF, the driver of that
#    clock pin is swapped. Sign-off of the fix pass read -1.6 and -1.5 ps at
#    FF on addr_in[4] of the ring position SRAMs g_pos[3] and g_pos[2]
#    (fix-pass run record, section 5).
# 2. Clock targets. Where a flop's or SRAM's clk pin arrives later at SS,
#    without derates, than the insertion limit less 2 ps (clock_margin), or
#    than the earliest flop plus the skew limit less that margin, its driver
#    is swapped. The fix pass read 351.6 ps at the latest flop and 82.5 ps of
#    skew, against 350 and 80 (fix-pass run record, section 8). Up to three
#    rounds are made, since a swap also moves its neighbours a little.
#
# The stage logs every swap and the figures before and after to 5_eco.txt.
# It fails on a pin, net or cell it can't resolve, not on a slack or clock
# figure: sign-off and the project's clock metrics judge those.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl

# The clock limits of the design specification, section 8, and the margins
set insertion_limit 350.0
set skew_limit      80.0
set clock_margin    2.0
set hold_margin     2.0

set results $::env(RESULTS_DIR)
flow_load 5_4_clean.odb 0
set ::clock_tree_built 1
flow_read_constraints $::env(ZCLP_SDC)
set_propagated_clock [all_clocks]
# Shift paths are timed as well, as in the ECO
unset_case_analysis [get_ports scan_en]
if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] != 2} {
  flow_fail "Vt swap: the stage needs the two corners of the later stages, CORNERS is '[expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]'"
}
lassign $::env(CORNERS) slow fast
set spef $results/5_4_clean.spef
if {![file exists $spef]} { flow_fail "Vt swap: $spef does not exist" }
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set db    [ord::get_db]
set log   [open $::env(REPORTS_DIR)/5_eco.txt a]
proc note {text} {
  puts $text
  puts $::log $text
}
note "# Vt swaps of flow/route_eco_vt.tcl on 5_4_clean.odb, parasitics 5_4_clean.spef at $slow and $fast"

# ============================================================================
# Helpers
# ============================================================================

# The worst slack over every path group at one corner
proc worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { flow_fail "Vt swap: no $delay path at $corner" }
  return $worst
}

proc timing_line {label} {
  note [format "%s: setup %.2f ps at %s, hold %.2f ps at %s" $label \
    [worst_slack max $::slow] $::slow [worst_slack min $::fast] $::fast]
}

# The instance that drives the net of a pin given by its full name
proc clock_driver {pin} {
  set iterm [$::block findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$iterm eq "NULL"} { flow_fail "Vt swap: pin $pin does not exist" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { flow_fail "Vt swap: pin $pin has no net" }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { lappend drivers $other }
  }
  if {[llength $drivers] != 1} {
    flow_fail "Vt swap: net [$net getName] of $pin has [llength $drivers] drivers"
  }
  return [[lindex $drivers 0] getInst]
}

# Swaps an LVT buffer or clock gate for its SLVT twin. Returns 1 if it did,
# 0 if the cell is of another kind or Vt, and fails on a twin that differs.
proc swap_to_slvt {inst reason} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![regexp {^((BUF|ICG)\S+_ASAP7_75t)_L$} $name -> stem]} {
    note "Vt swap: [$inst getName] ($name) is no LVT buffer or clock gate, left as it is ($reason)"
    return 0
  }
  set twin [$::db findMaster ${stem}_SL]
  if {$twin eq "NULL"} { flow_fail "Vt swap: ${stem}_SL is not in the libraries" }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    flow_fail "Vt swap: ${stem}_SL differs in size from $name"
  }
  set pins_old [lsort [lmap term [$master getMTerms] {$term getName}]]
  set pins_new [lsort [lmap term [$twin getMTerms] {$term getName}]]
  if {$pins_old ne $pins_new} { flow_fail "Vt swap: ${stem}_SL has other pins than $name" }
  # replace_cell keeps the timer's graph in step with the database
  replace_cell [$inst getName] ${stem}_SL
  if {[[$inst getMaster] getName] ne "${stem}_SL"} {
    flow_fail "Vt swap: [$inst getName] could not take ${stem}_SL"
  }
  note "Vt swap: [$inst getName], $name to ${stem}_SL ($reason)"
  return 1
}

set macro_names {}
foreach macro [flow_macros] {
  dict set macro_names [get_full_name [sta::find_instance [$macro getName]]] 1
}

timing_line "before the swaps"

# ============================================================================
# 1. Hold at SRAM inputs
# ============================================================================

set hold_swaps 0
foreach macro [flow_macros] {
  # The Liberty names every clock pin of the macros *clk
  set clock_pins {}
  set inputs {}
  foreach pin [get_pins -of_objects [sta::find_instance [$macro getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[string match *clk [regsub {^.*/} [get_full_name $pin] ""]]} {
      lappend clock_pins [get_full_name $pin]
    } else {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] == 0} continue
  set paths [find_timing_paths -path_delay min -corner $fast -to $inputs]
  if {[llength $paths] == 0} continue
  set slack [get_property [lindex $paths 0] slack]
  if {$slack >= $hold_margin} continue
  set where "hold [format %.2f $slack] ps at $fast into [get_full_name [get_property [lindex $paths 0] endpoint]]"
  if {[llength $clock_pins] != 1} {
    note "Vt swap: [$macro getName] has [llength $clock_pins] clock pins, so its $where is left to sign-off"
    continue
  }
  incr hold_swaps [swap_to_slvt [clock_driver [lindex $clock_pins 0]] $where]
}
note "hold rule: $hold_swaps swaps below a margin of $hold_margin ps"

# ============================================================================
# 2. Clock targets
# ============================================================================

# The arrivals are taken without derates, as the clock metrics take them, and
# the constraints' derates are set again afterwards
set derates {}
set sdc [open $::env(ZCLP_SDC) r]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_timing_derate\M} $line]} { lappend derates $line }
}
close $sdc
if {[llength $derates] == 0} { flow_fail "Vt swap: the constraints set no derate, so the timing after the swaps would lack them" }
unset_timing_derate

# The clk pins of flops and SRAMs with their latest arrival, which is the
# slow corner's
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      flow_fail "Vt swap: clock pin [get_full_name $pin] has no arrival"
    }
    set inst [regsub {/[^/]+$} [get_full_name $pin] ""]
    lappend sinks [list $arrival [get_full_name $pin] [dict exists $::macro_names $inst]]
  }
  if {[llength $sinks] == 0} { flow_fail "Vt swap: clk reaches no register" }
  return [lsort -real -index 0 $sinks]
}

proc clock_line {label sinks} {
  set flops [lsearch -all -inline -index 2 $sinks 0]
  set srams [lsearch -all -inline -index 2 $sinks 1]
  note [format "%s: %d clk flops from %.1f to %.1f ps (skew %.1f ps, latest %s), latest SRAM clock pin %.1f ps (%s)" \
    $label [llength $flops] [lindex $flops 0 0] [lindex $flops end 0] \
    [expr {[lindex $flops end 0] - [lindex $flops 0 0]}] [lindex $flops end 1] \
    [lindex $srams end 0] [lindex $srams end 1]]
}

set sinks [clock_sinks]
clock_line "clock before the swaps" $sinks
set clock_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set flops  [lsearch -all -inline -index 2 $sinks 0]
  set target [expr {min($insertion_limit - $clock_margin, [lindex $flops 0 0] + $skew_limit - $clock_margin)}]
  set late {}
  foreach sink $sinks {
    lassign $sink arrival pin
    if {$arrival <= $target} continue
    set driver [clock_driver $pin]
    dict lappend late [$driver getName] $arrival
  }
  if {[dict size $late] == 0} break
  set swapped 0
  dict for {name arrivals} $late {
    set reason [format "round %d: %d clk pins up to %.1f ps, target %.1f ps" \
      $round [llength $arrivals] [tcl::mathfunc::max {*}$arrivals] $target]
    incr swapped [swap_to_slvt [$block findInst $name] $reason]
  }
  incr clock_swaps $swapped
  set sinks [clock_sinks]
  clock_line "clock after round $round" $sinks
  if {$swapped == 0} break
}
note "clock rule: $clock_swaps swaps"

foreach line $derates {
  eval $line
}
timing_line "after the swaps"
close $log

check_placement
flow_check_supply
write_db $results/5_5_vt.odb
