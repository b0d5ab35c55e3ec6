# ============================================================================
# route_eco.tcl  Timing ECO on the routed database of Zermatt-CLP, and fill
# ============================================================================
# Takes the place of ORFS's fill-cell step: reads 5_2_route.odb, writes
# 5_3_fillcell.odb. With both corners loaded (config_post.mk), it extracts
# the routed wires, reports setup at SS and hold at FF, and, where either
# misses, repairs the misses on the routed database:
#   - repair at the extracted parasitics, the scan enable's case analysis
#     lifted as in the tree's repair, so that shift paths get hold repair;
#   - legalization with every unchanged cell locked, so that only new and
#     resized cells move;
#   - the wires of every net on a new, resized or moved cell destroyed,
#     incremental global routing, and detailed routing with the route
#     stage's settings.
# A driver whose worst pin's slew comes within 5% of its limit is repaired
# too, before hold, with 10% margin.
# Then the filler cells are placed, as ORFS's fill-cell step does. With no
# miss, or with the ECO off (ZCLP_ECO=0, make's FLOW_ECO=0), the database is
# only filled, and the report says so.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 5_2_route.odb 0
set ::clock_tree_built 1
flow_read_constraints $::env(ZCLP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set setup_margin 0

# ============================================================================
# Extraction and the timing before the ECO
# ============================================================================

# OpenRCX rewrites the wires of every net that it extracts, in its own path
# order, and the detailed router then reads many of them as broken (on a
# routed gcd, 51 of 441 nets with no ECO at all). The database is therefore
# extracted in an OpenROAD session of its own, and this one reads the SPEF.
proc eco_extract {odb spef} {
  set script $::env(OBJECTS_DIR)/5_eco_extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $script >& $::env(LOG_DIR)/5_eco_extract.log} message]} {
    flow_fail "the extraction of $odb failed: $message"
  }
  read_spef $spef
}

proc eco_slacks {} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  return [list $setup $hold]
}

proc eco_report {label} {
  sta::with_output_to_variable text {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
  }
  set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
  set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
  set summary "eco: $label: [string map {"\n" "; "} [string trim $text]]; $setup_ends setup and $hold_ends hold endpoints below 0"
  puts $summary
  return $summary
}

unset_case_analysis [get_ports scan_en]
eco_extract $results/5_2_route.odb $results/5_2_route.spef
set log [open $reports/5_eco.txt w]
puts $log "# Timing ECO of Zermatt-CLP on 5_2_route.odb, written by flow/route_eco.tcl"
puts $log "# setup at SS, hold at FF, extracted wires, scan_en free"
puts $log [eco_report "routed"]
lassign [eco_slacks] setup hold
puts $log "hold margin $hold_margin ps, setup margin $setup_margin ps"

# Slew on the extracted wires: a driver whose worst pin comes within 5% of
# its limit is repaired with 10% margin. Two D pins read 0.3277 ns against
# 0.32 ns at SS in the sign-off of the gated routed pass, behind a BUFx3
# whose placement estimate had kept them under the flow's 20% margin.
set slew_ratio [sta::max_slew_check_slack_limit]
puts $log [format "max slew: worst slack %.4f of the limit" $slew_ratio]
set slew_repair [expr {$slew_ratio < 0.05}]

set repair [expr {$setup < $setup_margin || $hold < 0 || $slew_repair}]
if {!$repair} {
  puts $log "no miss: no ECO"
} elseif {!$::env(ZCLP_ECO)} {
  puts $log "misses left: the ECO is off (FLOW_ECO=0), the database is only filled"
} else {
  # State of every cell before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if {$slew_repair} {
    if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
      puts "eco: slew repair stopped: $message"
      puts $log "slew repair stopped: $message"
    }
  }
  # Setup is repaired by sizing alone. A buffering move needs the global
  # routes of the nets around it, and a freshly loaded routed database has
  # none (RSZ-0074 on the full pass of 828ab77).
  if {$setup < $setup_margin} {
    if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_last_gasp \
          -skip_buffering -skip_gate_cloning -skip_buffer_removal} message]} {
      puts "eco: setup repair stopped: $message"
      puts $log "setup repair stopped: $message"
    }
  }
  if {$hold < 0} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -allow_setup_violations \
          -max_buffer_percent 2} message]} {
      puts "eco: hold repair stopped: $message"
      puts $log "hold repair stopped: $message"
    }
  }

  # Only new and resized cells may move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New and resized cells keep two sites clear on each side. Abutted, a hold
  # buffer took the only access point of a neighbouring flop's SE pin, and
  # the router stopped on it (DRT-1231) in three attempts on the full pass.
  set moving [lmap inst [$block getInsts] {
    expr {[$inst getPlacementStatus] eq "LOCKED" || [$inst isFixed] ? [continue] : $inst}
  }]
  foreach inst $moving {
    dpl::set_padding_inst $inst 2 2
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets on changed cells lose their wires and are routed again
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  # Pins beside a new or moved cell can lose their access points, and the
  # router stops on them (DRT-1231 on the full pass of 828ab77, an untouched
  # flop's SE pin). The signal nets of every cell within a micron of a changed
  # one are routed again too; clock nets keep their wires.
  set micron [$block getDbUnitsPerMicron]
  set reach $micron
  set bin [expr {2 * $micron}]
  set buckets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend buckets "$x,[expr {[$box yMin] / $bin}]" $inst
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $buckets "$x,$y"]} continue
        foreach other [dict get $buckets "$x,$y"] {
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {![dict exists $nets [$net getName]]} {
              dict set nets [$net getName] $net
              incr neighbours
            }
          }
        }
      }
    }
  }

  set wires 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts $log "$changed new, resized or moved cells, $removed removed; wires of $wires nets destroyed, $neighbours of them beside changed cells"
  global_connect
  global_route -end_incremental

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
