# ============================================================================
# idle_breakdown.tcl  Power of the core clock network by level and by gate
# ============================================================================
# Sourced by idle_power.tcl after each window's activity is read. The tree is
# traced from the clk port through buffers, inverters and clock gates; every
# other cell that the clock reaches is a sink. Each tree cell's power (its
# internal power, the switching power of the net that it drives and its
# leakage) is summed by its stage from the port and by kind; the sinks'
# power by whether a clock gate stands above them. Each clock gate's subtree
# (the gate, the buffers below it and its sinks) is summed as well, and the
# subtrees are grouped by the unit that most of their sinks belong to.
# The specification's idle budget (section 5.1.5) is for the clock network,
# that is the tree cells, gates included; the sinks' own clock-pin power is
# given beside it. A tree cell is "free" where no clock gate stands above it
# and "gated" below one. A gate's subtree ends at the next gate below it.

namespace eval idle_breakdown {
  variable kind_of_master {}
  variable power_of {}
}

# The kind of a master: buffer, inverter, gate or sink
proc idle_breakdown::kind {master} {
  variable kind_of_master
  if {[dict exists $kind_of_master $master]} {
    return [dict get $kind_of_master $master]
  }
  switch -regexp -- $master {
    {^(BUF|HB)} { set kind buffer }
    {^(INV|CKINV)} { set kind inverter }
    {^ICG} { set kind gate }
    default { set kind sink }
  }
  dict set kind_of_master $master $kind
  return $kind
}

# {internal switching leakage} of one instance in W
proc idle_breakdown::power {inst scene} {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    error "idle_breakdown: [$inst getName] is not in the timing network"
  }
  return [lrange [sta::instance_power $sta_inst $scene] 0 2]
}

# The net that a tree cell drives, or "" for a sink
proc idle_breakdown::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The unit of a sink: the first level of its flat name
proc idle_breakdown::unit {name} {
  set parts [split $name "."]
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return top
}

proc idle_breakdown::add {dict_name key values} {
  upvar $dict_name table
  if {![dict exists $table $key]} {
    dict set table $key [list 0 0.0 0.0 0.0]
  }
  lassign [dict get $table $key] count internal switching leakage
  lassign $values i s l
  dict set table $key [list [expr {$count + 1}] [expr {$internal + $i}] \
                          [expr {$switching + $s}] [expr {$leakage + $l}]]
}

proc idle_breakdown::report {window scene} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm clk]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "idle_breakdown: no clk port net"
  }

  set levels {}
  set sinks {}
  set subtrees {}
  # Work list of {net stage gate}: gate is the nearest clock gate above the
  # net, or "" where none stands above it
  set work [list [list [$bterm getNet] 1 ""]]
  set seen {}
  set tree_cells 0
  while {[llength $work] > 0} {
    set work [lassign $work item]
    lassign $item net stage gate
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set kind [kind [[$inst getMaster] getName]]
      set values [power $inst $scene]
      if {$kind eq "sink"} {
        set key [expr {$gate eq "" ? "ungated" : "gated"}]
        if {[[$inst getMaster] isBlock]} {
          set key "$key SRAM macro"
        }
        add sinks $key $values
        if {$gate ne ""} {
          dict lappend subtrees $gate [list sink [unit $name] $values]
        }
        continue
      }
      # A clock gate's enable or test pin on the clock would be a design
      # error; only the clock input is followed
      if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
        error "idle_breakdown: clock reaches $name at [[$iterm getMTerm] getName]"
      }
      incr tree_cells
      add levels [list $stage $kind [expr {$gate eq "" ? "free" : "gated"}]] $values
      set below $gate
      if {$kind eq "gate"} {
        set below $name
        dict lappend subtrees $name [list gate "" $values]
      } elseif {$gate ne ""} {
        dict lappend subtrees $gate [list buffer "" $values]
      }
      set out [output_net $inst]
      if {$out ne "" && $out ne "NULL"} {
        lappend work [list $out [expr {$stage + 1}] $below]
      }
    }
  }
  if {$tree_cells == 0} {
    error "idle_breakdown: no tree cell found below clk"
  }

  # By stage and kind
  puts "breakdown $window: core clock tree by stage from the clk port (mW: internal, switching, leakage, total)"
  set tree_total 0.0
  set gate_total 0.0
  foreach key [lsort -dictionary [dict keys $levels]] {
    lassign [dict get $levels $key] count internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    set tree_total [expr {$tree_total + $total}]
    if {[lindex $key 1] eq "gate"} {
      set gate_total [expr {$gate_total + $total}]
    }
    puts [format "breakdown %s: stage %2d %-8s %-5s %6d cells %8.4f %8.4f %8.4f %8.4f" $window \
            [lindex $key 0] [lindex $key 1] [lindex $key 2] $count [expr {$internal * 1e3}] \
            [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  }
  puts [format "breakdown %s: core clock tree total %.4f mW in %d cells, of which clock gates %.4f mW" \
          $window [expr {$tree_total * 1e3}] $tree_cells [expr {$gate_total * 1e3}]]
  foreach key {ungated gated "ungated SRAM macro" "gated SRAM macro"} {
    if {![dict exists $sinks $key]} {
      continue
    }
    lassign [dict get $sinks $key] count internal switching leakage
    puts [format "breakdown %s: %-18s sinks %6d cells %8.4f %8.4f %8.4f %8.4f" $window $key $count \
            [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
            [expr {($internal + $switching + $leakage) * 1e3}]]
  }

  # By gated subtree, grouped by the unit of most of its sinks
  set units {}
  foreach gate [dict keys $subtrees] {
    set votes {}
    set gate_power 0.0
    set buffer_power 0.0
    set sink_power 0.0
    set sink_count 0
    foreach entry [dict get $subtrees $gate] {
      lassign $entry role unit values
      set total [expr {[lindex $values 0] + [lindex $values 1] + [lindex $values 2]}]
      switch $role {
        gate { set gate_power [expr {$gate_power + $total}] }
        buffer { set buffer_power [expr {$buffer_power + $total}] }
        sink {
          set sink_power [expr {$sink_power + $total}]
          incr sink_count
          dict incr votes $unit
        }
      }
    }
    set owner "(gates only below)"
    set best -1
    foreach unit [lsort [dict keys $votes]] {
      if {[dict get $votes $unit] > $best} {
        set best [dict get $votes $unit]
        set owner $unit
      }
    }
    if {![dict exists $units $owner]} {
      dict set units $owner [list 0 0 0.0 0.0 0.0]
    }
    lassign [dict get $units $owner] gates count g b s
    dict set units $owner [list [expr {$gates + 1}] [expr {$count + $sink_count}] \
                              [expr {$g + $gate_power}] [expr {$b + $buffer_power}] [expr {$s + $sink_power}]]
  }
  puts "breakdown $window: gated subtrees by unit (mW: gates, buffers below them, sinks)"
  foreach owner [lsort [dict keys $units]] {
    lassign [dict get $units $owner] gates count g b s
    puts [format "breakdown %s: %-22s %4d gates %6d sinks %8.4f %8.4f %8.4f" $window $owner \
            $gates $count [expr {$g * 1e3}] [expr {$b * 1e3}] [expr {$s * 1e3}]]
  }
  puts [format "FIGURE %s_clock_tree_mw %.4f" $window [expr {$tree_total * 1e3}]]
}
