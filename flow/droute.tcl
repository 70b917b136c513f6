# ============================================================================
# droute.tcl               Detailed route and fill
# ============================================================================

# Global route and the repairs in both modes are done (route.tcl,
# hold_shift.tcl); the guides come with the database.
set checkpoint 9_2_shift.odb
source flow/backend.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A violation after detailed routing stops the stage.
detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1
write_db $out/9_3_droute.odb

if {[check_antennas -report_file $reports/9_antenna.txt]} {
  error "route: antenna violations after detailed route"
}

set markers 0
if {[file exists $reports/9_route_drc.rpt]} {
  set file [open $reports/9_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route: $markers DRC markers after detailed route"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out/9_route.odb
