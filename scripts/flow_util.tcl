# ============================================================================
# flow_util.tcl  Shared procedures of the Zermatt-CLP flow stages
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

proc flow_fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# ============================================================================
# Loading
# ============================================================================

# The project's SDC is read afresh in every stage, so that its queries see
# the netlist of that stage.
proc flow_load {odb {constraints 1}} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  if {$constraints} {
    flow_read_constraints $::env(ZCLP_SDC)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Every object query in the SDC must match something, unless it says
# -quiet. The getters are wrapped for the duration of read_sdc and fail on an empty result.
proc flow_read_constraints {sdc} {
  set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach getter $getters {
    rename ::$getter ::flow_plain_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
      set found [::flow_plain_GETTER {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "GETTER $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach getter $getters {
    rename ::$getter {}
    rename ::flow_plain_$getter ::$getter
  }
  if {$failed} {
    flow_fail "constraints: $message"
  }
}

# ============================================================================
# Checks
# ============================================================================

# No unconstrained endpoint, unclocked register, loop or clock problem
proc flow_check_timing_setup {} {
  sta::with_output_to_variable setup_report {
    check_setup -verbose
  }
  if {[string trim $setup_report] ne ""} {
    puts $setup_report
    flow_fail "check_setup found problems"
  }
  flow_check_crossings
}

# Every path between two clocks must be bounded by a crossing exception
proc flow_check_crossings {} {
  set clocks [all_clocks]
  set loose {}
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} continue
      foreach path_end [find_timing_paths -path_delay max -from $launch -to $capture \
                          -group_path_count 1000 -endpoint_path_count 1] {
        if {![$path_end is_path_delay]} {
          lappend loose "[get_full_name [get_property $path_end startpoint]] ->\
            [get_full_name [get_property $path_end endpoint]]"
        }
      }
    }
  }
  if {[llength $loose]} {
    puts [join [lrange $loose 0 20] "\n"]
    flow_fail "[llength $loose] clock crossings without a crossing exception"
  }
}

# Every macro lies inside the core, on the grid, and clear of the others
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros [flow_macros]
  set problems {}
  foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $problems]} {
    puts [join $problems "\n"]
    flow_fail "illegal macro placement"
  }
  puts "flow: [llength $macros] macros legal"
}

# Every supply pin is on its net and, with grid set, the grid reaches it
proc flow_check_supply {{grid 1}} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 20] "\n"]
    flow_fail "[llength $problems] supply pins unconnected"
  }
  if {!$grid} {
    return
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
      flow_fail "supply net $net: $message"
    }
  }
}

# ============================================================================
# Queries
# ============================================================================

proc flow_sort_by_name {objects} {
  set named [lmap object $objects {list [$object getName] $object}]
  lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}
}

proc flow_macros {{pattern *} {master *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match $pattern [$inst getName]]} continue
    if {![string match $master [[$inst getMaster] getName]]} continue
    lappend found $inst
  }
  return [flow_sort_by_name $found]
}

# The top-level unit of an instance or pin name
proc flow_unit {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return "(top)"
}

proc flow_um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc flow_dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ============================================================================
# Reports
# ============================================================================

# WNS and TNS, and the violating endpoints grouped by the units that launch
# and capture them
proc flow_report_timing {file} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set wns 0.0
  set tns 0.0
  set groups {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set from [flow_unit [get_full_name [get_property $path_end startpoint]]]
    set to   [flow_unit [get_full_name [get_property $path_end endpoint]]]
    set key  [list $from $to]
    set wns  [expr {min($wns, $slack)}]
    set tns  [expr {$tns + $slack}]
    dict lappend groups $key $slack
  }

  set rows {}
  dict for {key slacks} $groups {
    lappend rows [list {*}$key [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
      [tcl::mathop::+ {*}$slacks]]
  }

  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }

  set out [open $file w]
  puts $out [format "WNS %.1f ps, TNS %.1f ps, %d violating endpoints (setup, SS)" \
    $wns $tns [llength $ends]]
  puts $out [format "%d standard cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
  puts $out ""
  puts $out [format "%-18s %-18s %9s %10s %12s" from to endpoints worst_ps tns_ps]
  foreach row [lsort -real -index 3 $rows] {
    puts $out [format "%-18s %-18s %9d %10.1f %12.1f" {*}$row]
  }
  sta::with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 3 -sort_by_slack \
      -fields {slew cap fanout} -digits 1
  }
  puts $out ""
  puts $out $paths
  close $out
  puts [exec head -40 $file]
}
