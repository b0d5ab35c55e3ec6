# ============================================================================
# stage_report.tcl  Worst arrival at the registers of each pipeline stage
# ============================================================================

# A stage is found from the load enable of its clock gate. FP_STAGE_ENABLES
# pairs enable nets with stage labels, and the ungated registers of the valid
# pipeline are labelled valid.
proc stage_enable { reg } {
  set clock_net [get_nets -of_objects [get_pins [get_full_name $reg]/CLK]]
  foreach pin [get_pins -of_objects $clock_net] {
    if { [get_property $pin direction] == "output" } {
      set gate [get_full_name [get_cells -of_objects $pin]]
      return [get_full_name [get_nets -of_objects [get_pins $gate/ENA]]]
    }
  }
  return clk
}

set labels [dict create clk valid]
foreach {enable label} $::env(FP_STAGE_ENABLES) {
  dict set labels $enable $label
}
set stage_pins [dict create]
foreach reg [all_registers -cells] {
  set enable [stage_enable $reg]
  set label [expr { [dict exists $labels $enable] ? [dict get $labels $enable] : $enable }]
  dict lappend stage_pins $label [get_pins [get_full_name $reg]/D]
}
puts "stage      registers  arrival(ps)  slack(ps)  startpoint"
foreach label [lsort -dictionary [dict keys $stage_pins]] {
  set pins [dict get $stage_pins $label]
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  set start [get_full_name [get_property $path startpoint]]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "%-10s %9d  %11.1f  %9.1f  %s" $label [llength $pins] \
    $arrival [get_property $path slack] $start]
}
