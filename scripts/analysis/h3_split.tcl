# ============================================================================
# h3_split.tcl  Idle power of the H3 buffers, by whether ungated sinks lie below
# ============================================================================
# An analysis, not a check, on a tree-stage database and the idle-power
# run's idle pin activity. Environment: FLOW_HOME, ZCLP_EST_ODB,
# ZCLP_EST_SDC, SAIF. Used for runs/idle_breakdown.rst, section 2.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} { foreach group {AO INVBUF OA SEQ SIMPLE} { read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] } }
foreach macro {fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $::env(ZCLP_EST_ODB)
read_sdc $::env(ZCLP_EST_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
read_saif -scope zermatt_clp_tb/dut/u_netlist $::env(SAIF)
set scene [sta::cmd_scene]
proc kind {m} { if {[regexp {^(BUF|HB|INV)} $m]} {return buf}; if {[regexp {^ICG} $m]} {return gate}; return sink }
# has_ungated: whether a net reaches a sink through buffers only
proc reach {net} {
  set ungated 0; set gates 0; set sinks 0
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work n]
    foreach it [$n getITerms] {
      if {[$it getIoType] ne "INPUT"} continue
      set inst [$it getInst]; set k [kind [[$inst getMaster] getName]]
      if {$k eq "sink"} { incr ungated; continue }
      if {$k eq "gate"} { incr gates; continue }
      foreach o [$inst getITerms] { if {[$o getIoType] eq "OUTPUT" && [$o getSigType] eq "SIGNAL"} { lappend work [$o getNet] } }
    }
  }
  list $ungated $gates
}
set tot {with 0.0 without 0.0}; set cnt {with 0 without 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkt_h3_* [$inst getName]]} continue
  set out [$inst findITerm Y]
  lassign [reach [$out getNet]] u g
  set p [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set key [expr {$u > 0 ? "with" : "without"}]
  dict set tot $key [expr {[dict get $tot $key] + $p}]
  dict incr cnt $key
}
foreach k {with without} { puts [format "H3 buffers %s ungated sinks below: %d, idle %.4f mW" $k [dict get $cnt $k] [expr {[dict get $tot $k]*1e3}]] }
