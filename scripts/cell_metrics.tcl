# ============================================================================
# cell_metrics.tcl  Hold-buffer area, SLVT share and utilization
# ============================================================================

source $::env(ZCLP_ROOT)/scripts/flow_util.tcl

proc metrics_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb             [metrics_setting ZCLP_METRICS_ODB ""]
set fault           [metrics_setting ZCLP_METRICS_FAULT ""]
set max_hold_area   [metrics_setting ZCLP_MAX_HOLD_AREA   10]
set max_slvt        [metrics_setting ZCLP_MAX_SLVT        35]
set max_utilization [metrics_setting ZCLP_MAX_UTILIZATION 75]
set failures        0

proc figure {name value limit note} {
  if {$value <= $limit} {
    set verdict ok
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "FIGURE %-24s %8.2f %%   %-4s  limit %s %%  %s" $name $value $verdict $limit $note]
}

proc unmeasured {name reason} {
  incr ::failures
  puts [format "FIGURE %-24s %8s     FAIL  %s" $name - $reason]
}

proc finish {} {
  if {$::failures} {
    puts "cell_metrics: $::failures failures in $::odb"
    exit 1
  }
  puts "cell_metrics: pass for $::odb"
  exit 0
}

# ============================================================================
# Loading
# ============================================================================

if {$odb eq "" || ![file exists $odb]} {
  unmeasured database "database '$odb' does not exist"
  finish
}
read_db $odb
set block [ord::get_db_block]

# ============================================================================
# Injected fault
# ============================================================================

# The fault turns every standard cell that has an SLVT twin into it and
# gives every standard cell a hold-buffer name, in memory only. It shows that
# both shares fail when the cells are there.
if {$fault eq "slvt_hold"} {
  set swapped 0
  set renamed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set twin [[ord::get_db] findMaster [regsub {_(L|R)$} [$master getName] _SL]]
    if {$twin ne "NULL" && $twin ne $master && [$inst swapMaster $twin]} {
      incr swapped
    }
    if {[$inst rename hold_fault_$renamed]} {
      incr renamed
    }
  }
  puts "cell_metrics: fault, $swapped cells swapped to SLVT, $renamed renamed as hold buffers"
} elseif {$fault ne ""} {
  unmeasured fault "unknown fault '$fault'"
  finish
}

# ============================================================================
# Cell census
# ============================================================================

# Taps and fill are counted apart. Hold buffers are the cells that hold
# repair names hold*, and any delay cell (HB*).
set cells      0
set cell_area  0.0
set slvt       0
set hold       0
set hold_area  0.0
set delay      0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch -- [$master getType] {
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  set is_delay [string match HB* $name]
  if {$is_delay} {
    incr delay
  }
  if {[string match hold* [$inst getName]] || $is_delay} {
    incr hold
    set hold_area [expr {$hold_area + $area}]
  }
}

set core [$block getCoreArea]
set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
puts [format "cell_metrics: %s, %d standard cells (%.0f um2), taps %.0f um2, macros %.0f um2, core %.0f um2" \
  $odb $cells $cell_area $tap_area $macro_area $core_area]

# ============================================================================
# Figures
# ============================================================================

if {$cells == 0 || $cell_area <= 0.0} {
  unmeasured hold_area "no standard cells"
  unmeasured slvt_cells "no standard cells"
} else {
  figure hold_area [expr {100.0 * $hold_area / $cell_area}] $max_hold_area \
    [format "%d hold buffers (%d delay cells), %.1f um2" $hold $delay $hold_area]
  figure slvt_cells [expr {100.0 * $slvt / $cells}] $max_slvt \
    [format "%d of %d cells" $slvt $cells]
}

# Taps stand in the rows like any other cell, so they count here
if {$core_area <= 0.0 || $macro_area <= 0.0} {
  unmeasured utilization "no core area or no macros"
} else {
  figure utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $max_utilization \
    "cells, taps and macros over the core, fill excluded"
}

finish
