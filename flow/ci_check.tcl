# ============================================================================
# ci_check.tcl             Constraint, macro and supply checks after placement
# ============================================================================

set checkpoint 6_stitch.odb
source flow/common.tcl

set block [ord::get_db_block]
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# Every warning while the SDC is read is a name that matched nothing or a
# command that did not apply, so each one fails the check.
set mode $::env(MODE)
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $log]
result [expr {$warnings == 0}] sdc/$mode "$warnings warnings while reading constraints/$mode.sdc"

# rst_n alone is asynchronous in the functional mode. It has no input delay
# there, only its set_max_delay.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -no_input_delay -no_output_delay
set log [utl::teeStringEnd]
proc count {pattern log} {
  set found 0
  regexp "There (?:is|are) (\[0-9\]+) $pattern" $log -> found
  return $found
}
set missing_inputs [count "input ports? missing set_input_delay" $log]
if {$mode eq "func" && [regexp {missing set_input_delay\.\s+rst_n\s} $log] && $missing_inputs == 1} {
  set missing_inputs 0
}
result [expr {[count "unconstrained endpoints?" $log] == 0}] endpoints/$mode \
  "[count {unconstrained endpoints?} $log] unconstrained endpoints"
result [expr {$missing_inputs == 0}] input_delay/$mode "$missing_inputs inputs without an input delay, rst_n aside in func"
result [expr {[count "output ports? missing set_output_delay" $log] == 0}] output_delay/$mode \
  "[count {output ports? missing set_output_delay} $log] outputs without an output delay"
result [expr {[count "unclocked register" $log] == 0}] clocks/$mode \
  "[count {unclocked register} $log] register clock pins without a clock"
result [expr {[count "combinational loops?" $log] == 0}] loops/$mode "[count {combinational loops?} $log] combinational loops"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 5}] macro_count "[llength $macros] macros"

foreach inst $macros {
  set box [$inst getBBox]
  set legal [expr {[$inst isPlaced] && [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax] \
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set overlaps 0
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    if {![[$other getMaster] isBlock]} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      incr overlaps
    }
  }
  result [expr {$legal && $overlaps == 0}] macro/[$inst getName] \
    "placed [$inst getPlacementStatus] inside the die on the grid, overlapping $overlaps other macros"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {![llength $open_pins]}] supply_pins "[llength $open_pins] supply pins unconnected [lrange $open_pins 0 4]"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  result $ok grid/$net [expr {$ok ? "all shapes and macro pins connected" : $message}]
}

if {$failures} {
  puts "ci_check: $failures item(s) failed"
  exit 1
}
puts "ci_check: all items passed"
