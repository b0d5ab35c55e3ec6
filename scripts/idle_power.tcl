# ============================================================================
# idle_power.tcl  Standard-cell power of Zermatt-CLP from simulated activity
# ============================================================================

proc power_fail {message} {
  puts "POWER FAIL $message"
  exit 1
}

foreach name {ZCLP_POWER_ODB ZCLP_POWER_SDC ZCLP_POWER_SCOPE ZCLP_POWER_WINDOWS} {
  if {![info exists ::env($name)]} {
    power_fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Design at the typical corner
# ============================================================================

set libraries {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      power_fail "[llength $found] typical libraries for $group $vt"
    }
    lappend libraries {*}$found
  }
}
# The SRAM views are typical only
foreach macro {fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(ZCLP_POWER_ODB)
read_sdc $::env(ZCLP_POWER_SDC)
if {[info exists ::env(ZCLP_POWER_SPEF)] && $::env(ZCLP_POWER_SPEF) ne ""} {
  read_spef $::env(ZCLP_POWER_SPEF)
  puts "power: parasitics from $::env(ZCLP_POWER_SPEF)"
} else {
  puts "power: no SPEF, wire loads estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells -quiet [$inst getName]]
  }
}
if {[llength $macros] != 20} {
  power_fail "[llength $macros] macro instances found, 20 expected"
}

# ============================================================================
# Power of each window
# ============================================================================

source [file join [file dirname [info script]] idle_breakdown.tcl]
set scene [sta::cmd_scene]
foreach {window saif} $::env(ZCLP_POWER_WINDOWS) {
  if {![file exists $saif]} {
    power_fail "no activity file $saif"
  }
  puts "power: window $window from $saif"
  read_saif -scope $::env(ZCLP_POWER_SCOPE) $saif
  report_power

  set design [sta::design_power $scene]
  set total [lindex $design 3]
  set macro_total 0.0
  foreach inst $macros {
    set macro_total [expr {$macro_total + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  set cells [expr {$total - $macro_total}]
  puts [format "power: %-10s total %.4f mW  macros %.4f mW  standard cells %.4f mW" \
          $window [expr {$total * 1e3}] [expr {$macro_total * 1e3}] [expr {$cells * 1e3}]]
  puts [format "POWER %s %.6f" $window [expr {$cells * 1e3}]]
  idle_breakdown::report $window $scene
}
