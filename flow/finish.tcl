# ============================================================================
# finish.tcl               Final database, DEF, netlist and constraints
# ============================================================================

set checkpoint 10_eco.odb
set corners    {ss}
source flow/backend.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "finish: $unrouted nets of $checkpoint have no wires"
}

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

# Both are written ahead of any extraction, which drops the router's patches
# from the database in memory.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
report_design_area
