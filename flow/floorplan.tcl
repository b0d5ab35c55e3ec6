# ============================================================================
# floorplan.tcl  Core, macros, pins and taps of Zermatt-CLP
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 1_synth.odb

set block [ord::get_db_block]

# ============================================================================
# Core size from the synthesized area
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Width and height are whole multiples of 1.08 um, which is 20 sites and
# 4 rows, so that rows, tracks and straps repeat evenly.
set step   1.08
set util   $::env(ZCLP_CORE_UTIL)
set aspect $::env(ZCLP_ASPECT)
set core_area   [expr {($cell_area + $macro_area) / $util}]
set core_width  [expr {$step * round(sqrt($core_area / $aspect) / $step)}]
set core_height [expr {$step * round($core_width * $aspect / $step)}]

# The outline is frozen at the size that first synthesis gave at RTL freeze,
# so later netlists keep the die that integration planned for
if {$::env(ZCLP_CORE_SIDE) ne ""} {
  set core_width  $::env(ZCLP_CORE_SIDE)
  set core_height $::env(ZCLP_CORE_SIDE)
}
set margin      $::env(ZCLP_CORE_MARGIN)

puts [format "flow: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(ZCLP_ROOT)/flow/fastroute.tcl

set core [$block getCoreArea]
set x0 [flow_um [$core xMin]]
set y0 [flow_um [$core yMin]]
set x1 [flow_um [$core xMax]]
set y1 [flow_um [$core yMax]]

# ============================================================================
# Macro groups
# ============================================================================

set ring_attr [flow_macros u_ring_store.* fakeram_256x128]
set ring_pos  [flow_macros u_ring_store.* fakeram7_256x34]
set clip_pos  [flow_macros u_clip_store.*pos* fakeram7_64x256]
set clip_attr {}
foreach macro [flow_macros u_clip_store.* fakeram7_64x256] {
  if {$macro ni $clip_pos} {
    lappend clip_attr $macro
  }
}
set poly      [flow_macros u_clip_engine.* fakeregfile_64x64]

foreach {group count} {ring_attr 8 ring_pos 4 clip_pos 1 clip_attr 4 poly 3} {
  if {[llength [set $group]] != $count} {
    flow_fail "expected $count macros in $group, found [llength [set $group]]"
  }
}

# Channels between the pin edges of a pair, in um. A ring attribute pair
# needs 12 (534 nets) and a clip attribute pair 30 (1,042 pins).
set channel(fakeram_256x128)   12.0
set channel(fakeram7_64x256)   30.0
set channel(fakeram7_256x34)    8.0
set channel(fakeregfile_64x64) 12.0

set halo         2.0
set group_gap    4.0
set east_margin 15.0
set mouth       16.0

proc macro_width {macro} {
  flow_um [[$macro getMaster] getWidth]
}

proc macro_height {macro} {
  flow_um [[$macro getMaster] getHeight]
}

# Width of a run of mirrored pairs: pin edges face across a channel, and
# the backs of neighbouring pairs abut.
proc run_width {macros} {
  set width 0.0
  foreach {left right} $macros {
    set width [expr {$width + [macro_width $left] + [macro_width $right] \
      + $::channel([[$left getMaster] getName])}]
  }
  return $width
}

# The left macro of a pair is mirrored so that its pins face east, into the
# channel. Returns the channels as {x_left x_right}.
proc place_run {macros x y} {
  set channels {}
  foreach {left right} $macros {
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
    set x [expr {$x + [macro_width $left]}]
    set gap $::channel([[$left getMaster] getName])
    lappend channels [list $x [expr {$x + $gap}]]
    set x [expr {$x + $gap}]
    place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0
    set x [expr {$x + [macro_width $right]}]
  }
  return $channels
}

# ============================================================================
# Macro rows
# ============================================================================

set north_west [lrange $ring_attr 0 3]
set south_west [lrange $ring_attr 4 7]
set north_mid  [lrange $ring_pos 0 1]
set south_mid  [lrange $ring_pos 2 3]
set north_east [lrange $clip_attr 0 1]
set south_east [lrange $clip_attr 2 3]

set west_width [run_width $north_west]
set mid_width  [run_width $north_mid]
set east_width [run_width $north_east]

set west_x $x0
set east_x [expr {$x1 - $east_margin - $east_width}]
set free   [expr {$east_x - $west_x - $west_width - $mid_width - 2 * $group_gap}]
set rows_hold_ring_pos [expr {$free >= 0}]

# place_macro moves a macro by up to half an M4 pitch to put its pins on
# tracks, so the north row is asked for half a pitch low to stay inside.
proc row_y {row height} {
  if {$row eq "north"} {
    return [expr {$::y1 - $height - 0.024}]
  }
  return $::y0
}

# Each row's channels, with the row's edge, for the blockages
set row_channels {}
foreach row {north south} {
  foreach {run x} [list ${row}_west $west_x ${row}_east $east_x] {
    set height [macro_height [lindex [set $run] 0]]
    set y [row_y $row $height]
    foreach span [place_run [set $run] $x $y] {
      lappend row_channels [list $row $span $y [expr {$y + $height}]]
    }
  }
}

if {$rows_hold_ring_pos} {
  set mid_x [expr {$west_x + $west_width + $group_gap + $free / 2}]
  foreach row {north south} {
    set run [set ${row}_mid]
    set height [macro_height [lindex $run 0]]
    set y [row_y $row $height]
    foreach span [place_run $run $mid_x $y] {
      lappend row_channels [list $row $span $y [expr {$y + $height}]]
    }
  }
  puts "flow: ring position macros in the rows"
} else {
  puts "flow: rows are [format %.1f [expr {-$free}]] um too wide, ring position macros go to the band"
}

# ============================================================================
# Centre band
# ============================================================================

# The polygon buffers stand in a column with their pins facing east, and the
# clip position macro faces them from the east, with the clip engine between.
set band_x0 [expr {$west_x + $west_width + $halo + $group_gap}]
set poly_gap 2.16
set poly_height [expr {3 * [macro_height [lindex $poly 0]] + 2 * $poly_gap}]
set clip_gap $channel(fakeram7_64x256)
set cluster_width [expr {[macro_width [lindex $poly 0]] + $clip_gap + [macro_width $clip_pos]}]
set ring_pos_width 0.0
if {!$rows_hold_ring_pos} {
  set ring_pos_width [expr {[run_width [lrange $ring_pos 0 1]] + $group_gap}]
}
set cluster_x [expr {max($band_x0, ($band_x0 + $x1 - $cluster_width - $ring_pos_width) / 2)}]
set centre_y  [expr {($y0 + $y1) / 2}]

# Ring position macros, when moved, stand west of the polygon buffers as two
# stacked pairs.
if {!$rows_hold_ring_pos} {
  set y [expr {$centre_y + $halo}]
  foreach pair [list [lrange $ring_pos 0 1] [lrange $ring_pos 2 3]] {
    place_run $pair $cluster_x $y
    set y [expr {$y - 2 * $halo - [macro_height [lindex $pair 0]]}]
  }
  set cluster_x [expr {$cluster_x + $ring_pos_width}]
}

set y [expr {$centre_y + $poly_height / 2 - [macro_height [lindex $poly 0]]}]
foreach macro $poly {
  place_macro -macro_name [$macro getName] -location [list $cluster_x $y] -orientation MY
  set y [expr {$y - $poly_gap - [macro_height $macro]}]
}
set clip_x [expr {$cluster_x + [macro_width [lindex $poly 0]] + $clip_gap}]
place_macro -macro_name [$clip_pos getName] \
  -location [list $clip_x [expr {$centre_y - [macro_height $clip_pos] / 2}]] -orientation R0

foreach macro [flow_macros] {
  $macro setPlacementStatus FIRM
}
flow_check_macros

# ============================================================================
# Channel blockages
# ============================================================================

# The rows under a blockage are cut as well, so that no tap or endcap lands
# inside it.
proc cut_rows_under {x_lo y_lo x_hi y_hi} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_lo || [$box yMin] >= $y_hi} continue
    if {[$box xMax] <= $x_lo || [$box xMin] >= $x_hi} continue
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set end [expr {$x + [$row getSiteCount] * $spacing}]
    odb::dbRow_destroy $row

    set west_sites [expr {($x_lo - $x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$x + (($x_hi - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

# Only the mouth of each channel, next to the band, takes the registers and
# hold buffers of its macros. The rest is kept free for the pin wiring.
foreach entry $row_channels {
  lassign $entry row span bottom top
  lassign $span left right
  if {$row eq "north"} {
    set bottom [expr {$bottom + $mouth}]
  } else {
    set top [expr {$top - $mouth}]
  }
  set box [lmap um [list $left $bottom $right $top] {flow_dbu $um}]
  odb::dbBlockage_create $block {*}$box
  cut_rows_under {*}$box
}

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
  lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Pins are spread evenly over a span of an edge, alternating between two
# layers of the edge's direction.
proc place_edge {names edge from to layers} {
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list [flow_um [$die xMin]] $along]; set size {0.24 0.032} }
      east  { set location [list [flow_um [$die xMax]] $along]; set size {0.24 0.032} }
      south { set location [list $along [flow_um [$die yMin]]]; set size {0.032 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# West edge, within the band between the ring attribute rows
set west_from [expr {$y0 + [macro_height [lindex $ring_attr 0]] + $halo}]
set west_to   [expr {$y1 - [macro_height [lindex $ring_attr 0]] - $halo}]
place_edge [port_names {vtx_* prim_*}] west $west_from $west_to {M4 M6}

# East edge, over the whole height of the east strip
place_edge [port_names {tri_* rd_*}] east [expr {$y0 + $halo}] [expr {$y1 - $halo}] {M4 M6}

# South edge, with the core clock at the middle and the register port west of it
set pitch 1.08
set middle [expr {($x0 + $x1) / 2}]
set west_of_clk [concat cfg_clk cfg_rst_n [port_names reg_*]]
set east_of_clk [concat rst_n scan_en [port_names {scan_in* scan_out*}]]
place_edge clk south [expr {$middle - $pitch / 2}] [expr {$middle + $pitch / 2}] M5
place_edge [lreverse $west_of_clk] south \
  [expr {$middle - $pitch / 2 - $pitch * [llength $west_of_clk]}] [expr {$middle - $pitch / 2}] M5
place_edge $east_of_clk south \
  [expr {$middle + $pitch / 2}] [expr {$middle + $pitch / 2 + $pitch * [llength $east_of_clk]}] M5

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  flow_fail "pins without a place: $unplaced"
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

report_design_area
orfs_write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
