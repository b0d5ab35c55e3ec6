# ============================================================================
# route_eco_clean.tcl  Routed ECO of Zermatt-CLP: routing violations left
# ============================================================================
# Reads 5_3_fillcell.odb from route_eco_route.tcl and writes
# 5_4_clean_route.odb, which route_eco_clean_fill.tcl extracts, reports and
# fills in a session of its own. The routing violations that the last
# detailed routing left are read from its report: 5_eco_drc.rpt where the
# ECO routed (5_2_eco_grt.route exists), 5_route_drc.rpt otherwise. With
# none, the database is passed on unchanged. Otherwise:
#   - the filler cells are removed;
#   - every signal net named by a violation, and every signal net on a cell
#     that a violation names, loses its wires; each keeps its global-route
#     guides in the database;
#   - the detailed router routes those nets against the wires that stay;
#   - the stage fails if any violation is left or any net is open.
# The ECO's routing of the fix pass (RTL 4dce067) left 904 violations on
# nets that its restarted router did not rip up: its last 60 passes took no
# time and changed nothing (runs/fix_pass.rst, section 4).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
source $::env(ZCLP_ROOT)/flow/eco_util.tcl

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
if {[file exists $results/5_2_eco_grt.route]} {
  set last_report $reports/5_eco_drc.rpt
} else {
  set last_report $reports/5_route_drc.rpt
}
if {![file exists $last_report]} {
  flow_fail "the last detailed routing's report $last_report does not exist"
}

# Each violation in the router's report is a 'violation type:' line, a
# 'srcs:' line and a 'bbox' line; any other line fails the stage
proc clean_read_report {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set violations {}
  set current {}
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set current [dict create type [string trim $type] srcs {}]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> srcs]} {
      if {$current eq {}} { flow_fail "$path: 'srcs' before a violation: $line" }
      dict set current srcs [string trim $srcs]
    } elseif {[regexp {^\s+bbox = } $line]} {
      if {$current eq {}} { flow_fail "$path: 'bbox' before a violation: $line" }
      lappend violations $current
      set current {}
    } else {
      flow_fail "$path: line not understood: $line"
    }
  }
  if {$current ne {}} { flow_fail "$path: last violation has no bbox" }
  return $violations
}

set before [clean_read_report $last_report]
set log [open $reports/5_eco.txt a]
puts $log "routing violations before the clean-up ($last_report): [llength $before]"

flow_load 5_3_fillcell.odb 0
set block [ord::get_db_block]
set marker [open $results/5_4_clean_route.txt w]

if {[llength $before] > 0} {
  remove_fillers

  # The nets to route again: every net that a violation names, and every
  # signal net on a cell that one names
  set freed [dict create]
  foreach violation $before {
    # Split on blanks, not as a Tcl list: names keep their backslashes,
    # as the database spells them
    foreach src [regexp -all -inline {\S+} [dict get $violation srcs]] {
      if {![regexp {^(net|inst|iterm|bterm|obs|blockage):(.+)$} $src -> kind name]} {
        flow_fail "violation source not understood: $src"
      }
      set nets {}
      if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { flow_fail "violation names net $name, which does not exist" }
        lappend nets $net
      } elseif {$kind eq "inst"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { flow_fail "violation names cell $name, which does not exist" }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
      }
      foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set freed [$net getName] $net
      }
    }
  }
  set destroyed 0
  set unguided {}
  dict for {name net} $freed {
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  if {[llength $unguided]} {
    flow_fail "[llength $unguided] nets to route again have no guides, for example [lrange $unguided 0 4]"
  }
  puts $log "wires of $destroyed nets named by the violations destroyed"
  flush $log

  detailed_route -output_drc $reports/5_clean_drc.rpt \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  if {![file exists $reports/5_clean_drc.rpt]} {
    flow_fail "the detailed router wrote no report"
  }
  set after [clean_read_report $reports/5_clean_drc.rpt]
  puts $log "routing violations after the clean-up: [llength $after]"
  flush $log
  if {[llength $after] > 0} {
    flow_fail "[llength $after] routing violations left, see $reports/5_clean_drc.rpt"
  }
  if {![design_is_routed]} {
    flow_fail "the clean-up left unrouted nets"
  }

  puts $marker "routed: [llength $before] violations before, 0 after"
} else {
  puts $log "no routing violation: the database is passed on unchanged"
  puts $marker "unchanged"
}
close $marker
close $log
write_db $results/5_4_clean_route.odb
