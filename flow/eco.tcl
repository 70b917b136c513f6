# ============================================================================
# eco.tcl                  Timing ECO on the routed database
# ============================================================================

# The stage runs once in each mode, since the two modes' constraints can't
# share a session. The shift pass repairs hold between the fabric and the
# core registers, which share clk only in test mode.
set checkpoint $::env(CHECKPOINT)
set mode       $::env(MODE)
source flow/backend.tcl
read_constraints $mode
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_count  [sta::max_slew_violation_count]
set cap_count   [sta::max_capacitance_violation_count]
puts [format "eco: $mode before, setup %.2f ps, hold %.2f ps, %d slew and %d capacitance violations" \
  $setup_slack $hold_slack $slew_count $cap_count]

set hold_margin $::env(HOLD_MARGIN)
if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $slew_count == 0 && $cap_count == 0} {
  puts "eco: nothing to repair in $mode"
  write_db $out/$::env(RESULT)
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each pin's net and each cell's master and place are kept, so that only
# the nets that the repair touches lose their wires.
set before {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  dict set before [$inst getName] [list $master {*}[$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    dict set connections "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]
  }
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Cells that kept their master and place are locked, so that the legalizer
# moves only the new and the resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [list $master {*}[$inst getLocation]]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set key "$name/[[$iterm getMTerm] getName]"
    if {$moved || ![dict exists $connections $key] || [dict get $connections $key] ne [$net getName]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/10_eco_${mode}_congestion.rpt

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/10_eco_${mode}_drc.rpt -verbose 1

set markers 0
if {[file exists $reports/10_eco_${mode}_drc.rpt]} {
  set file [open $reports/10_eco_${mode}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: $markers DRC markers after detailed route"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out/$::env(RESULT)
