# ============================================================================
# eco_clock.tcl            Clock-pin slew ECO on a routed database
# ============================================================================

# First round of the release 1.2 ECO. At TT, with the routed database's own
# parasitics and the functional constraints, every clock net whose register
# clock pins see more than ECO_CLOCK_SLEW gets its driving buffer moved to
# the centre of those pins, and only that buffer moves. The input and
# output nets of each moved buffer lose their wires, for the route pass of
# eco.tcl. In release 1.1 the leaf buffers of two pivot pair gates stood
# 20 um west of their ten registers, and the long leaf wire gave 57 ps there.
#   CHECKPOINT      routed database, relative to OUT
#   SPEF            its parasitics
#   ECO_CLOCK_SLEW  slew bar of the round (ps)
#   RESULT          database written, relative to OUT
set checkpoint $::env(CHECKPOINT)
set corners    {tt}
source flow/backend.tcl

read_spef $::env(SPEF)
read_constraints func

set limit [expr {double($::env(ECO_CLOCK_SLEW))}]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock nets over the bar
# ----------------------------------------------------------------------------

proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

set worst_pin ""
set worst_slew 0.0
set nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [pin_slew $pin]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
    dict set nets $net [expr {max($slew, [expr {[dict exists $nets $net] ? [dict get $nets $net] : 0}])}]
  }
}
puts [format "eco_clock: worst clock-pin slew at TT %.2f ps at %s, %d nets over %.1f ps" \
  $worst_slew $worst_pin [dict size $nets] $limit]

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

set moved {}
dict for {name slew} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_clock: net $name is not in the database"
  }
  set driver ""
  set sx 0.0
  set sy 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  if {$driver eq "" || ![[$driver getMaster] isCore] || ![string match BUF* [[$driver getMaster] getName]]} {
    error "eco_clock: net $name over the bar is not driven by a buffer"
  }
  set box [$driver getBBox]
  set x [expr {round($sx / $sinks - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($sy / $sinks - ([$box yMax] - [$box yMin]) / 2.0)}]
  lassign [$driver getLocation] x0 y0
  puts [format "eco_clock: %s (%s) on %s, %.2f ps at %d sinks: from (%.3f, %.3f) toward (%.3f, %.3f)" \
    [$driver getName] [[$driver getMaster] getName] $name $slew $sinks \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $driver setLocation $x $y
  lappend moved $driver
}

# Every other cell is locked, so that the legalizer places only the moved
# buffers.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts [format "eco_clock: %s placed at (%.3f, %.3f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr changed
    }
  }
}
puts "eco_clock: [llength $moved] buffers moved, $changed nets to reroute"

global_route -end_incremental -congestion_report_file $reports/eco_clock_congestion.rpt
global_connect
write_db $out/$::env(RESULT)
