# ============================================================================
# eco_util.tcl  Extraction and timing report of the routed ECO
# ============================================================================

# OpenRCX rewrites the wires of every net that it extracts, in its own path
# order, and the detailed router then reads many of them as broken (on a
# routed gcd, 51 of 441 nets with no ECO at all). The database is therefore
# extracted in an OpenROAD session of its own, and this one reads the SPEF.
proc eco_extract {odb spef} {
  set script $::env(OBJECTS_DIR)/5_eco_extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $script >& $::env(LOG_DIR)/5_eco_extract.log} message]} {
    flow_fail "the extraction of $odb failed: $message"
  }
  # One read without -corner does not annotate the fast corner as sign-off does:
  # on the fix pass the fast corner then read hold at an SRAM address pin
  # 19 ps better than sign-off, and with a read for each corner it matched
  # sign-off to 0.1 ps (fix-pass run record, section 8).
  if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] == 0} {
    flow_fail "eco_extract: CORNERS is not set, so the parasitics can't be read for each corner"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_slacks {} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  return [list $setup $hold]
}

proc eco_report {label} {
  sta::with_output_to_variable text {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
  }
  set setup_ends [llength [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
  set hold_ends [llength [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
  set summary "eco: $label: [string map {"\n" "; "} [string trim $text]]; $setup_ends setup and $hold_ends hold endpoints below 0"
  puts $summary
  return $summary
}
