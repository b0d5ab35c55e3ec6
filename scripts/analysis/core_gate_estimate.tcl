# ============================================================================
# core_gate_estimate.tcl  What-if: a core gate cloned in place of the H3 buffers
# ============================================================================
# An estimate, not a check. On a tree-stage database and the idle-power run's
# pin activity of one window, each H3 buffer's unit-gate clock pins are moved
# to a new clock gate (GATE_MASTER) at the buffer's place, and the buffer is
# removed, or kept and resized (SMALL_MASTER) where other sinks remain. The
# clone's enable stands for the OR of the unit enables: in the idle window it
# is wired to one unit gate's enable, since every unit gate's output is
# quiet through that window; its activity and that of the unit gates' clock
# pins are then annotated from a small SAIF written here. Placement
# estimates, typical corner, the idle-power run's libraries.
# Environment: FLOW_HOME, ZCLP_EST_ODB, ZCLP_EST_SDC, SAIF, WINDOW (idle or
# sustained), GATE_MASTER, SMALL_MASTER (may be empty), ZCLP_EST_DIR.
# Used for runs/idle_breakdown.rst, section 4.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} { foreach group {AO INVBUF OA SEQ SIMPLE} { read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] } }
foreach macro {fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $::env(ZCLP_EST_ODB)
read_sdc $::env(ZCLP_EST_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
proc master {n} { set m [$::db findMaster $n]; if {$m eq "NULL"} {error "no master $n"}; return $m }
set gate_master $::env(GATE_MASTER)
set small_master $::env(SMALL_MASTER)
set new_gates {}
set unit_clk_pins {}
set ungated_h3 {}
set n 0
foreach inst [$block getInsts] {
  if {![string match clkt_h3_* [$inst getName]]} continue
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set gate_pins {}
  set other 0
  foreach it [$out_net getITerms] {
    if {[$it getIoType] ne "INPUT"} continue
    if {[string match *_cg.u_icg* [[$it getInst] getName]] && [[$it getMTerm] getName] eq "CLK"} { lappend gate_pins $it } else { incr other }
  }
  if {[llength $gate_pins] == 0} continue
  set g [odb::dbInst_create $block [master $gate_master] "est_core_cg_[incr n]"]
  lassign [$inst getLocation] x y
  $g setLocation $x $y
  $g setPlacementStatus PLACED
  [$g findITerm CLK] connect $in_net
  # In idle every unit enable is 0, and so is their OR: the enable and test
  # enable of one unit gate stand in for it
  set ref [$block findInst u_intake_cg.u_icg]
  if {$::env(WINDOW) eq "idle"} {
    [$g findITerm ENA] connect [[$ref findITerm ENA] getNet]
  } else {
    # sustained: taken as always open (rst_n is 1 through the window)
    [$g findITerm ENA] connect [[$block findBTerm rst_n] getNet]
  }
  [$g findITerm SE] connect [[$ref findITerm SE] getNet]
  set gnet [odb::dbNet_create $block "est_core_gclk_$n"]
  [$g findITerm GCLK] connect $gnet
  foreach it $gate_pins { $it disconnect; $it connect $gnet; lappend unit_clk_pins "[[$it getInst] getName]/CLK" }
  lappend new_gates $g
  if {$other == 0} {
    # the H3 buffer drives nothing now
    foreach it [$inst getITerms] { if {[$it getSigType] eq "SIGNAL"} { $it disconnect } }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  } else {
    lappend ungated_h3 $inst
    if {$small_master ne ""} { $inst swapMaster [master $small_master] }
  }
}
puts "est: [llength $new_gates] core-gate clones ($gate_master), [llength $ungated_h3] H3 buffers kept for ungated sinks ($small_master)"
estimate_parasitics -placement
read_saif -scope zermatt_clp_tb/dut/u_netlist $::env(SAIF)
set gpins [lmap g $new_gates {sta::find_pin "[$g getName]/GCLK"}]
set epins [concat [lmap g $new_gates {sta::find_pin "[$g getName]/ENA"}] [lmap g $new_gates {sta::find_pin "[$g getName]/SE"}]]
set cpins [lmap p $unit_clk_pins {sta::find_pin $p}]
set_power_activity -pins $epins -activity 0 -duty 0
if {1} {
  set hf [open $::env(SAIF) r]; set head [read $hf 4000]; close $hf
  regexp {\(DURATION ([0-9]+)\)} $head -> duration
  regexp {\(clk \(T0 [0-9]+\) \(T1 [0-9]+\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC ([0-9]+)\)} $head -> clk_tc
  set gclk_tc [expr {$::env(WINDOW) eq "idle" ? 0 : $clk_tc}]
  puts "est: window $::env(WINDOW), duration $duration ps, clk toggles $clk_tc, core gate output toggles $gclk_tc"
  set f [open $::env(ZCLP_EST_DIR)/est_$::env(WINDOW).saif w]
  puts $f "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n(TIMESCALE 1ps)\n(DURATION $duration)\n (INSTANCE zermatt_clp_tb\n  (INSTANCE dut\n   (INSTANCE u_netlist"
  foreach g $new_gates {
    regexp {_([0-9]+)$} [$g getName] -> k
    puts $f "    (INSTANCE [$g getName]\n     (NET"
    foreach pin {CLK ENA GCLK SE} {
      set tc [expr {$pin eq "CLK" ? $clk_tc : ($pin eq "GCLK" ? $gclk_tc : 0)}]
      set t1 [expr {$pin eq "ENA" && $gclk_tc > 0 ? $duration : 0}]
      puts $f "      ($pin (T0 [expr {$duration - $t1}]) (T1 $t1) (TZ 0) (TX 0) (TB 0) (TC $tc))"
    }
    puts $f "     )\n    )"
  }
  foreach p $unit_clk_pins {
    set iname [file dirname $p]
    puts $f "    (INSTANCE [string map {[ \\\\\[ ] \\\\\]} $iname]\n     (NET\n      (CLK (T0 $duration) (T1 0) (TZ 0) (TX 0) (TB 0) (TC $gclk_tc))\n     )\n    )"
  }
  puts $f "   )\n  )\n )\n)"
  close $f
  read_saif -scope zermatt_clp_tb/dut/u_netlist $::env(ZCLP_EST_DIR)/est_$::env(WINDOW).saif
  # every unit gate is closed through the idle window (their GCLK nets do not switch), so the OR is 0
  set_power_activity -pins [concat $gpins $cpins] -activity 0 -duty 0
}
report_power
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set macro 0.0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set macro [expr {$macro + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}] } }
puts [format "est: %s standard cells %.4f mW" $::env(WINDOW) [expr {($total-$macro)*1e3}]]
set p 0.0; foreach g $new_gates { set p [expr {$p + [lindex [sta::instance_power [sta::find_instance [$g getName]] $scene] 3]}] }
set q 0.0; foreach b $ungated_h3 { set q [expr {$q + [lindex [sta::instance_power [sta::find_instance [$b getName]] $scene] 3]}] }
puts [format "est: %s core-gate clones %.4f mW, H3 buffers kept %.4f mW" $::env(WINDOW) [expr {$p*1e3}] [expr {$q*1e3}]]
