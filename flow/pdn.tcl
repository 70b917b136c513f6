# ============================================================================
# pdn.tcl                  Power grid from M1 rails to the M9 pins
# ============================================================================

set checkpoint 3_floorplan.odb
source flow/common.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set rail   $::env(RAIL_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 0.513

# The M8 straps lie in the gaps between M6 strap pairs (offset 2.7 on the
# 5.4 um M6 pitch), so that the stacked vias from M5 pass M6 and M7 without
# touching a strap of the other net. M7 keeps its tracks for signals.
# The M6 and M7 pads of those stacks are as tall as the M8 strap is wide.
# M6.W.2 allows 0.64 um, and 1.6 um straps also left V7 cuts at their edges
# without M7 enclosure, so M8 runs narrower at half the M9 pitch.
set m8_width $::env(M8_WIDTH)
set m8_pitch $::env(M8_PITCH)
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset 2.7

# M9 carries the block's supply pins, and each strap is a feed point. The
# straps come in pairs, VDD to the west and VSS to the east of a centre
# line, so that both rails are fed at the same place. A pair stands over the
# middle of every SRAM column, found by query, and further pairs fill each
# gap so that no two neighbouring pairs, and no die edge and its nearest
# pair, lie more than one M9 pitch apart. A fixed alternating pattern left
# the FIFO SRAM at the east edge 15 um from its nearest VSS strap.
set m9_width $::env(M9_WIDTH)
set m9_pitch $::env(M9_PITCH)
set m9_gap   $::env(M9_PAIR_GAP)
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
set core     [[ord::get_db_block] getCoreArea]
set die      [[ord::get_db_block] getDieArea]
set core_x0  [expr {[$core xMin] / double($dbu)}]
set core_x1  [expr {[$core xMax] / double($dbu)}]
set die_x0   [expr {[$die xMin] / double($dbu)}]
set die_x1   [expr {[$die xMax] / double($dbu)}]
set half     [expr {$m9_width + $m9_gap / 2.0}]

set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend rams [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
if {![llength $rams]} {
  error "pdn: no SRAM macros found"
}

# SRAM columns: macros whose middles lie within half a pitch share a pair.
set centres {}
foreach middle [lsort -real [lmap ram $rams {expr {([lindex $ram 1] + [lindex $ram 2]) / 2.0}}]] {
  if {[llength $centres] && $middle - [lindex $centres end 0] < $m9_pitch / 2.0} {
    lset centres end [list [lindex $centres end 0] {*}[lrange [lindex $centres end] 1 end] $middle]
  } else {
    lappend centres [list $middle $middle]
  }
}
set centres [lmap column $centres {
  set members [lrange $column 1 end]
  expr {[tcl::mathop::+ {*}$members] / [llength $members]}
}]

# Pairs at the die edges where no column lies within a pitch of them.
set west [expr {$core_x0 + $half}]
set east [expr {$core_x1 - $half}]
if {[lindex $centres 0] - $die_x0 > $m9_pitch} {
  set centres [linsert $centres 0 $west]
}
if {$die_x1 - [lindex $centres end] > $m9_pitch} {
  lappend centres $east
}

# Gaps wider than a pitch get evenly spaced pairs.
set pairs [list [lindex $centres 0]]
foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
  set count [expr {int(ceil(($right - $left) / $m9_pitch - 1e-9))}]
  for {set i 1} {$i <= $count} {incr i} {
    lappend pairs [expr {$left + ($right - $left) * $i / $count}]
  }
}

# Each pair must lie inside the core.
set pairs [lmap centre $pairs {expr {min(max($centre, $west), $east)}}]
foreach centre $pairs {
  set offset [expr {$centre - $half - $core_x0}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap -pitch [expr {2.0 * $m9_pitch}] \
    -offset $offset -number_of_straps 1 -nets {VDD VSS}
}
puts "pdn: [llength $pairs] M9 strap pairs at x = [join [lmap c $pairs {format %.2f $c}] {, }] um"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays on V6 and V8 break the cut spacing rules of the deck.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Each SRAM joins the M5 straps that cross its M4 supply pins.
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Both rails cross every SRAM on M9, no two neighbouring straps of a rail
# lie more than a pitch apart, and each die edge has a strap of each rail
# within a pitch. The straps are read back from the database.
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
  set straps [lsort -real -index 0 $straps]
  if {![llength $straps]} {
    error "pdn: no $net strap on M9"
  }
  foreach ram $rams {
    lassign $ram name x0 x1
    set covered 0
    foreach strap $straps {
      if {[lindex $strap 0] >= $x0 && [lindex $strap 1] <= $x1} {
        set covered 1
      }
    }
    if {!$covered} {
      error "pdn: no $net strap on M9 lies over $name ($x0 to $x1 um)"
    }
  }
  set middles [lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0}}]
  if {[lindex $middles 0] - $die_x0 > $m9_pitch || $die_x1 - [lindex $middles end] > $m9_pitch} {
    error "pdn: a die edge lies more than $m9_pitch um from the nearest $net strap on M9"
  }
  foreach left [lrange $middles 0 end-1] right [lrange $middles 1 end] {
    if {$right - $left > $m9_pitch + 0.01} {
      error "pdn: $net straps on M9 at $left and $right um lie more than $m9_pitch um apart"
    }
  }
  puts "pdn: [llength $straps] $net straps on M9, over all [llength $rams] SRAMs"
}


check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/4_pdn.odb
