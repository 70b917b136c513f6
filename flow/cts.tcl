# ============================================================================
# cts.tcl                  Clock tree and functional-mode repair at both
#                          corners (shift-mode hold: hold_shift.tcl)
# ============================================================================

set checkpoint 7_place.odb
source flow/backend.tcl

set root_net [[$block findBTerm clk] getNet]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# A macro gate drives the clock pins of one SRAM port. It is placed 3 um
# out from the middle of those pins, just clear of the 2 um halo, on the
# side that faces the logic. An ICGx1 alone would drive the pin's 25 fF with
# a slew of 235 ps at SS, over the SRAM view's 227 ps limit, so a clock
# buffer beside the gate drives the pins.
proc macro_clock_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set macro_gates {}
set gate_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![llength [macro_clock_pins $inst]]} continue
  lappend macro_gates $inst
  dict set gate_pins $inst [macro_clock_pins $inst]
}

foreach inst $macro_gates {
  set xs {}
  set ys {}
  foreach iterm [dict get $gate_pins $inst] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set macro [[lindex [dict get $gate_pins $inst] 0] getInst]
  set box [$macro getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set x [expr {$x + $side * 3 * $dbu}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  set loads [lmap iterm [dict get $gate_pins $inst] {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set name [string map {. _} [$inst getName]]
  insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
    -buffer_cell $::env(CTS_MACRO_BUFFER) -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${name}_buffer -net_name ${name}_net
  puts [format "cts: %s placed at (%.1f, %.1f) with its buffer, beside the clock pins of %s" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$macro getName]]
}

# Each other ICGx1 would drive the wire to the root of its subtree, which
# the builder puts at the middle of the gate's registers (75 ps at SS for
# the engine gate). The gates move there first.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  puts [format "cts: %s moved to (%.1f, %.1f), the middle of its %d loads" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $xs]]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder puts SRAM clock pins on a macro tree of their own, which
# arrives well before the registers. Each SRAM port has its own gate, so the
# gates' clock inputs leave the clock net here and join the register tree
# once it is built. A buffer in front of them would not serve, since the
# builder skips a net that already loads a clock buffer (CTS-0105).
set macro_pins {}
foreach gate $macro_gates {
  set iterm [$gate findITerm CLK]
  if {[$iterm getNet] ne $root_net} {
    error "cts: [$gate getName] is not clocked from the clk port's net"
  }
  lappend macro_pins $iterm
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] macro gates held off the tree"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The tree is built in test mode, where pwc_clk_mux passes clk to the
# fabric registers, so that the builder balances them with the core. In the
# functional mode hclk reaches the same subtree through the mux.
create_clock -name clk -period 943 [get_ports clk]
set_case_analysis 1 [get_ports test_mode]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The builder looks for its dummy loads among the first corner's cells and
# finds no master for them (CTS-0118), so it balances without them.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_SINK_CLUSTER) \
  -sink_clustering_max_diameter $::env(CTS_SINK_DIAMETER) \
  -dont_use_dummy_load
write_db $out/8_1_tree.odb

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

# The builder leaves each leaf buffer at a branch point of its subtree, which
# for a gate whose registers lie in separate clumps can be 30 um from the
# clump it drives (56.9 ps of clock-pin slew at TT in release 1.1). A buffer
# that drives only register clock pins and stands more than
# LEAF_MOVE_DISTANCE from their centre moves there, so the long wire lies on
# the net above, which drives only buffers. A centre inside a macro or its
# halo is left alone, since the legalizer would push the buffer out again.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
set leaf_moves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      set xs {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  if {$distance <= $::env(LEAF_MOVE_DISTANCE)} continue
  set blocked 0
  foreach box $blockages {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set blocked 1
    }
  }
  if {$blocked} {
    puts [format "cts: %s left in place, the centre of its registers lies in a keep-out" [$inst getName]]
    continue
  }
  $inst setLocation $x $y
  incr leaf_moves
  puts [format "cts: %s moved %.1f um to the centre of its %d registers" [$inst getName] $distance [llength $xs]]
}
puts "cts: $leaf_moves leaf buffers moved to the centre of their registers"

# ----------------------------------------------------------------------------
# Clock entry
# ----------------------------------------------------------------------------

# The port's driving cell would drive the wire to the root buffer in the
# middle of the die and add 90 ps at SS. A buffer at the pin takes that
# load. It goes in after the tree, because the builder skips a net that
# already has a clock buffer (CTS-0105).
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 2.0}]
insert_buffer -net clk -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name clk_entry -net_name clk_entry_net \
  -location [list $pin_x $pin_y]

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The builder balances the gated subtrees against each other only roughly,
# and the free-running registers arrived 35 ps before the engine's. Through
# the buffers above the clock gates, from the leaves up, a branch whose
# sinks arrive early on average gets delay buffers at its input, one for
# each full step that it is early. Delay is only added, so the insertion
# delay stays that of the latest branch.
estimate_parasitics -placement

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_sinks {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
    return [list $iterm]
  }
  set sinks {}
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend sinks {*}[clock_sinks $load]
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc add_delay {iterm count} {
  global block dbu
  lassign [$iterm getAvgXY] found x y
  set pin [sta_pin $iterm]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_delay \
      -net_name clock_delay_net
  }
}

proc balance {net depth} {
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sinks [clock_sinks $iterm]
    if {[llength $sinks] && [lindex $sinks 0] ne $iterm} {
      lappend branches [list $iterm $sinks]
    }
  }
  if {[llength $branches] > 1} {
    incr depth -1
  }
  if {$depth > 0} {
    foreach branch $branches {
      set inst [[lindex $branch 0] getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        balance [[$inst findITerm Y] getNet] $depth
      }
    }
  }
  if {[llength $branches] < 2} return

  set means [lmap branch $branches {mean_arrival [lindex $branch 1]}]
  set latest [tcl::mathfunc::max {*}$means]
  set added 0
  foreach branch $branches mean $means {
    lassign $branch iterm sinks
    set count [expr {int(floor(($latest - $mean) / $::env(CTS_DELAY_STEP) + 0.25))}]
    if {$count <= 0} continue
    add_delay $iterm $count
    incr added $count
    puts [format "cts: %s %.0f ps early, %d delay buffers" \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {$latest - $mean}] $count]
  }
  if {$added} {
    estimate_parasitics -placement
  }
}

# The builder balances its branches with delay buffers (delaybuf_*) on its
# own estimate, before the leaf buffers move. The moves lay the long wires
# on the nets above the leaves, so the pivot pairs' gated subtrees, behind
# five of the builder's delay buffers, arrived 22 to 29 ps after the mean
# register at this stage and up to 353 ps at SS after routing (r16). A
# builder delay buffer whose registers arrive on average later than the
# mean of all registers by at least TRIM_FRACTION of its own delay comes
# out, the one with the most registers first, and the timing is estimated
# again before the next. Early branches get delay from the balance below.
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $pin is_clock] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc remove_tree_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set trimmed 0
for {set round 0} {$round < 40} {incr round} {
  set mean [register_mean]
  set best NULL
  set best_count 0
  set best_late 0.0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set sinks [clock_sinks [$inst findITerm A]]
    if {![llength $sinks]} continue
    set delay [expr {[get_property [sta_pin [$inst findITerm Y]] arrival_max_rise] -
                     [get_property [sta_pin [$inst findITerm A]] arrival_max_rise]}]
    set late [expr {[mean_arrival $sinks] - $mean}]
    if {$late >= $::env(CTS_TRIM_FRACTION) * $delay && [llength $sinks] > $best_count} {
      set best $inst
      set best_count [llength $sinks]
      set best_late $late
    }
  }
  if {$best eq "NULL"} break
  puts [format "cts: %s removed, its %d sinks %.0f ps after the mean register (%.0f ps)" \
    [$best getName] $best_count $best_late $mean]
  remove_tree_buffer $best
  incr trimmed
  estimate_parasitics -placement
}
puts "cts: $trimmed of the builder's delay buffers removed"

balance [[$block findBTerm clk] getNet] $::env(CTS_BALANCE_DEPTH)

# ----------------------------------------------------------------------------
# Macros onto the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a chain of clock buffers beside its clock pins, fed from
# the nearest net of the free-running tree that arrives at least two steps
# early, and long enough to bring the SRAM's clock pins, behind their gates,
# to the mean register arrival. Nets behind a unit or bank gate are never
# used, so each SRAM port is gated once.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc late_arrival {iterms} {
  set latest -inf
  foreach iterm $iterms {
    set latest [expr {max($latest, [get_property [sta_pin $iterm] arrival_max_rise])}]
  }
  return $latest
}

set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction==input"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[get_property $pin is_clock] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set feeds {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    lappend feeds $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

set groups {}
set sram_pins {}
foreach iterm $macro_pins {
  set gate [$iterm getInst]
  set macro [[lindex [dict get $gate_pins $gate] 0] getInst]
  dict lappend groups $macro $iterm
  dict lappend sram_pins $macro {*}[dict get $gate_pins $gate]
}
set step $::env(CTS_DELAY_STEP)
proc nearest_feed {feeds x y limit} {
  set best NULL
  set best_distance inf
  foreach net $feeds {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [late_arrival [list $driver]] > $limit} continue
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

dict for {inst pins} $groups {
  set clock_pins [dict get $sram_pins $inst]
  lassign [[lindex $clock_pins 0] getAvgXY] found x y

  set name [string map {. _} [$inst getName]]_clk
  set box [$inst getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set location [list [expr {($x + $side * 5 * $dbu) / double($dbu)}] [expr {$y / double($dbu)}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation {*}[lmap value $location {expr {round($value * $dbu)}}]
  $buffer setPlacementStatus PLACED

  # The wire to the SRAM, the buffer and the gate come after the feed, so a
  # feed that leaves the clock pins late is traded for one that arrives
  # earlier by as much as they were late.
  set limit [expr {$target - 2 * $step}]
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    set best [nearest_feed $feeds $x $y $limit]
    if {$best eq "NULL"} {
      error "cts: no clock net arrives before [format %.0f $limit] ps for [$inst getName]"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    set late [expr {[late_arrival $clock_pins] - $target}]
    if {$late <= $step / 2.0} break
    puts [format "cts: %s %.0f ps late from %s" [$inst getName] $late [$best getName]]
    set limit [expr {[late_arrival [list [driver_of $best]]] - $late}]
  }

  # Delay buffers go in at the head of the chain while the SRAM is a full
  # step early, with the step measured on the buffers already added.
  set count 1
  set per_buffer $step
  for {set round 0} {$round < 6} {incr round} {
    set arrival [late_arrival $clock_pins]
    set more [expr {int(floor(($target - $arrival) / $per_buffer + 0.25))}]
    if {$more <= 0} break
    set head [sta_pin [$buffer findITerm A]]
    for {set i 0} {$i < $more} {incr i} {
      insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [get_nets -of_objects $head] -load_pins $head \
        -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net
    }
    estimate_parasitics -placement
    set per_buffer [expr {max(5.0, ([late_arrival $clock_pins] - $arrival) / $more)}]
    incr count $more
  }
  puts [format "cts: %s from %s through %d buffers, %.0f ps against a mean of %.0f ps" [$inst getName] \
    [$best getName] $count [late_arrival $clock_pins] $target]
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

read_constraints func
estimate_parasitics -placement

proc report_tree {label} {
  global reports
  foreach corner {ss ff} {
    report_clock_latency -scenes $corner > $reports/8_cts_latency_${label}_$corner.txt
    report_clock_skew -setup -scenes $corner >> $reports/8_cts_latency_${label}_$corner.txt
  }
}
report_tree tree
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect

detailed_placement
check_placement -verbose
write_db $out/8_2_func.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_tree final
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set paths "-format full_clock_expanded -fields {fanout cap slew}"
report_checks -path_delay max {*}$paths -group_path_count 20 -endpoint_path_count 1 -scenes ss > $reports/8_cts_setup.txt
report_checks -path_delay min {*}$paths -group_path_count 20 -endpoint_path_count 1 -scenes ff > $reports/8_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_cts_electrical.txt
