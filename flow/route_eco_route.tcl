# ============================================================================
# route_eco_route.tcl  Routed ECO of Zermatt-CLP: detailed routing and fill
# ============================================================================
# Reads 5_2_eco_grt.odb from route_eco.tcl. Where that session changed cells
# (5_2_eco_grt.route), the nets whose wires it destroyed are routed with the
# route stage's settings, and the result is extracted and reported. Then the
# filler cells are placed, as ORFS's fill-cell step does, and 5_3_fillcell.odb
# is written.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
source $::env(ZCLP_ROOT)/flow/eco_util.tcl
flow_load 5_2_eco_grt.odb 0
set ::clock_tree_built 1
flow_read_constraints $::env(ZCLP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set micron  [$block getDbUnitsPerMicron]
set log [open $reports/5_eco.txt a]

if {[file exists $results/5_2_eco_grt.route]} {
  # Every net left without wires must carry the incremental global route's
  # guides in the database, since the router of this session reads them there
  set unguided {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    flow_fail "[llength $unguided] nets to route have no guides, for example [lrange $unguided 0 4]"
  }

  # Should the router still stop on a pin without an access point, that
  # pin's net loses its wires and the router runs again, up to three times.
  # The pin is named only in the log.
  set stage_log $::env(LOG_DIR)/5_3_fillcell.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/5_eco_drc.rpt \
          -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
          -verbose 1} message]} {
      break
    }
    if {$attempt >= 4 || ![string match "*1231*" $message]} {
      flow_fail "the ECO's detailed routing stopped: $message"
    }
    flush stdout
    after 2000
    set pins {}
    if {[file exists $stage_log]} {
      set file [open $stage_log]
      set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
      close $file
    }
    # The pin's own net and every net on a cell within two microns of it,
    # leaf clock nets too, lose their wires: the router's access points are
    # computed around the wires that stay
    set freed {}
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} continue
      set box [[$iterm getInst] getBBox]
      set reach [expr {2 * $micron}]
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
            [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
        foreach other_iterm [$other getITerms] {
          set net [$other_iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          if {[$net getNonDefaultRule] ne "NULL"} continue
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            lappend freed [$net getName]
          }
        }
      }
    }
    if {$freed eq {}} {
      flow_fail "the ECO's detailed routing stopped and no wire was left to free: $message"
    }
    puts $log "detailed routing stopped on a pin without access; wires of [join $freed {, }] destroyed, run $attempt"
  }
  if {![design_is_routed]} {
    flow_fail "the ECO left unrouted nets"
  }

  write_db $results/5_2_eco.odb
  eco_extract $results/5_2_eco.odb $results/5_2_eco.spef
  puts $log [eco_report "after the ECO"]
  puts $log [format "max slew after the ECO: worst slack %.4f of the limit" [sta::max_slew_check_slack_limit]]
} else {
  puts $log "no detailed routing: the database is as routed"
}
close $log
puts [exec cat $reports/5_eco.txt]

# ============================================================================
# Fill, as ORFS's fill-cell step
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
flow_check_supply
orfs_write_db $results/5_3_fillcell.odb
