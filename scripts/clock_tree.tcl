# ============================================================================
# clock_tree.tcl           Core clock insertion delay and skew
# ============================================================================

# Usage, from the repository root with the flow settings in the environment:
#   CLOCK_DB=build/pwc/9_route.odb CLOCK_CORNER=FF CLOCK_LIBS="<FF Liberty>" \
#     openroad -no_init -exit scripts/clock_tree.tcl
# CLOCK_SPEF, when set, names the parasitics to read in place of extraction.

set max_insertion 350.0
set max_skew      80.0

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

proc finish {} {
  global failures
  if {$failures} {
    puts "clock_tree: $failures item(s) failed"
    exit 1
  }
  puts "clock_tree: all items passed"
  exit 0
}

proc stop {item detail} {
  result 0 $item $detail
  finish
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_LIBS PLATFORM_DIR SET_RC_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop settings "$name is not set (run it from make, which exports flow/settings.mk)"
  }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS FF TT}} {
  stop settings "CLOCK_CORNER = $corner (SS, FF or TT)"
}
if {![file readable $::env(CLOCK_DB)]} {
  stop database/$corner "$::env(CLOCK_DB) cannot be read"
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

suppress_message STA 1212
foreach lib $::env(CLOCK_LIBS) {
  if {![file readable $lib]} {
    stop liberty/$corner "$lib cannot be read"
  }
  if {[string match *asap7sc7p5t_* $lib] && ![string match *_${corner}_* [file tail $lib]]} {
    stop liberty/$corner "$lib is not a $corner view"
  }
  read_liberty $lib
}

set unmapped {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend unmapped $name
    }
  }
}
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
set missing {}
foreach name $unmapped {
  if {[dict exists $used $name]} {
    lappend missing $name
  }
}
result [expr {![llength $missing]}] liberty/$corner "[llength $missing] cells in use without a $corner view $missing"

# The functional constraints give the clocks, the port drivers and the case
# analysis. Derates are removed afterwards, so that the figures are those of
# the tree itself.
read_sdc constraints/func.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The tree is followed in the database from the clk pin through buffers,
# inverters and clock gates. Sequential cells and macros on its nets are the
# sinks. The test clock mux is no part of it, because it passes hclk in the
# functional mode.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  stop tree/$corner "no clk port or net in $::env(CLOCK_DB)"
}

# Each net and sink carries its depth as {buffers_and_inverters clock_gates}.
set clock_nets [list [$clock_port getNet]]
set depths [dict create [$clock_port getNet] {0 0}]
set tree_cells 0
set gates 0
set widest 0
set tree_vt {}
set tree_sinks {}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  set net [lindex $clock_nets $index]
  lassign [dict get $depths $net] levels gate_levels
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      incr tree_cells
      regexp {_ASAP7_75t_(\w+)$} $master -> flavour
      dict incr tree_vt $flavour
      set depth [list [expr {$levels + 1}] $gate_levels]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gates
      set depth [list $levels [expr {$gate_levels + 1}]]
    } else {
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set tree_sinks $iterm [list $levels $gate_levels]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
        dict set depths [$output getNet] $depth
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
result [expr {$tree_cells > 0}] tree/$corner \
  "$tree_cells buffers and inverters, $gates clock gates, widest net $widest loads"
puts "NOTE  tree_vt/$corner: [join [lmap {flavour count} [lsort -stride 2 -index 0 $tree_vt] {
  format {%d %sVT} $count $flavour}] {, }] buffers and inverters"
if {$tree_cells == 0} {
  finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    stop parasitics/$corner "$::env(CLOCK_SPEF) cannot be read"
  }
  read_spef $::env(CLOCK_SPEF)
  set source "read from $::env(CLOCK_SPEF)"
} elseif {$routed} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {![file readable $rules]} {
    stop parasitics/$corner "$rules cannot be read"
  }
  file mkdir build/checks/clock
  set spef build/checks/clock/[file rootname [file tail $::env(CLOCK_DB)]].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  set source "extracted with [file tail $rules]"
} else {
  # Before routing the clock wires are estimated on M5, as the tree builder
  # sees them.
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "estimated from placement, no routing in the database"
}
puts "clock_tree: $::env(CLOCK_DB) at $corner, parasitics $source"

# A SPEF whose names miss the database leaves nets bare, with only a
# warning, so every net of the tree must have its parasitics.
if {![string match estimated* $source]} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach line [lrange [split [utl::redirectStringEnd] "\n"] 1 end] {
    dict set unannotated [string trim $line] 1
  }
  set bare {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $unannotated [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        lappend bare [$net getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $unannotated [$bterm getName]]} {
        lappend bare [$net getName]
      }
    }
  }
  result [expr {![llength $bare]}] parasitics/$corner \
    "[llength $bare] of [llength $clock_nets] clock nets without parasitics [lrange $bare 0 4]"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Each sink found in the database is looked up among the register clock
# pins and the macro clock pins of the timer. Every macro clock pin of the
# Liberty must be on the tree.
set candidates [all_registers -clock_pins]
set macro_clocks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      incr macro_clocks
      lappend candidates $pin
    }
  }
}
set sinks {}
set flop_count 0
set macro_pins {}
set seen {}
foreach pin $candidates {
  set iterm [sta::sta_to_db_pin $pin]
  if {![dict exists $tree_sinks $iterm] || [dict exists $seen $iterm]} continue
  dict set seen $iterm 1
  lappend sinks $pin
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    incr flop_count
  }
}
set lost [expr {[dict size $tree_sinks] - [llength $sinks]}]
result [expr {$flop_count > 0 && [llength $macro_pins] == $macro_clocks && $lost == 0}] sinks/$corner \
  "$flop_count register clock pins and [llength $macro_pins] of $macro_clocks macro clock pins on the tree,\
  $lost not known to the timer"

# Buffer levels
proc level_range {pins position} {
  global tree_sinks
  set values [lsort -integer [lmap pin $pins {lindex [dict get $tree_sinks [sta::sta_to_db_pin $pin]] $position}]]
  if {![llength $values]} {
    return none
  }
  return [expr {[lindex $values 0] == [lindex $values end] ? [lindex $values 0] : "[lindex $values 0] to [lindex $values end]"}]
}
set register_pins {}
foreach pin $sinks {
  if {$pin ni $macro_pins} {
    lappend register_pins $pin
  }
}
puts "NOTE  levels/$corner: [level_range $register_pins 0] buffers and inverters from clk to the register\
  clock pins, [level_range $macro_pins 0] to the macro clock pins, [level_range $sinks 1] clock gates on the way"

# Arrivals count from the clock edge, so they include the SDC's driving cell
# on clk. It drives the wire to the root buffer, which belongs to the tree.
set root_pins [get_pins -of_objects [get_nets [[$clock_port getNet] getName]] -filter "direction == input"]
if {![llength $root_pins]} {
  stop tree/$corner "clk drives no pin"
}
set root [tcl::mathfunc::min {*}[lmap pin $root_pins {get_property $pin arrival_max_rise}]]
puts [format "clock_tree: driving cell and wire to the root take %.1f ps" $root]

# Late arrival of the rising edge at each sink. Early and late differ by up
# to 25 ps even without derates, because the timer loads the early side with
# the smaller pin capacitances, so the late side alone is compared.
set arrivals {}
set unclocked {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
result [expr {![llength $unclocked]}] arrivals/$corner \
  "[llength $arrivals] sinks timed, [llength $unclocked] without a clk arrival [lrange $unclocked 0 4]"
if {![llength $arrivals]} {
  finish
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

set sorted [lsort -real -index 1 $arrivals]
lassign [lindex $sorted 0] earliest_pin earliest
lassign [lindex $sorted end] latest_pin latest
set sum 0.0
foreach entry $arrivals {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set skew [expr {$latest - $earliest}]

puts [format "clock_tree: arrival %.1f ps earliest, %.1f mean, %.1f latest over %d sinks" \
  $earliest $mean $latest [llength $arrivals]]
result [expr {$latest <= $max_insertion}] insertion/$corner \
  [format "%.1f ps at %s (limit %.0f)" $latest $latest_pin $max_insertion]
result [expr {$skew <= $max_skew}] skew/$corner \
  [format "%.1f ps, %s at %.1f to %s at %.1f (limit %.0f)" $skew $earliest_pin $earliest $latest_pin $latest $max_skew]

set macro_names [lmap pin $macro_pins {get_full_name $pin}]
set registers {}
foreach entry $sorted {
  if {[lindex $entry 0] ni $macro_names} {
    lappend registers $entry
  }
}
puts [format "NOTE  registers/%s: %.1f to %.1f ps, skew %.1f without the macros" $corner \
  [lindex $registers 0 1] [lindex $registers end 1] [expr {[lindex $registers end 1] - [lindex $registers 0 1]}]]
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  lassign [dict get $tree_sinks [sta::sta_to_db_pin $pin]] levels gate_levels
  puts [format "NOTE  macro/%s: %.1f ps, %+.1f from the mean, %d buffer levels, %d clock gates" $name $arrival \
    [expr {$arrival - $mean}] $levels $gate_levels]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sinks that capture from or launch to the clk ports, by interface, against
# the mean arrival of all sinks.
proc report_ports {label inputs outputs} {
  global mean corner tree_sinks
  set pins {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "is_register_clock"] {
        dict set pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_register_clock]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  set offsets {}
  foreach pin [dict values $pins] {
    if {![dict exists $tree_sinks [sta::sta_to_db_pin $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e9} {
      lappend offsets [expr {$arrival - $mean}]
    }
  }
  if {![llength $offsets]} {
    puts "NOTE  port_registers/$label/$corner: none found"
    return
  }
  set total 0.0
  foreach offset $offsets {
    set total [expr {$total + $offset}]
  }
  puts [format "NOTE  port_registers/%s/%s: %d registers, %+.1f to %+.1f ps from the mean, average %+.1f" \
    $label $corner [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {$total / [llength $offsets]}]]
}

report_ports intake [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}] [get_ports s_axis_tready]
report_ports weights [get_ports m_axis_tready] [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]

finish
