# ============================================================================
# clock_metrics.tcl  Clock skew and insertion delay of Zermatt-CLP
# ============================================================================

source $::env(ZCLP_ROOT)/scripts/flow_util.tcl

proc metrics_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb           [metrics_setting ZCLP_METRICS_ODB ""]
set spef          [metrics_setting ZCLP_METRICS_SPEF ""]
set max_skew      [metrics_setting ZCLP_MAX_SKEW      80]
set max_insertion [metrics_setting ZCLP_MAX_INSERTION 350]
set failures      0

proc figure {name value limit note} {
  if {$value <= $limit} {
    set verdict ok
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "FIGURE %-24s %8.1f ps  %-4s  limit %s ps  %s" $name $value $verdict $limit $note]
}

proc unmeasured {name reason} {
  incr ::failures
  puts [format "FIGURE %-24s %8s     FAIL  %s" $name - $reason]
}

proc finish {} {
  if {$::failures} {
    puts "clock_metrics: $::failures failures in $::odb"
    exit 1
  }
  puts "clock_metrics: pass for $::odb"
  exit 0
}

# ============================================================================
# Loading
# ============================================================================

if {$odb eq "" || ![file exists $odb]} {
  unmeasured database "database '$odb' does not exist"
  finish
}

# The figures are taken at SS alone, so the BC Liberty of the later stages
# must not be loaded
if {[metrics_setting CORNER ""] ne "WC" || [metrics_setting CORNERS ""] ne ""} {
  unmeasured corner "the Liberty set is not the WC corner alone"
  finish
}
source_env_var_if_exists PLATFORM_TCL
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $odb
flow_read_constraints $::env(ZCLP_SDC)
set_propagated_clock [all_clocks]

# The derates are path margins, not part of the tree, so the latencies are
# taken at nominal SS delays.
unset_timing_derate

# A SPEF that is asked for must exist. Without one, the SPEF written beside
# a routed database is taken, and otherwise the clock wires are estimated on
# M5, as in the clock tree stage.
if {$spef eq "" && [file exists [file rootname $odb].spef]} {
  set spef [file rootname $odb].spef
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    unmeasured parasitics "SPEF '$spef' does not exist"
    finish
  }
  read_spef $spef
  set parasitics "SS, SPEF [file tail $spef]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "SS, placement estimate"
}
puts "clock_metrics: $odb, latest arrivals without derates ($parasitics)"

# ============================================================================
# Clock trees
# ============================================================================

# Buffers and inverters between a clock port and its sinks, through the
# clock gates
proc tree_buffers {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return 0
  }
  set count 0
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        incr count
      } elseif {![string match ICG* $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $count
}

set clocks {clk cfg_clk}
set built {}
foreach clock $clocks {
  set buffers [tree_buffers $clock]
  puts [format "  %-8s %d buffers and inverters in the tree" $clock $buffers]
  if {$buffers > 0} {
    lappend built $clock
  }
}

# The clock arrival of a pin, which is its insertion delay since both clocks
# have their rising edge at 0
proc insertion {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

# The arrival at the first cells of a clock, which the port's drive model
# (set_driving_cell in the constraints) puts into every insertion delay
proc port_drive {port} {
  set worst ""
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set value [insertion $pin]
    if {$value ne "" && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}

proc worst_list {title entries count} {
  puts "  $title"
  foreach entry [lrange [lsort -real -decreasing -index 0 $entries] 0 [expr {$count - 1}]] {
    lassign $entry value name clock
    puts [format "    %7.1f ps  %-8s %s" $value $clock $name]
  }
}

# ============================================================================
# Flops
# ============================================================================

# The timer counts the SRAM clock pins as registers, so they are taken out
set macro_names {}
foreach macro [flow_macros] {
  dict set macro_names [get_full_name [sta::find_instance [$macro getName]]] 1
}

proc flop_pins {args} {
  set pins {}
  foreach pin [all_registers {*}$args -edge_triggered -clock_pins] {
    if {![dict exists $::macro_names [regsub {/[^/]+$} [get_full_name $pin] ""]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A flop that no clock reaches would drop out of every set unseen
set flops_of {}
set clocked  {}
foreach clock $clocks {
  set pins [flop_pins -clock [get_clocks $clock]]
  dict set flops_of $clock $pins
  foreach pin $pins {
    dict set clocked [get_full_name $pin] 1
  }
}
set flops     [flop_pins]
set unclocked {}
foreach pin $flops {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  unmeasured flop_clocks "[llength $unclocked] of [llength $flops] flops have neither clock"
  foreach name [lrange [lsort -dictionary $unclocked] 0 4] {
    puts "    $name"
  }
} else {
  puts "  all [llength $flops] flops are clocked by [join $clocks { or }]"
}

set flop_entries {}
foreach clock $clocks {
  set pins [dict get $flops_of $clock]
  if {$clock ni $built} {
    unmeasured skew_$clock "no clock tree on $clock"
    unmeasured insertion_flop_$clock "no clock tree on $clock"
    continue
  }
  if {[llength $pins] == 0} {
    unmeasured skew_$clock "no flops on $clock"
    unmeasured insertion_flop_$clock "no flops on $clock"
    continue
  }
  set entries {}
  set missing 0
  foreach pin $pins {
    set value [insertion $pin]
    if {$value eq ""} {
      incr missing
      continue
    }
    lappend entries [list $value [get_full_name $pin] $clock]
  }
  if {$missing} {
    unmeasured skew_$clock "$missing flop clock pins have no arrival"
    unmeasured insertion_flop_$clock "$missing flop clock pins have no arrival"
    continue
  }
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  figure skew_$clock [expr {$latest - $earliest}] $max_skew \
    [format "%d flops, %.1f to %.1f ps, %s" [llength $entries] $earliest $latest $parasitics]
  figure insertion_flop_$clock $latest $max_insertion "$latest_pin, $parasitics"
  puts "  earliest $clock flop: $earliest_pin"
  set drive [port_drive $clock]
  if {$drive ne ""} {
    puts [format "  %s port drive: %.1f ps of every insertion delay, included" $clock $drive]
  }
  set flop_entries [concat $flop_entries $entries]
}
if {[llength $flop_entries]} {
  worst_list "worst flop insertion" $flop_entries 5
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The macros' Liberty is typical only and stands in at SS, so these
# figures are estimates.
set sram_entries {}
set sram_pins 0
set sram_missing {}
foreach macro [flow_macros] {
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk wclk rclk}} continue
    incr sram_pins
    set name  [$macro getName]/$pin_name
    set pin   [sta::find_pin $name]
    set clock ""
    set value ""
    if {$pin ne "NULL" && $pin ne ""} {
      set clock [lmap object [get_property $pin clocks] {get_name $object}]
      set value [insertion $pin]
    }
    if {[llength $clock] != 1 || $clock ni $built || $value eq ""} {
      if {$pin ne "NULL" && $pin ne ""} {
        set name [get_full_name $pin]
      }
      lappend sram_missing "$name ([expr {$clock eq {} ? {no clock} : $clock}])"
      continue
    }
    lappend sram_entries [list $value [get_full_name $pin] $clock $macro]
  }
}
if {$sram_pins == 0} {
  unmeasured insertion_sram "no SRAM clock pins"
} elseif {[llength $sram_missing]} {
  unmeasured insertion_sram "[llength $sram_missing] SRAM clock pins without a built tree or arrival"
  foreach entry [lrange $sram_missing 0 4] {
    puts "    $entry"
  }
} else {
  set worst [lindex [lsort -real -decreasing -index 0 $sram_entries] 0]
  figure insertion_sram [lindex $worst 0] $max_insertion \
    "estimate, $sram_pins pins, [lindex $worst 1], $parasitics"
  worst_list "worst SRAM clock pin insertion (estimate)" $sram_entries 5

  # The clock arrivals of the registers that drive a macro's inputs, found
  # backwards through buffers and logic
  proc input_register_arrivals {macro} {
    set arrivals {}
    set queue {}
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
        lappend queue [list [$iterm getNet] 0]
      }
    }
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net depth
      if {$net eq "NULL" || [dict exists $seen $net] || $depth > 12} continue
      dict set seen $net 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          set arrival [insertion [sta::find_pin [$inst getName]/CLK]]
          if {$arrival ne ""} {
            lappend arrivals $arrival
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
    return $arrivals
  }

  # Each SRAM clock pin against the mean clock arrival at the registers that
  # drive its inputs, which the plan keeps within about 20 ps for the
  # macros' hold (reported, not judged)
  set offsets {}
  foreach entry $sram_entries {
    lassign $entry value name clock macro
    set arrivals [input_register_arrivals $macro]
    if {![llength $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend offsets [list [expr {abs($value - $mean)}] $name [format "%+.1f ps against %d registers" [expr {$value - $mean}] [llength $arrivals]]]
  }
  if {[llength $offsets]} {
    set sorted [lsort -real -decreasing -index 0 $offsets]
    puts [format "FIGURE %-24s %8.1f ps  info  aim about 20 ps  %s, %s" sram_input_offset \
      [lindex $sorted 0 0] [lindex $sorted 0 1] $parasitics]
    puts "  SRAM clock pins against the mean arrival at their input registers"
    foreach entry [lrange $sorted 0 4] {
      puts [format "    %s  %s" [lindex $entry 2] [lindex $entry 1]]
    }
  }
}

finish
