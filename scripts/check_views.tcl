# ============================================================================
# check_views.tcl  Abstract and timing model against the routed database
# ============================================================================
# ZCLP_CHECK_STEP block measures the routed database at one corner and writes
# its table; ZCLP_CHECK_STEP model reads the abstract and the timing model,
# links them as a one-instance netlist and judges them against that table.

set step    $::env(ZCLP_CHECK_STEP)
set corner  $::env(ZCLP_CHECK_CORNER)
set folder  $::env(ZCLP_CHECK_DIR)
set table   $folder/block_$corner.txt
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc require_file {file} {
  if {![file exists $file]} {
    puts "FAIL  $file does not exist"
    exit 1
  }
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# ============================================================================
# Port plan
# ============================================================================

# Edges and layers of the floorplan's pin plan, the clock that times each
# port, and the budget of the design specification (section 8) that it has
set edge_plan {
  west  {vtx_* prim_*}                                   {M4 M6}
  east  {tri_* rd_*}                                     {M4 M6}
  south {reg_* scan_* clk cfg_clk rst_n cfg_rst_n}       {M5}
}
set periods {clk 1176.0 cfg_clk 5000.0}
set budgets {
  {vtx_* prim_*} clk     470.0
  {tri_* rd_*}   clk     530.0
  {reg_*}        cfg_clk 2500.0
}
# The specification's setup uncertainty, which the model leaves out
set uncertainty 35.0

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_clock {name} {
  expr {[matches $name {reg_* cfg_rst_n}] ? "cfg_clk" : "clk"}
}

proc port_budget {name} {
  foreach {patterns clock budget} $::budgets {
    if {[matches $name $patterns]} {
      return $budget
    }
  }
  return ""
}

proc port_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

# ============================================================================
# Port timing, in the manner of write_timing_model
# ============================================================================

# Setup and hold at an input: data delay against the capture clock's own
# delay and the check's margin, the worst over the paths that its own clock
# captures. An input whose paths all end under a max-delay exception (the
# resets) has no register check and is marked as such.
proc input_timing {port clock} {
  set found {}
  foreach {side key} {max setup min hold} {
    set worst ""
    set excepted 0
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side \
                        -group_path_count 1000 -endpoint_path_count 1] {
      if {[$path_end is_path_delay]} {
        incr excepted
        continue
      }
      if {![$path_end is_check]} continue
      set edge [$path_end target_clk_edge]
      if {$edge eq "NULL" || [get_full_name [$edge clock]] ne $clock} continue
      set data  [ps [$path_end data_arrival_time]]
      set clk   [ps [$path_end target_clk_delay]]
      set check [ps [$path_end margin]]
      set value [expr {$side eq "max" ? $data - $clk + $check : $clk - $data + $check}]
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    if {$worst eq "" && $excepted} {
      set worst exception
    }
    dict set found $key $worst
  }
  return $found
}

# Clock-to-output at every output, the latest arrival from its own clock's
# edge at time 0
proc output_arrivals {} {
  set found {}
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set port  [get_full_name [get_property $path_end endpoint]]
    set clock [get_full_name [get_property $path_end startpoint_clock]]
    if {$clock ne [port_clock $port]} continue
    dict set found $port [ps [$path_end data_arrival_time]]
  }
  return $found
}

# Zero-delay port environment on each port's own clock
proc port_environment {} {
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk cfg_clk}} continue
    set_input_delay 0 -clock [port_clock $name] $port
  }
  foreach port [all_outputs] {
    set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
  }
}

proc input_names {} {
  set names {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk cfg_clk}} {
      lappend names $name
    }
  }
  lsort -dictionary $names
}

# ============================================================================
# Block step
# ============================================================================

if {$step eq "block"} {
  set results $::env(RESULTS_DIR)
  set model_sdc $::env(ZCLP_VIEWS_BUILT)/model_func.sdc
  foreach file [list $results/6_final.odb $results/6_final.spef $model_sdc] {
    require_file $file
  }
  set kit_corner [dict get {SS WC FF BC} $corner]
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
  read_db   $results/6_final.odb
  read_spef $results/6_final.spef

  # The model's constraints without their port delays, loads, derates and
  # uncertainty, which write_timing_model sets aside as well. Port delays with
  # a reference pin can't be replaced in OpenSTA, so they are left out here.
  set measure_sdc $folder/measure_$corner.sdc
  set in  [open $model_sdc r]
  set out [open $measure_sdc w]
  foreach line [split [read $in] "\n"] {
    if {![regexp {^\s*(set_input_delay|set_output_delay|set_load|set_timing_derate|set_clock_uncertainty)\M} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
  set ::clock_tree_built 1
  read_sdc $measure_sdc
  set_propagated_clock [all_clocks]
  port_environment

  set block [ord::get_db_block]
  set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set out [open $table w]

  # Die and pins
  set die [$block getDieArea]
  puts $out [format "die %.3f %.3f %.3f %.3f" \
    [expr {[$die xMin] * $scale}] [expr {[$die yMin] * $scale}] \
    [expr {[$die xMax] * $scale}] [expr {[$die yMax] * $scale}]]
  foreach term [$block getBTerms] {
    set use [string tolower [[$term getNet] getSigType]]
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$term getName] $use \
          [[$box getTechLayer] getName] \
          [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
          [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
      }
    }
  }

  # Clock arrival at the registers, macros left out, as the port budgets of
  # the constraints take it
  foreach clock {clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latencies {}
    dict for {pin corners} $pins {
      lappend latencies [ps [lindex [dict values $corners] 0]]
    }
    if {![llength $latencies]} {
      puts "FAIL  no register arrival for $clock"
      exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $out [format "latency %s %.3f %.3f %.3f %d" $clock \
      [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
  }

  # Port timing
  foreach name [input_names] {
    set clock [port_clock $name]
    set timing [input_timing $name $clock]
    foreach key {setup hold} {
      set value [dict get $timing $key]
      if {$value in {"" exception}} {
        puts $out "$key $name $clock [expr {$value eq {} ? {none} : $value}]"
      } else {
        puts $out [format "%s %s %s %.3f" $key $name $clock $value]
      }
    }
  }
  set arrivals [output_arrivals]
  foreach port [lsort -dictionary [lmap p [all_outputs] {get_full_name $p}]] {
    if {[dict exists $arrivals $port]} {
      puts $out [format "output %s %s %.3f" $port [port_clock $port] [dict get $arrivals $port]]
    } else {
      puts $out "output $port [port_clock $port] none"
    }
  }
  close $out
  puts "check_views: block table $table"
  exit 0
}

if {$step ne "model"} {
  puts "FAIL  unknown step '$step'"
  exit 1
}

# ============================================================================
# Model step: the block's table
# ============================================================================

set lef_file $::env(ZCLP_CHECK_LEF)
set lib_file $::env(ZCLP_CHECK_LIB)
foreach file [list $table $lef_file $lib_file] {
  require_file $file
}

set ref_pins {}
set ref_timing {}
set ref_latency {}
set ref_die {}
set number 0
set in [open $table r]
foreach line [split [read $in] "\n"] {
  incr number
  if {$line eq ""} continue
  set fields [regexp -all -inline {\S+} $line]
  set kind [lindex $fields 0]
  set count [llength $fields]
  if {$kind eq "die" && $count == 5} {
    set ref_die [lrange $fields 1 4]
  } elseif {$kind eq "pin" && $count == 8} {
    dict lappend ref_pins [lindex $fields 1] [lrange $fields 2 7]
  } elseif {$kind eq "latency" && $count == 6} {
    dict set ref_latency [lindex $fields 1] [lrange $fields 2 5]
  } elseif {$kind in {setup hold output} && $count == 4} {
    dict set ref_timing $kind [lindex $fields 1] [lindex $fields 3]
  } else {
    puts "FAIL  line $number of $table not understood: $line"
    exit 1
  }
}
close $in
if {![llength $ref_die] || ![dict size $ref_pins] || [dict size $ref_latency] != 2} {
  puts "FAIL  $table lacks the die, the pins or a clock's latency"
  exit 1
}

# ============================================================================
# Model step: one-instance netlist
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $lef_file
read_liberty $lib_file

set master [[ord::get_db] findMaster zermatt_clp]
if {$master eq "NULL"} {
  puts "FAIL  $lef_file has no macro zermatt_clp"
  exit 1
}

# Buses are declared by their bit range, the way the ports are written
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set base [port_base $name]
  set high 0
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    set high $index
    if {[dict exists $widths $base]} {
      set high [expr {max($high, [dict get $widths $base])}]
    }
    dict set widths $base $high
  } else {
    dict set widths $base -1
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}
set netlist $folder/one_instance_$corner.v
set out [open $netlist w]
puts $out "module views_top ([join [dict keys $widths] {, }]);"
dict for {base high} $widths {
  set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
  puts $out "  [dict get $directions $base] $range$base;"
}
puts $out "  zermatt_clp u_block ([join [lmap base [dict keys $widths] {string cat . $base ( $base )}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design views_top

# ============================================================================
# Abstract
# ============================================================================

proc edge_of {box die} {
  lassign $box x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set edges {}
  if {abs($x0 - $dx0) < 0.001} { lappend edges west }
  if {abs($x1 - $dx1) < 0.001} { lappend edges east }
  if {abs($y0 - $dy0) < 0.001} { lappend edges south }
  if {abs($y1 - $dy1) < 0.001} { lappend edges north }
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}

proc same_shapes {a b} {
  set a [lsort $a]
  set b [lsort $b]
  if {[llength $a] != [llength $b]} {
    return 0
  }
  foreach one $a other $b {
    if {[lindex $one 0] ne [lindex $other 0]} {
      return 0
    }
    foreach x [lrange $one 1 end] y [lrange $other 1 end] {
      if {abs($x - $y) > 0.001} {
        return 0
      }
    }
  }
  return 1
}

if {$corner eq "SS"} {
  set um [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set width  [expr {[$master getWidth] * $um}]
  set height [expr {[$master getHeight] * $um}]
  lassign $ref_die dx0 dy0 dx1 dy1
  if {abs($width - ($dx1 - $dx0)) > 0.001 || abs($height - ($dy1 - $dy0)) > 0.001} {
    fail [format "LEF size %.3f x %.3f um, the die is %.3f x %.3f um" $width $height \
      [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}]]
  } else {
    pass [format "LEF size %.3f x %.3f um equals the die" $width $height]
  }

  # Pins, each against the routed database's shapes and the pin plan
  set lef_pins {}
  set lef_use {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        lappend shapes [list [$layer getName] [expr {[$box xMin] * $um}] [expr {[$box yMin] * $um}] \
          [expr {[$box xMax] * $um}] [expr {[$box yMax] * $um}]]
      }
    }
    dict set lef_pins [$mterm getName] $shapes
    dict set lef_use [$mterm getName] [string tolower [$mterm getSigType]]
  }

  set placed 0
  foreach name [lsort -dictionary [dict keys $ref_pins]] {
    if {![dict exists $lef_pins $name]} {
      fail "pin $name of the database is not in the LEF"
      continue
    }
    set reference [lmap entry [dict get $ref_pins $name] {lrange $entry 1 end}]
    set use [lindex [dict get $ref_pins $name] 0 0]
    set shapes [dict get $lef_pins $name]
    if {![same_shapes $shapes $reference]} {
      fail "pin $name: its [llength $shapes] LEF shapes differ from the [llength $reference] of the database"
    }
    if {$use in {power ground}} continue

    set planned ""
    set layers {}
    foreach {edge patterns plan_layers} $edge_plan {
      if {[matches $name $patterns]} {
        set planned $edge
        set layers $plan_layers
      }
    }
    foreach shape $shapes {
      set edge [edge_of [lrange $shape 1 4] $ref_die]
      if {$edge ne $planned || [lindex $shape 0] ni $layers} {
        fail "pin $name is on the $edge edge on [lindex $shape 0], planned $planned on [join $layers { or }]"
      }
    }
    if {$name eq "clk"} {
      set middle [expr {([lindex $ref_die 0] + [lindex $ref_die 2]) / 2}]
      lassign [lrange [lindex $shapes 0] 1 4] x0 y0 x1 y1
      if {abs(($x0 + $x1) / 2 - $middle) > 5.0} {
        fail [format "clk is %.1f um from the middle of the south edge" [expr {($x0 + $x1) / 2 - $middle}]]
      }
    }
    incr placed
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $ref_pins $name]} {
      fail "LEF pin $name is not in the database"
    }
  }
  pass "$placed signal pins checked against the database and the pin plan"

  # Supply pins
  foreach {name use} {VDD power VSS ground} {
    if {![dict exists $lef_pins $name]} {
      fail "supply pin $name is not in the LEF"
      continue
    }
    set layers [lsort -unique [lmap shape [dict get $lef_pins $name] {lindex $shape 0}]]
    set count [llength [dict get $lef_pins $name]]
    if {[dict get $lef_use $name] ne $use} {
      fail "supply pin $name has use [dict get $lef_use $name], not $use"
    } elseif {$layers ne "M9"} {
      fail "supply pin $name has shapes on [join $layers {, }], not M9 alone"
    } else {
      pass "supply pin $name, $use, $count shapes on M9"
    }
  }

  # Obstructions over every routing layer that the block uses
  set obstructed {}
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} {
      lappend missing $layer
    }
  }
  if {[llength $missing]} {
    fail "the LEF has no obstruction on [join $missing {, }]"
  } else {
    pass "obstructions on M1 to M9"
  }

  # The LEF's pins against the Liberty model's
  set lib_cell [get_lib_cells */zermatt_clp]
  set lib_ports {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    dict set lib_ports [get_full_name $lib_pin] [get_property $lib_pin direction]
  }
  set mismatched 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $lib_ports $name]} {
      fail "LEF pin $name is not in the Liberty model"
      incr mismatched
    } elseif {[dict get $lib_ports $name] ne $direction} {
      fail "pin $name is $direction in the LEF and [dict get $lib_ports $name] in the Liberty model"
      incr mismatched
    }
  }
  if {!$mismatched} {
    pass "every signal pin of the LEF is in the Liberty model with its direction"
  }
}

# ============================================================================
# Model step: port timing
# ============================================================================

# The clocks are propagated, since with ideal clocks OpenSTA takes the
# model's insertion delay off its clock-to-output. The model counts each
# output pin's capacitance, the block's own net, in the load, so the ports
# carry no more and its table gives the block's figure.
foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
port_environment

set in [open $lib_file r]
set lib_text [read $in]
close $in
set loads {}
foreach {match name load} [regexp -all -inline \
    {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output\s*;\s*capacitance\s*:\s*([-0-9.eE]+)\s*;} $lib_text] {
  dict set loads $name $load
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $loads $name]} {
    puts "FAIL  the Liberty model states no capacitance for output $name"
    exit 1
  }
}
set_load 0 [all_outputs]

proc close_to {value reference} {
  expr {abs($value - $reference) <= max(0.5, 0.01 * abs($reference))}
}

set model_timing {}
foreach name [input_names] {
  set timing [input_timing $name [port_clock $name]]
  foreach key {setup hold} {
    dict set model_timing $key $name [dict get $timing $key]
  }
}
set arrivals [output_arrivals]
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict set model_timing output $name [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : ""}]
}

# Model against the block, and the worst of each kind for the record
set compared 0
set excepted {}
set off 0
set worst_error 0.0
set summary {}
foreach key {setup hold output} {
  foreach name [lsort -dictionary [dict keys [dict get $ref_timing $key]]] {
    set reference [dict get $ref_timing $key $name]
    if {![dict exists $model_timing $key $name]} {
      fail "$key at $name is in the block's table and not in the model"
      continue
    }
    set value [dict get $model_timing $key $name]
    if {$reference eq "exception"} {
      dict lappend excepted $key $name
      continue
    }
    if {$reference eq "none"} {
      if {$value ne ""} {
        fail [format "%s at %s is %.1f ps in the model, and the block has no path" $key $name $value]
      }
      continue
    }
    if {$value eq ""} {
      fail [format "%s at %s is %.1f ps in the block, and the model has no arc" $key $name $reference]
      continue
    }
    incr compared
    set error [expr {$value - $reference}]
    if {abs($error) > abs($worst_error)} {
      set worst_error $error
    }
    if {![close_to $value $reference]} {
      incr off
      if {$off <= 10} {
        fail [format "%s at %s is %.2f ps in the model and %.2f ps in the block" $key $name $value $reference]
      }
    }
    set group "$key [port_base $name]"
    if {![dict exists $summary $group] || $value > [lindex [dict get $summary $group] 1]} {
      dict set summary $group [list $name $value $reference]
    }
  }
}
if {$off > 10} {
  fail "[expr {$off - 10}] more figures differ"
}
if {$compared == 0} {
  fail "no figure of the model could be compared"
} elseif {$off == 0} {
  pass [format "%d setup, hold and clock-to-output figures within 1%% or 0.5 ps of the block, worst difference %.3f ps" \
    $compared $worst_error]
}

# ============================================================================
# Model step: budgets
# ============================================================================

# The neighbours' registers are clocked at the mean arrival of this block's
# registers, so the model's figures, taken at the clock pin, are moved by it.
# Setup at an input and clock-to-output (at 10 fF) leave the budget and the
# setup uncertainty within the period; an input's hold must not exceed the
# mean arrival, since the neighbours' minimum delay is zero.
set_load 10 [all_outputs]
set loaded [output_arrivals]
set budget_rows {}
set over 0
foreach name [lsort -dictionary [concat [input_names] [lmap p [all_outputs] {get_full_name $p}]]] {
  set budget [port_budget $name]
  if {$budget eq ""} continue
  set clock  [port_clock $name]
  set period [dict get $periods $clock]
  set mean   [lindex [dict get $ref_latency $clock] 1]
  set rows {}
  if {[dict exists $model_timing setup $name]} {
    set setup [dict get $model_timing setup $name]
    set hold  [dict get $model_timing hold $name]
    if {$setup eq "" || $hold eq ""} {
      fail "input $name has no setup or hold arc in the model"
      continue
    }
    lappend rows [list setup [expr {$setup + $mean}] [expr {$period - $budget - $uncertainty}]]
    lappend rows [list hold [expr {$hold - $mean}] 0.0]
  } else {
    if {![dict exists $loaded $name]} {
      fail "output $name has no clock-to-output arc in the model"
      continue
    }
    lappend rows [list output [expr {[dict get $loaded $name] - $mean}] [expr {$period - $budget - $uncertainty}]]
  }
  foreach row $rows {
    lassign $row kind value limit
    # Setup and clock-to-output are judged at SS, hold at SS and FF
    if {$kind ne "hold" && $corner ne "SS"} continue
    set group "$kind [port_base $name]"
    set slack [expr {$limit - $value}]
    if {![dict exists $budget_rows $group] || $slack < [lindex [dict get $budget_rows $group] 3]} {
      dict set budget_rows $group [list $name $value $limit $slack]
    }
    if {$slack < 0} {
      incr over
      if {$over <= 10} {
        fail [format "%s at %s is %.1f ps from the mean register clock, over %.1f ps" $kind $name $value $limit]
      }
    }
  }
}
if {![dict size $budget_rows]} {
  fail "no port was judged against its budget"
} elseif {$over == 0} {
  pass "every budgeted port within its budget at $corner"
}

# ============================================================================
# Model step: insertion delay and record
# ============================================================================

set insertion {}
foreach clock {clk cfg_clk} {
  set values {}
  foreach {kind pattern} {min {min_clock_tree_path} max {max_clock_tree_path}} {
    set arc [string cat {pin\("} $clock {"\).*?timing_type : } $pattern \
      {;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
    set found [regexp -inline $arc $lib_text]
    if {![llength $found]} {
      fail "the Liberty model states no $kind insertion delay for $clock"
      lappend values none
    } else {
      lappend values [lindex $found 1]
    }
  }
  dict set insertion $clock $values
  lassign [dict get $ref_latency $clock] low mean high registers
  if {"none" ni $values} {
    pass [format "%s insertion %.1f to %.1f ps in the model; registers of the block %.1f to %.1f ps, mean %.1f ps (%d)" \
      $clock {*}$values $low $high $mean $registers]
  }
}

# A run on a planted fault keeps its record apart
set record $folder/summary_$corner.txt
if {[info exists ::env(ZCLP_CHECK_SUMMARY)]} {
  set record $::env(ZCLP_CHECK_SUMMARY)
}
set out [open $record w]
puts $out "# Model $lib_file against the routed database at $corner (ps)"
puts $out [format "%-8s %-12s %-16s %10s %10s" figure port worst model block]
dict for {group entry} $summary {
  lassign $group key base
  lassign $entry name value reference
  puts $out [format "%-8s %-12s %-16s %10.2f %10.2f" $key $base $name $value $reference]
}
puts $out ""
puts $out [format "%-8s %-12s %-16s %10s %10s %10s" budget port worst figure limit slack]
dict for {group entry} $budget_rows {
  lassign $group key base
  lassign $entry name value limit slack
  puts $out [format "%-8s %-12s %-16s %10.1f %10.1f %10.1f" $key $base $name $value $limit $slack]
}
dict for {key names} $excepted {
  puts $out "$key not compared, under a max-delay exception only: [join $names {, }]"
}
puts $out ""
dict for {clock values} $insertion {
  lassign [dict get $ref_latency $clock] low mean high registers
  puts $out [format "insertion %-8s model %s to %s, block registers %.1f to %.1f, mean %.1f" \
    $clock {*}$values $low $high $mean]
}
close $out
puts [exec cat $record]

if {$failures} {
  puts "check_views: FAIL, $failures failures at $corner for $lef_file and $lib_file"
  exit 1
}
puts "check_views: PASS at $corner for $lef_file and $lib_file"
exit 0
