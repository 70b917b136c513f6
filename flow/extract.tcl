# ============================================================================
# extract.tcl              Parasitics and timing at one corner
# ============================================================================

set checkpoint $::env(CHECKPOINT)
set corners    [list $::env(CORNER)]
source flow/backend.tcl

set stem  [file rootname $checkpoint]
set spef  $::env(SPEF)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has a single set of extraction rules, so both corners get the same
# resistance and capacitance.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# The functional constraints as sign-off reads them, with scan_en held at 0.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

set label ${stem}_$::env(CORNER)
report_clock_latency > $reports/${label}_latency.txt
report_clock_skew -setup >> $reports/${label}_latency.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set paths "-format full_clock_expanded -fields {fanout cap slew}"
report_checks -path_delay max {*}$paths -group_path_count 20 -endpoint_path_count 1 > $reports/${label}_setup.txt
report_checks -path_delay min {*}$paths -group_path_count 20 -endpoint_path_count 1 > $reports/${label}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_electrical.txt
