# ============================================================================
# route_eco.tcl  Timing ECO on the routed database of Zermatt-CLP: repair
# ============================================================================
# Reads 5_2_route.odb and writes 5_2_eco_grt.odb, which route_eco_route.tcl
# routes in a session of its own and fills. With both corners loaded
# (config_post.mk), it extracts the routed wires, reports setup at SS and
# hold at FF, and, where either misses, repairs the misses on the routed
# database:
#   - repair at the extracted parasitics, the scan enable's case analysis
#     lifted as in the tree's repair, so that shift paths get hold repair;
#   - legalization with every unchanged cell locked, so that only new and
#     resized cells move;
#   - the wires of every net on a new, resized or moved cell destroyed and
#     incremental global routing.
# A driver whose worst pin's slew comes within 5% of its limit is repaired
# too, before hold, with 10% margin. With no miss, or with the ECO off
# (ZCLP_ECO=0, make's FLOW_ECO=0), the database is passed on unchanged, and
# the report says so. The detailed router runs in the next session because
# this one's timing data and parasitics took it over the machine's 47 GB
# (killed at 47.3 GB in its second iteration, clean-checkout sign-off run).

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

source $::env(ZCLP_ROOT)/flow/eco_util.tcl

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

  # The next session routes the database
  set marker [open $results/5_2_eco_grt.route w]
  puts $marker "$changed changed cells, wires of $wires nets destroyed"
  close $marker
}
close $log
orfs_write_db $results/5_2_eco_grt.odb
