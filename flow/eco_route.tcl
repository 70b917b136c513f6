# ============================================================================
# eco_route.tcl            Route pass of the release 1.2 ECO
# ============================================================================

# Routes the nets that an ECO round left without wires, and only those,
# then puts the fillers back. Release 1.1's route pass (eco.tcl) also
# reroutes every net of the cells within two rows of them, since the router
# once stopped on DRT-1231 at an untouched pin. Here that happens only when
# ECO_NEIGHBOURS is 1, the setting of the make rule's second try after a
# failed first one.
#   CHECKPOINT      database, relative to OUT
#   ECO_NEIGHBOURS  0 or 1
#   RESULT          database written, relative to OUT
set checkpoint $::env(CHECKPOINT)
set corners    {ss}
source flow/backend.tcl

proc open_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set nets [open_nets $block]
set clock 0
foreach net $nets {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock
  }
}
puts "eco_route: [llength $nets] nets to route, $clock of them clock nets"

# ----------------------------------------------------------------------------
# Neighbours (second try only)
# ----------------------------------------------------------------------------

if {$::env(ECO_NEIGHBOURS)} {
  set dbu  [$block getDbUnitsPerMicron]
  set near [expr {round(1.08 * $dbu)}]
  set zones {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend zones [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
        [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
    }
  }
  set cleared 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set hit 0
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set hit 1
        break
      }
    }
    if {!$hit} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  puts "eco_route: $cleared neighbouring nets to route again"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

if {[llength $nets]} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  detailed_route -output_drc $reports/[file rootname $::env(RESULT)]_drc.rpt -verbose 1

  set file [open $reports/[file rootname $::env(RESULT)]_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "eco_route: $markers DRC markers after detailed route"
}
set left [llength [open_nets $block]]
if {$left} {
  error "eco_route: $left nets still without wires"
}

set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
if {!$fillers} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
write_db $out/$::env(RESULT)
