# ============================================================================
# vt_mix.tcl               Standard-cell count by threshold voltage
# ============================================================================

# Usage: VT_DB=build/pwc/7_place.odb openroad -no_init -exit scripts/vt_mix.tcl

set min_rvt_pct  35.0
set max_slvt_pct 25.0

if {![info exists ::env(VT_DB)] || ![file exists $::env(VT_DB)]} {
  puts "FAIL  vt_mix: no database (set VT_DB)"
  exit 1
}
read_db $::env(VT_DB)

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Tap, fill and decap cells are physical only and stay out of the count.
set counts [dict create RVT 0 LVT 0 SLVT 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  switch -regexp -- $name {
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default          { incr other }
  }
}
set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT] + $other}]
if {$total == 0} {
  puts "FAIL  vt_mix: no standard cells in $::env(VT_DB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "vt_mix: $::env(VT_DB)"
puts [format "  %-6s %8s %8s" Vt cells share]
dict for {vt count} $counts {
  puts [format "  %-6s %8d %7.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts [format "  %-6s %8d %7.1f%%" other $other [expr {100.0 * $other / $total}]]
puts [format "  %-6s %8d" total $total]

set rvt  [expr {100.0 * [dict get $counts RVT] / $total}]
set slvt [expr {100.0 * [dict get $counts SLVT] / $total}]
set failed 0
if {$rvt >= $min_rvt_pct} {
  puts [format "PASS  rvt: %.1f%% (at least %.0f%%)" $rvt $min_rvt_pct]
} else {
  puts [format "FAIL  rvt: %.1f%% (at least %.0f%%)" $rvt $min_rvt_pct]
  set failed 1
}
if {$slvt <= $max_slvt_pct} {
  puts [format "PASS  slvt: %.1f%% (at most %.0f%%)" $slvt $max_slvt_pct]
} else {
  puts [format "FAIL  slvt: %.1f%% (at most %.0f%%)" $slvt $max_slvt_pct]
  set failed 1
}
if {$other} {
  puts "FAIL  other: $other cells of no known Vt"
  set failed 1
}
exit $failed
