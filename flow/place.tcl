# ============================================================================
# place.tcl                Detailed placement and timing repair at SS
# ============================================================================

set checkpoint 6_stitch.odb
source flow/common.tcl
read_sdc constraints/func.sdc

# scan_en is timed as a data input here, so that repair buffers its tree and
# sees the shift paths. Sign-off holds it at 0 in the functional mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# buffer_ports leaves out clock inputs and inputs under case analysis, which
# then reach the clock mux and the test logic directly. Each port that still
# meets a cell other than a buffer gets one here. clk gets its entry buffer
# after the tree.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] eq "clk" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -location [list $x $y] \
      -buffer_name port_buffer_$name -net_name port_net_$name
    incr added
  }
}
puts "place: $added more port buffers"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
write_db $out/7_1_detail.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_connect
write_db $out/7_2_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/7_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# The fixed loop runs from register to register through the lanes, the
# inverse square root and the pivot, so scan_en paths stay out of its report.
set macros [get_cells -filter "ref_name =~ fake*" *]
set loop   [get_cells {*u_lane.* *u_isqrt.* *u_pivot.*}]
set paths  "-path_delay max -format full_clock_expanded -fields {fanout cap slew}"
report_checks {*}$paths -sort_by_slack -group_path_count 20 -endpoint_path_count 1 > $reports/7_place_worst.txt
report_checks {*}$paths -from [all_registers] -to $loop -group_path_count 5 > $reports/7_place_loop.txt
report_checks {*}$paths -from $macros -group_path_count 5 > $reports/7_place_sram.txt
report_checks {*}$paths -from [all_inputs -no_clocks] -group_path_count 5 > $reports/7_place_inputs.txt
report_checks {*}$paths -to [all_outputs] -group_path_count 5 > $reports/7_place_outputs.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_place_electrical.txt
