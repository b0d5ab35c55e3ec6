# ============================================================================
# trunk_route_test.tcl  Detailed routing of the clock nets with a rule alone
# ============================================================================
# A short test of a non-default rule on a global-routed database: every
# signal net without a non-default rule is removed with its guides, and the
# detailed router routes the nets that remain, for a few iterations. Its
# violation report shows whether the rule can be routed clean, in minutes
# instead of the hours of the whole design.
#
#   ZCLP_TEST_ODB   global-routed database (5_1_grt.odb of a copy)
#   ZCLP_TEST_RULE  as_built: the rule as the database holds it;
#                   own_width: every layer of the rule at the layer's own width
#   ZCLP_TEST_OUT   folder for the violation report and the database
#
# The test writes the routed database and fails when a net with a rule is
# left unrouted.

set out $::env(ZCLP_TEST_OUT)
file mkdir $out
read_db $::env(ZCLP_TEST_ODB)
set block [ord::get_db_block]

set rules [$block getNonDefaultRules]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
}
# The rule's entry for each routing layer that it names
proc layer_rules {ndr} {
  set found {}
  foreach layer $::layers {
    set rule [$ndr getLayerRule $layer]
    if {$rule ne "NULL"} {
      lappend found $rule
    }
  }
  return $found
}
if {[llength $rules] == 0} {
  puts "trunk_route_test: FAIL, the database has no non-default rule"
  exit 1
}
switch $::env(ZCLP_TEST_RULE) {
  as_built {}
  own_width {
    foreach ndr $rules {
      foreach rule [layer_rules $ndr] {
        $rule setWidth [[$rule getLayer] getWidth]
      }
    }
  }
  default {
    puts "trunk_route_test: FAIL, unknown rule setting $::env(ZCLP_TEST_RULE)"
    exit 1
  }
}
foreach ndr $rules {
  foreach rule [layer_rules $ndr] {
    puts [format "trunk_route_test: rule %s on %s: width %.3f um, spacing %.3f um" \
      [$ndr getName] [[$rule getLayer] getName] \
      [expr {[$rule getWidth] / 1000.0}] [expr {[$rule getSpacing] / 1000.0}]]
  }
}

set kept {}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend kept [$net getName]
    continue
  }
  odb::dbNet_destroy $net
  incr removed
}
puts "trunk_route_test: [llength $kept] nets with a rule kept, $removed nets removed"
puts "trunk_route_test: [join $kept {, }]"

detailed_route -output_drc $out/drc.rpt -or_seed 1 -droute_end_iter 4 -verbose 1
write_db $out/trunk_routed.odb
foreach name $kept {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    puts "trunk_route_test: FAIL, $name has no wire"
    exit 1
  }
}
set markers 0
if {[file exists $out/drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $out/drc.rpt]]]
}
puts "trunk_route_test: $markers violations left ($::env(ZCLP_TEST_RULE))"
