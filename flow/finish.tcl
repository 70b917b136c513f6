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
# East VSS strap
# ----------------------------------------------------------------------------

# The M9 straps alternate VDD and VSS at 10.8 um, and the last VSS strap lies
# 15 um west of the FIFO SRAM, whose VSS then dropped 3.17% in the r07
# sign-off. A further VSS strap and pin over the SRAM, tied to every VSS M8
# strap, feeds it from the east. M8 and M9 carry no signals, so the routing
# stays as it is.
set strap_x0 [expr {round($::env(EAST_VSS_X) * [$block getDbUnitsPerMicron])}]
set vss      [$block findNet VSS]
set swire    [lindex [$vss getSWires] 0]
set m9       [[ord::get_db_tech] findLayer M9]
set strap    {}
set vias     {}
foreach box [$swire getWires] {
  if {[$box isVia]} {
    set block_via [$box getBlockVia]
    if {$block_via ne "NULL" && [[$block_via getBottomLayer] getName] eq "M8"} {
      set via $block_via
    }
  } elseif {[[$box getTechLayer] getName] eq "M9" && $strap eq ""} {
    set strap [list [expr {[$box xMax] - [$box xMin]}] [$box yMin] [$box yMax]]
  } elseif {[[$box getTechLayer] getName] eq "M8"} {
    lappend vias [list [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
lassign $strap width y0 y1
set strap_x1 [expr {$strap_x0 + $width}]
odb::dbSBox_create $swire $m9 $strap_x0 $y0 $strap_x1 $y1 STRIPE
foreach point $vias {
  lassign $point m8_end y
  if {$m8_end < $strap_x1} {
    error "finish: a VSS M8 strap ends at [expr {$m8_end / 1000.0}] um, short of the east strap"
  }
  odb::dbSBox_create $swire $via [expr {($strap_x0 + $strap_x1) / 2}] $y STRIPE
}
set pin [odb::dbBPin_create [lindex [$vss getBTerms] 0]]
odb::dbBox_create $pin $m9 $strap_x0 $y0 $strap_x1 $y1
$pin setPlacementStatus FIRM
puts "finish: VSS strap on M9 at x = $::env(EAST_VSS_X) um with [llength $vias] vias to M8"

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------

# Both are written ahead of any extraction, which drops the router's patches
# from the database in memory.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
report_design_area
