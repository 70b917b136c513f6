# ============================================================================
# global.tcl               Timing-driven global placement and repair
# ============================================================================

set checkpoint 4_pdn.odb
source flow/common.tcl
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY)
write_db $out/5_1_gpl.odb

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate, and repair_design buffers
# such a net as one long chain (1.8 ns here). Its loads are halved by
# location until no group exceeds the fanout, each group is driven by a
# buffer at its centre, and the buffers are grouped the same way up to the
# port.
set block   [ord::get_db_block]
set fanout  $::env(SCAN_EN_FANOUT)
set buffer  [[ord::get_db] findMaster $::env(SCAN_EN_BUFFER)]

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc halve {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points [lmap load $loads {concat $load [centre $load]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [halve [lrange $sorted $half end] $limit]]
}

set root  [$block findNet scan_en]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set level 0
set count 0
while {[llength $loads] > $fanout} {
  set inputs {}
  foreach group [halve $loads $fanout] {
    set points [lmap load $group {centre $load}]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set inst [odb::dbInst_create $block $buffer "scan_en_buffer_${level}_$count"]
    set net  [odb::dbNet_create $block "scan_en_${level}_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    [$inst findITerm A] connect $root
    lappend inputs [$inst findITerm A]
    incr count
  }
  set loads $inputs
  incr level
}
puts "global: scan_en tree of $count buffers in $level levels"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# From here on scan_en is timed as a data input, so that repair sizes its
# tree and sees the shift paths. Sign-off holds it at 0 in the functional
# mode, as the placer did.
unset_case_analysis [get_ports scan_en]

# One tie cell per constant pin, next to its load, in place of the single
# tie cell from synthesis.
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
  lassign $tie cell port
  repair_tie_fanout -separation 0.5 */$cell/$port
}

estimate_parasitics -placement
repair_design
global_connect

write_db $out/5_global.odb

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/5_global_worst.txt
