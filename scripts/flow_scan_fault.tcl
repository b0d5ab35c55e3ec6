# ============================================================================
# flow_scan_fault.tcl  Placed copy with a first stage ahead of a lockup
# ============================================================================

read_db $::env(ZCLP_FAULT_IN)
set block [ord::get_db_block]

# The clk lockup latch and the net that feeds it
set lockup ""
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]
      && [[[$inst findITerm CLK] getNet] getName] eq "clk"} {
    set lockup $inst
    break
  }
}
if {$lockup eq ""} {
  error "flow_scan_fault: no lockup latch on clk"
}
set lockup_d   [$lockup findITerm D]
set lockup_net [$lockup_d getNet]

# The scan_out port that a chain element reaches, through buffers
proc chain_end {inst} {
  for {set steps 0} {$steps < 100000} {incr steps} {
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set queue [list [[$inst findITerm $pin] getNet]]
    set next ""
    while {[llength $queue] && $next eq ""} {
      set queue [lassign $queue net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
        if {([string match SDF* $master] && $mterm eq "SI") || ([string match DLL* $master] && $mterm eq "D")} {
          set next $sink
        } elseif {[string match BUF* $master]} {
          lappend queue [[$sink findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set inst $next
  }
  return ""
}
set lockup_end [chain_end $lockup]

# A clk synchronizer first stage on another chain whose output feeds one
# scan input directly, so that the swap leaves two whole chains
set stage ""
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {(sync|stage)_meta} [$inst getName]]} {
    lappend stages [list [$inst getName] $inst]
  }
}
foreach pair [lsort -index 0 $stages] {
  set inst [lindex $pair 1]
  set qn [$inst findITerm QN]
  if {$qn eq "NULL" || [[[$inst findITerm CLK] getNet] getName] ne "clk"} continue
  set scan_sinks {}
  foreach iterm [[$qn getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_sinks $iterm
    }
  }
  set stage_end [chain_end $inst]
  if {[llength $scan_sinks] == 1 && $stage_end ne $lockup_end} {
    set stage $inst
    set stage_net  [$qn getNet]
    set stage_next [lindex $scan_sinks 0]
    break
  }
}
if {$stage eq ""} {
  error "flow_scan_fault: no clk first stage off the lockup's chain that feeds one scan input"
}

# The first stage moves ahead of the lockup: the latch takes its output, and
# its old successor takes the latch's old input
$lockup_d disconnect
$lockup_d connect $stage_net
$stage_next disconnect
$stage_next connect $lockup_net
puts "flow_scan_fault: [$stage getName] now drives [$lockup getName] (chains of $lockup_end and $stage_end)"

write_db $::env(ZCLP_FAULT_OUT)
