# ============================================================================
# flow_cell_count.tcl  Synthesized cell count by top-level unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]

proc majority {units} {
  set tally {}
  foreach unit $units {
    if {$unit ne "(top)"} {
      dict incr tally $unit
    }
  }
  if {![dict size $tally]} {
    return "(top)"
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $tally]] 0
}

proc is_register {master} {
  expr {![$master isBlock] && ([$master isSequential] || [string match ICG* [$master getName]])}
}

# Instances that drive an input of inst, through gates only
proc fanin_registers {inst} {
  set found {}
  set seen [dict create $inst 1]
  set front [list $inst]
  while {[llength $front] && [dict size $seen] < 2000} {
    set next {}
    foreach node $front {
      foreach iterm [$node getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {[$driver getIoType] ne "OUTPUT"} continue
          set source [$driver getInst]
          if {[dict exists $seen $source]} continue
          dict set seen $source 1
          if {[is_register [$source getMaster]] || [[$source getMaster] isBlock]} {
            lappend found $source
          } else {
            lappend next $source
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Registers and macros carry their unit in their names. Registers that
# synthesis named after a top-level net go to the unit that feeds them, and
# inferred clock gates to the unit of the registers that they clock.
set owner {}
set unnamed {}
set gates {}
foreach inst [flow_sort_by_name [$block getInsts]] {
  set master [$inst getMaster]
  if {![is_register $master] && ![$master isBlock]} continue
  set unit [flow_unit [$inst getName]]
  if {$unit ne "(top)"} {
    dict set owner $inst $unit
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend unnamed $inst
  }
}
# The reset synchronizers feed nearly every register, so they cast no vote
foreach inst $unnamed {
  set units {}
  foreach source [fanin_registers $inst] {
    set unit [flow_unit [$source getName]]
    if {$unit ni {u_rst_sync u_cfg_rst_sync}} {
      lappend units $unit
    }
  }
  dict set owner $inst [majority $units]
}
foreach inst $gates {
  set clocked {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[dict exists $owner $sink]} {
      lappend clocked [dict get $owner $sink]
    }
  }
  dict set owner $inst [majority $clocked]
}

# Each gate goes to the unit of the register that it feeds
set front [dict keys $owner]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set unit [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} continue
        set source [$driver getInst]
        if {[dict exists $owner $source]} continue
        dict set owner $source $unit
        lappend next $source
      }
    }
  }
  set front $next
}

set units {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  set unit   [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : [flow_unit [$inst getName]]}]

  # Buffers and ties are left out of the logic count
  set kind logic
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(BUF|HB|TIEHI|TIELO)} $cell]} {
    set kind buffer
  } elseif {[$master isSequential] || [string match ICG* $cell]} {
    set kind register
  }
  dict incr counts "$unit $kind"
  dict incr counts "$unit area_dbu2" [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match *_SL $cell]} {
    dict incr counts "$unit slvt"
  }
  dict set units $unit 1
}

set total {}
set report [open $::env(REPORTS_DIR)/1_synth_cells.txt w]
puts $report [format "%-20s %8s %8s %8s %8s %8s %10s" \
  unit logic_cells registers buffers macros slvt area_um2]
foreach unit [lsort [dict keys $units]] {
  set row {}
  foreach key {logic register buffer macro slvt area_dbu2} {
    set value [expr {[dict exists $counts "$unit $key"] ? [dict get $counts "$unit $key"] : 0}]
    lappend row $value
    dict incr total $key $value
  }
  lassign $row logic registers buffers macros slvt area
  # Logic cells include registers and clock gates, as sign-off counts them
  puts $report [format "%-20s %8d %8d %8d %8d %8d %10.1f" \
    $unit [expr {$logic + $registers}] $registers $buffers $macros $slvt [expr {$area / $dbu2}]]
}
lassign [lmap key {logic register buffer macro slvt area_dbu2} {dict get $total $key}] \
  logic registers buffers macros slvt area
puts $report [format "%-20s %8d %8d %8d %8d %8d %10.1f" \
  total [expr {$logic + $registers}] $registers $buffers $macros $slvt [expr {$area / $dbu2}]]
close $report

puts [exec cat $::env(REPORTS_DIR)/1_synth_cells.txt]
