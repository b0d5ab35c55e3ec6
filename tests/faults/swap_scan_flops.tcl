# ============================================================================
# swap_scan_flops.tcl  Deliberate test bug: two flops of chain 1 swapped
# ============================================================================
# The 100th and 200th flops of chain 1 trade places: each takes the other's
# scan input and drives the other's successor, so the chain keeps its length
# and polarity and only its order changes. Paths are relative, so that the
# copy of the project is changed and not its source.

set results build/flow/results/asap7/zermatt_clp/base
set chains  build/flow/reports/asap7/zermatt_clp/base/scan_chains.txt
read_db $results/6_final.odb
set block [ord::get_db_block]

set in [open $chains r]
set order {}
set chain ""
foreach line [split [read $in] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain eq "1" && [regexp {^\s+(\S+) flop$} $line -> name]} {
    lappend order $name
  }
}
close $in
if {[llength $order] < 300} {
  error "swap_scan_flops: chain 1 lists [llength $order] flops"
}

proc scan_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "swap_scan_flops: no instance $name"
  }
  $inst findITerm $pin
}

# Each flop's scan input net, and the scan input that its output drives
set first  [lindex $order 99]
set second [lindex $order 199]
set first_next  [scan_iterm [lindex $order 100] SI]
set second_next [scan_iterm [lindex $order 200] SI]
set first_in    [[scan_iterm $first SI] getNet]
set second_in   [[scan_iterm $second SI] getNet]
set first_out   [[scan_iterm $first QN] getNet]
set second_out  [[scan_iterm $second QN] getNet]
if {[$first_next getNet] ne $first_out || [$second_next getNet] ne $second_out} {
  error "swap_scan_flops: a successor is not on its flop's output net"
}

foreach iterm [list [scan_iterm $first SI] [scan_iterm $second SI] $first_next $second_next] {
  $iterm disconnect
}
[scan_iterm $first SI]  connect $second_in
[scan_iterm $second SI] connect $first_in
$first_next  connect $second_out
$second_next connect $first_out
puts "swap_scan_flops: $first and $second swapped in chain 1"

# A new file is moved over the old one, which may be linked to the source
write_db $results/6_final.swapped.odb
file rename -force $results/6_final.swapped.odb $results/6_final.odb
