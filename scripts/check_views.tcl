# ============================================================================
# check_views.tcl          Hand-off views against the block's own timing
# ============================================================================

# Usage, from the repository root (make check-views runs all three steps):
#   VIEWS_STEP=SS VIEWS_DIR=build/pwc/views VIEWS_DB=build/pwc/final.odb \
#     VIEWS_REPORTS=build/checks/views VIEWS_LIBS="<SS Liberty>" \
#     openroad -no_init -exit scripts/check_views.tcl
# VIEWS_STEP is SS or FF for one corner's model, or files for the checks
# that compare the two models and the abstract with the database.

# Both sides come from the same timer on the same parasitics, so they part
# only by the model's lumped output load and linear table, under 0.5 ps in
# r09. The FF model in place of the SS one misses by 28 to 285 ps on these
# arcs, the hold at hsel aside (2 ps).
set tolerance 2.0

set arcs {
  m_axis_tvalid  clk   output
  hrdata[0]      hclk  output
  s_axis_tvalid  clk   input
  hsel           hclk  input
}

set failures 0
set items 0

proc result {ok item detail} {
  global failures items
  incr items
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures items step
  if {$failures} {
    puts "check_views: $step, $failures of $items items failed"
    exit 1
  }
  puts "check_views: $step, all $items items passed"
  exit 0
}

proc stop {item detail} {
  result 0 $item $detail
  finish
}

proc listed {names {separator ", "}} {
  return [expr {[llength $names] ? ": [join [lrange $names 0 7] $separator]" : ""}]
}

proc file_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------

# Body of the braced group that opens at or after index start.
proc group_body {text start} {
  set open [string first "\{" $text $start]
  if {$open < 0} {
    return ""
  }
  set depth 0
  foreach pair [regexp -all -inline -indices -start $open {[{}]} $text] {
    set index [lindex $pair 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
    }
  }
  return ""
}

proc lib_pins {text} {
  set pins {}
  foreach {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
    lappend pins $name
  }
  return $pins
}

proc lib_pin {text name} {
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    return ""
  }
  return [group_body $text $start]
}

proc lib_numbers {body key} {
  if {![regexp "$key\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> list]} {
    return {}
  }
  set numbers {}
  foreach value [split $list ,] {
    set value [string trim $value]
    if {![string is double -strict $value]} {
      return {}
    }
    lappend numbers $value
  }
  return $numbers
}

# Tables of the pin's timing group with the given related pin and type, as
# a dict from table name to {index values}.
proc lib_arc {text pin clock type} {
  set body [lib_pin $text $pin]
  set start 0
  while {[set start [string first "timing()" $body $start]] >= 0} {
    set group [group_body $body $start]
    incr start
    if {![regexp "related_pin\\s*:\\s*\"$clock\"" $group] ||
        ![regexp "timing_type\\s*:\\s*$type\\s*;" $group]} continue
    set tables {}
    foreach {match name table} [regexp -all -inline {(\w+)\s*\(\s*\w+\s*\)\s*\{([^{}]*)\}} $group] {
      dict set tables $name [list [lib_numbers $table index_1] [lib_numbers $table values]]
    }
    return $tables
  }
  return {}
}

# Table value at x, linear between the points and beyond the last ones.
proc lookup {table x} {
  lassign $table index values
  if {[llength $values] == 1 && [llength $index] == 0} {
    return [lindex $values 0]
  }
  if {[llength $index] < 2 || [llength $index] != [llength $values]} {
    return ""
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $x > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Top-level ports of the netlist as {name direction}, one per bit.
proc netlist_ports {path} {
  set file [open $path]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [regexp {^\s*module\s+pwc\M} $line]
      continue
    }
    if {[regexp {^\s*(wire|endmodule)\M} $line]} break
    if {![regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);} $line -> direction msb lsb names]} {
      continue
    }
    foreach name [split $names ,] {
      set name [string trim $name]
      if {$msb eq ""} {
        lappend ports [list $name $direction]
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports [list "$name\[$bit\]" $direction]
      }
    }
  }
  close $file
  return $ports
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "unset"}]
foreach name {VIEWS_STEP VIEWS_DIR VIEWS_DB VIEWS_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop settings "$name is not set (run it from make check-views)"
  }
}
if {$step ni {SS FF files}} {
  stop settings "VIEWS_STEP = $step (SS, FF or files)"
}
set views   $::env(VIEWS_DIR)
set reports $::env(VIEWS_REPORTS)
file mkdir $reports

if {![file readable $::env(VIEWS_DB)]} {
  stop database/$step "$::env(VIEWS_DB) cannot be read"
}

if {$step eq "files"} {
  set needed [list $views/pwc.lef $views/pwc_ss.lib $views/pwc_ff.lib]
} else {
  set corner $step
  set lower [string tolower $corner]
  set model $views/pwc_$lower.lib
  set needed [list $model $views/pwc_$lower.spef $views/pwc_func.sdc $views/pwc.v]
  if {![info exists ::env(VIEWS_LIBS)] || $::env(VIEWS_LIBS) eq ""} {
    stop settings "VIEWS_LIBS is not set"
  }
  foreach lib $::env(VIEWS_LIBS) {
    if {[string match *asap7sc7p5t_* $lib] && ![string match *_${corner}_* [file tail $lib]]} {
      stop liberty/$corner "$lib is not a $corner view"
    }
    lappend needed $lib
  }
}
set missing {}
foreach path $needed {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  stop files/$step "cannot read [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Models and abstract against each other and the database
# ----------------------------------------------------------------------------

if {$step eq "files"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]

  # The fast model must be faster on every clock-to-output table entry.
  set slow [file_text $views/pwc_ss.lib]
  set fast [file_text $views/pwc_ff.lib]
  set compared 0
  set faults {}
  set closest ""
  foreach pin [lib_pins $slow] {
    set body [lib_pin $slow $pin]
    if {![regexp {direction\s*:\s*output\s*;} $body]} continue
    foreach clock {clk hclk} {
      set slow_arc [lib_arc $slow $pin $clock rising_edge]
      if {![llength $slow_arc]} continue
      set fast_arc [lib_arc $fast $pin $clock rising_edge]
      foreach table {cell_rise cell_fall} {
        set slow_values [expr {[dict exists $slow_arc $table] ? [lindex [dict get $slow_arc $table] 1] : {}}]
        set fast_values [expr {[dict exists $fast_arc $table] ? [lindex [dict get $fast_arc $table] 1] : {}}]
        if {![llength $slow_values] || [llength $fast_values] != [llength $slow_values]} {
          lappend faults "$pin $table unparsed"
          continue
        }
        incr compared
        foreach slow_value $slow_values fast_value $fast_values {
          set gap [expr {$slow_value - $fast_value}]
          if {$gap <= 0} {
            lappend faults [format "%s %s (FF %.1f, SS %.1f)" $pin $table $fast_value $slow_value]
          }
          if {$closest eq "" || $gap < [lindex $closest 0]} {
            set closest [list $gap $pin $table]
          }
        }
      }
    }
  }
  if {$compared == 0} {
    result 0 corners "no clock-to-output table found in pwc_ss.lib"
  } else {
    result [expr {![llength $faults]}] corners [format \
      "%d clock-to-output tables, FF below SS by %.1f ps at least (%s %s), %d entries not below%s" \
      $compared {*}$closest [llength $faults] [listed [lrange $faults 0 3] "; "]]
  }

  # Abstract size and pins
  set lef [file_text $views/pwc.lef]
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set width  [expr {[$die dx] / double($unit)}]
  set height [expr {[$die dy] / double($unit)}]
  if {![regexp {\mMACRO\s+pwc\M.*?\mSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> lef_width lef_height]} {
    result 0 lef_size "no SIZE of MACRO pwc in pwc.lef"
  } else {
    result [expr {abs($lef_width - $width) < 0.0005 && abs($lef_height - $height) < 0.0005}] lef_size \
      [format "%s x %s um in pwc.lef, die %.3f x %.3f um in %s" $lef_width $lef_height $width $height \
      [file tail $::env(VIEWS_DB)]]
  }
  set lef_pins {}
  foreach {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef] {
    dict set lef_pins $name 1
  }
  set absent {}
  foreach bterm [$block getBTerms] {
    if {![dict exists $lef_pins [$bterm getName]]} {
      lappend absent [$bterm getName]
    }
  }
  result [expr {![llength $absent]}] lef_pins \
    "[expr {[llength [$block getBTerms]] - [llength $absent]}] of [llength [$block getBTerms]] database ports\
    in pwc.lef, [llength $absent] missing[listed $absent]"
  finish
}

# ----------------------------------------------------------------------------
# Model of one corner
# ----------------------------------------------------------------------------

set model_text [file_text $model]

set netlist [netlist_ports $views/pwc.v]
set model_pins {}
foreach pin [lib_pins $model_text] {
  set direction ""
  regexp {direction\s*:\s*(\w+)\s*;} [lib_pin $model_text $pin] -> direction
  dict set model_pins $pin $direction
}
set absent {}
foreach port $netlist {
  lassign $port name direction
  if {![dict exists $model_pins $name] || [dict get $model_pins $name] ne $direction} {
    lappend absent $name
  }
}
result [expr {[llength $netlist] && ![llength $absent]}] ports/$corner \
  "[expr {[llength $netlist] - [llength $absent]}] of [llength $netlist] netlist ports in [file tail $model]\
  with their direction, [llength $absent] missing[listed $absent]"

suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
read_spef $views/pwc_$lower.spef

# Inputs without loads keep no parasitics. Any other bare driver means a
# SPEF that does not match the database.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set bare {}
set unloaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && ![llength [[$bterm getNet] getITerms]]} {
    lappend unloaded $name
  } else {
    lappend bare $name
  }
}
result [expr {![llength $bare] && [string match "Found*" $annotation]}] parasitics/$corner \
  "[llength $bare] drivers without parasitics in pwc_$lower.spef[listed $bare], besides unloaded\
  inputs[listed $unloaded]"

# The model was written from the functional constraints without the port
# driving cells. The model writer sets the port delays, port loads and
# derates aside, and its margins leave out clock uncertainty, so the block
# is timed without derates and uncertainty, and with ideal edges at the
# inputs as in the model. The outputs keep their 5 fF port load, and the
# model is read at the total load that the block's driver sees.
set sdc_lines [split [file_text $views/pwc_func.sdc] \n]
set model_sdc $reports/pwc_func_model.sdc
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not $sdc_lines {set_driving_cell*}] \n]
close $file
read_sdc $model_sdc
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

proc compare {item model_values block_values} {
  global tolerance
  set ok 1
  set parts {}
  foreach edge {rise fall} model_value $model_values block_value $block_values {
    if {![string is double -strict $model_value] || ![string is double -strict $block_value]} {
      set ok 0
      lappend parts "$edge unparsed (model '$model_value', block '$block_value')"
      continue
    }
    set difference [expr {round(($model_value - $block_value) * 100) / 100.0}]
    if {abs($difference) > $tolerance} {
      set ok 0
    }
    lappend parts [format "%s model %.2f, block %.2f, difference %+.2f" $edge $model_value $block_value $difference]
  }
  result $ok $item "[join $parts {; }] ps (tolerance $tolerance)"
}

# Worst path end from the port, captured by the clock
proc worst_end {port clock edge side} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                 -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set capture [get_property $end endpoint_clock]
    if {$capture eq "" || $capture eq "NULL" || [get_full_name $capture] ne $clock} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

foreach {port clock kind} $arcs {
  if {$kind eq "output"} {
    set tables [lib_arc $model_text $port $clock rising_edge]
    utl::redirectStringBegin
    report_net -digits 4 $port
    set load ""
    regexp {Total capacitance:\s*([-0-9.eE+]+)} [utl::redirectStringEnd] -> load
    set model_values {}
    set block_values {}
    foreach edge {rise fall} {
      set model_value ""
      if {[dict exists $tables cell_$edge] && [string is double -strict $load]} {
        set model_value [lookup [dict get $tables cell_$edge] $load]
      }
      lappend model_values $model_value
      set block_value ""
      foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                     -group_path_count 100 -endpoint_path_count 1] {
        set launch [get_property $end startpoint_clock]
        if {$launch eq "" || $launch eq "NULL" || [get_full_name $launch] ne $clock} continue
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        if {$block_value eq "" || $arrival > $block_value} {
          set block_value $arrival
        }
      }
      lappend block_values $block_value
    }
    puts "NOTE  load/$corner/$port: $load fF on the driver, port load and wire"
    compare clock_to_output/$corner/$port $model_values $block_values
    continue
  }

  # The port is launched at the rising clock edge with no delay. Setup is
  # then the clock period less the slack, and hold the negated slack.
  unset_input_delay [get_ports $port]
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  foreach check {setup hold} side {max min} {
    set tables [lib_arc $model_text $port $clock ${check}_rising]
    set model_values {}
    set block_values {}
    foreach edge {rise fall} {
      lappend model_values [expr {[dict exists $tables ${edge}_constraint] ? \
        [lookup [dict get $tables ${edge}_constraint] 0] : ""}]
      set end [worst_end $port $clock $edge $side]
      if {$end eq ""} {
        lappend block_values ""
      } elseif {$check eq "setup"} {
        lappend block_values [expr {$period - [$end slack] * 1e12}]
      } else {
        lappend block_values [expr {-[$end slack] * 1e12}]
      }
    }
    compare $check/$corner/$port $model_values $block_values
  }
}

finish
