# ============================================================================
# hold_shift.tcl           Shift-mode hold repair after the tree and at
#                          global route
# ============================================================================

# The fabric and the core registers share clk only in test mode, so the
# chains' links between them, and the paths that cross between the two
# domains, have a hold check only in shift mode. The two modes' constraints
# can't share a session (an input delay with a reference pin can't be
# replaced), so this pass runs in a session of its own after each repair in
# the functional mode: after the tree on placement parasitics (STAGE=cts),
# and at global route (STAGE=grt). The ECO stage then repairs only what
# detailed routing leaves.
set checkpoint $::env(CHECKPOINT)
set stage      $::env(STAGE)
source flow/backend.tcl

if {$stage eq "cts"} {
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
  set_global_routing_layer_adjustment M2 $::env(GRT_M2_ADJUSTMENT)
  global_route -congestion_iterations 100 -congestion_report_file $reports/9_shift_congestion.rpt
  estimate_parasitics -global_routing
} else {
  error "hold_shift: STAGE is cts or grt, not '$stage'"
}

# Read once the parasitics are there, so that the port budgets refer to the
# register nearest the mean arrival on them (route.tcl).
read_constraints shift

proc report_hold {label} {
  puts [format "hold_shift: %s %s, setup %.2f ps, hold %.2f ps, hold TNS %.2f ps, %d hold violations" \
    $::stage $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]
}
report_hold before
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -group_path_count 10 \
  -endpoint_path_count 1 -scenes ff > $reports/${stage}_shift_hold_before.txt

if {$stage eq "grt"} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
if {$stage eq "grt"} {
  global_route -end_incremental -congestion_report_file $reports/9_shift_congestion_repair.rpt
  estimate_parasitics -global_routing
  # The kit has neither antenna rules nor a diode cell, so the repair
  # finds nothing to do; it runs on the final global route.
  repair_antennas
} else {
  estimate_parasitics -placement
}
global_connect
check_placement -verbose
report_hold after
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -group_path_count 10 \
  -endpoint_path_count 1 -scenes ff > $reports/${stage}_shift_hold_after.txt

write_db $out/$::env(RESULT)
