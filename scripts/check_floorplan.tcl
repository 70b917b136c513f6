# ============================================================================
# check_floorplan.tcl      Floorplan and scan targets on a placed database
# ============================================================================

# Usage, from the repository root with the flow settings in the environment
# (make ci-flow does this):
#   CHECK_DB=build/pwc/6_stitch.odb FLOORPLAN_DB=build/pwc/3_floorplan.odb \
#     openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0
set open_items {}

# Open items of this check stand in tb/pending under the key
# check-util/ITEM. Such an item is still run and printed, and fails the
# check only if it passes, because its row must then be removed.
set pending {}
if {[file exists tb/pending]} {
  set channel [open tb/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^check-util/(\S+)\s+(.*)$} $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $channel
}

proc result {ok item detail} {
  global failures open_items pending
  if {[dict exists $pending $item]} {
    lappend open_items $item
    if {$ok} {
      puts "FAIL  $item: $detail, but tb/pending still lists it as open"
      incr failures
    } else {
      puts "OPEN  $item: $detail (pending: [dict get $pending $item])"
    }
  } elseif {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures open_items pending
  foreach item [dict keys $pending] {
    if {$item ni $open_items} {
      puts "FAIL  pending: tb/pending lists check-util/$item, which this check does not have"
      incr failures
    }
  }
  if {$failures} {
    puts "check_floorplan: $failures item(s) failed"
    exit 1
  }
  if {[llength $open_items]} {
    puts "check_floorplan: all items passed but [llength $open_items] open on the pending list: $open_items"
    exit 0
  }
  puts "check_floorplan: all items passed"
  exit 0
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_util      54.0
set util_tolerance   1.0
set target_aspect    1.5
set aspect_tolerance 0.01
set min_channel      6.0
set corner_reach     10.0
set chain_count      8
set chain_balance    0.10
set signal_bottom    M2
set signal_top       M7

foreach name {CHECK_DB FLOORPLAN_DB CORE_UTIL ASPECT SIGNAL_LAYERS SCAN_CHAINS MACRO_HALO SW_FREE} {
  if {![info exists ::env($name)]} {
    result 0 settings "$name is not set (run it from make, which exports flow/settings.mk)"
    finish
  }
}
foreach file [list $::env(CHECK_DB) $::env(FLOORPLAN_DB)] {
  if {![file exists $file]} {
    result 0 database "$file does not exist"
    finish
  }
}

result [expr {$::env(CORE_UTIL) == $target_util}] setting_utilization "CORE_UTIL = $::env(CORE_UTIL) (target $target_util)"
result [expr {$::env(ASPECT) == $target_aspect}] setting_aspect "ASPECT = $::env(ASPECT) (target $target_aspect)"
result [expr {$::env(SIGNAL_LAYERS) eq "$signal_bottom-$signal_top"}] setting_layers \
  "SIGNAL_LAYERS = $::env(SIGNAL_LAYERS) (target $signal_bottom-$signal_top)"
result [expr {$::env(SCAN_CHAINS) == $chain_count}] setting_chains "SCAN_CHAINS = $::env(SCAN_CHAINS) (target $chain_count)"

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

# Cells of the scan netlist and macros over the core, taps aside.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set fp_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$fp_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set fp_core [$fp_block getCoreArea]
set core_area [expr {double([$fp_core dx]) * [$fp_core dy]}]
set util [expr {100.0 * $used / $core_area}]
result [expr {abs($util - $target_util) <= $util_tolerance}] utilization \
  [format "%.2f%% at the floorplan (target %.0f +/- %.0f)" $util $target_util $util_tolerance]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] outline \
  [format "die %.3f x %.3f um, ratio %.4f (3:2, wide east-west)" $width $height $aspect]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set intake [insts_of fakeram_256x64]
set work   {}
set fifo   {}
foreach inst [insts_of fakeregfile_128x64] {
  if {[string match *wfifo* [$inst getName]]} {
    lappend fifo $inst
  } else {
    lappend work $inst
  }
}
set macros [concat $intake $work $fifo]
result [expr {[llength $intake] == 2 && [llength $work] == 2 && [llength $fifo] == 1}] macro_count \
  "[llength $intake] intake, [llength $work] working, [llength $fifo] FIFO"
if {[llength $intake] != 2 || [llength $work] != 2 || [llength $fifo] != 1} {
  finish
}

set site   [lindex [$block getRows] 0]
set site_w [[$site getSite] getWidth]
set row_h  [[$site getSite] getHeight]
set grid   [$tech getManufacturingGrid]
set halo   [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set status [$inst getPlacementStatus]
  result [expr {$status in {FIRM LOCKED COVER}}] macro_fixed/$name "status $status"
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 \
    && ([$box xMin] - [$core xMin]) % $site_w == 0 && ([$box yMin] - [$core yMin]) % $row_h == 0}]
  result $on_grid macro_grid/$name [format "origin (%.3f, %.3f) on the manufacturing, site and row grid" \
    [um [$box xMin]] [um [$box yMin]]]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result $inside macro_inside/$name "inside the core"
}

set overlaps {}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      lappend overlaps "[$a getName]/[$b getName]"
    }
  }
}
result [expr {![llength $overlaps]}] macro_overlap "[llength $overlaps] overlapping pairs $overlaps"

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set core_h [$core dy]
set core_w [$core dx]

# Intake RAMs side by side halfway up the west edge, pins east
lassign $intake ram0 ram1
set box0 [$ram0 getBBox]
set box1 [$ram1 getBBox]
foreach inst $intake {
  result [expr {[$inst getOrient] eq "MY"}] orientation/[$inst getName] "[$inst getOrient] (MY, pins east)"
}
result [expr {[$box0 xMin] - [$core xMin] <= $halo}] intake_west \
  [format "%s %.3f um from the west core edge" [$ram0 getName] [um [expr {[$box0 xMin] - [$core xMin]}]]]
result [expr {[$box0 yMin] == [$box1 yMin] && [$box1 xMin] > [$box0 xMax]}] intake_side_by_side \
  [format "%s at x %.3f, %s at x %.3f" [$ram0 getName] [um [$box0 xMin]] [$ram1 getName] [um [$box1 xMin]]]
set channel [um [expr {[$box1 xMin] - [$box0 xMax]}]]
result [expr {$channel >= $min_channel}] intake_channel [format "%.3f um (at least %.1f)" $channel $min_channel]
set offset [expr {abs([centre_y $ram0] - $middle) / $core_h}]
result [expr {$offset <= 0.05}] intake_halfway [format "centre %.1f%% of the core height from the middle" [expr {100.0 * $offset}]]

# Working RAMs stacked west of the die centre, pins east
lassign $work work0 work1
set box0 [$work0 getBBox]
set box1 [$work1 getBBox]
foreach inst $work {
  result [expr {[$inst getOrient] eq "MY"}] orientation/[$inst getName] "[$inst getOrient] (MY, pins east)"
}
set stacked [expr {[$box0 xMin] == [$box1 xMin] && ([$box0 yMin] >= [$box1 yMax] || [$box1 yMin] >= [$box0 yMax])}]
result $stacked work_stacked "same column, one above the other"
set east [expr {([$box0 xMax] - [$core xMin]) / double($core_w)}]
result [expr {$east >= 0.35 && $east <= 0.5}] work_west_of_centre [format "pin edge at %.1f%% of the core width" [expr {100.0 * $east}]]
set pair_middle [expr {([centre_y $work0] + [centre_y $work1]) / 2.0}]
set offset [expr {abs($pair_middle - $middle) / $core_h}]
result [expr {$offset <= 0.05}] work_centre [format "pair centre %.1f%% of the core height from the middle" [expr {100.0 * $offset}]]

# FIFO RAM at the east edge centre, pins west
set fifo [lindex $fifo 0]
set box [$fifo getBBox]
result [expr {[$fifo getOrient] eq "R0"}] orientation/[$fifo getName] "[$fifo getOrient] (R0, pins west)"
result [expr {[$core xMax] - [$box xMax] <= $halo}] fifo_east \
  [format "%.3f um from the east core edge" [um [expr {[$core xMax] - [$box xMax]}]]]
set offset [expr {abs([centre_y $fifo] - $middle) / $core_h}]
result [expr {$offset <= 0.05}] fifo_centre [format "centre %.1f%% of the core height from the middle" [expr {100.0 * $offset}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row and no cell centre inside a macro's halo, a blockage over the
# intake channel, and no macro or halo in the southwest corner.
proc grown {box amount} {
  return [list [expr {[$box xMin] - $amount}] [expr {[$box yMin] - $amount}] \
               [expr {[$box xMax] + $amount}] [expr {[$box yMax] + $amount}]]
}

proc intersects {a box} {
  lassign $a x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# Cells are counted only once they are legalized, since global placement and
# repair leave them off the rows.
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_w || ($y - [$core yMin]) % $row_h} {
    set legal 0
    break
  }
}

set margin [expr {$halo - 1}]
foreach inst $macros {
  set keepout [grown [$inst getBBox] $margin]
  set rows 0
  foreach row [$block getRows] {
    if {[intersects $keepout [$row getBBox]]} {
      incr rows
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign [grown [$inst getBBox] [expr {$halo - 1}]] x0 y0 x1 y1
    if {![$blockage isSoft] && [$box xMin] <= max($x0, [$core xMin]) && [$box yMin] <= max($y0, [$core yMin]) \
        && [$box xMax] >= min($x1, [$core xMax]) && [$box yMax] >= min($y1, [$core yMax])} {
      set blocked 1
    }
  }
  set cells 0
  lassign $keepout x0 y0 x1 y1
  foreach other [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set box [$other getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr cells
    }
  }
  set counted [expr {$legal ? "$cells cells" : "cells not yet legalized"}]
  result [expr {$rows == 0 && $cells == 0 && $blocked}] keepout/[$inst getName] \
    [format "%d rows, %s within the %.1f um halo, blockage %s" $rows $counted $::env(MACRO_HALO) \
    [expr {$blocked ? "in place" : "missing"}]]
}

set box0 [$ram0 getBBox]
set box1 [$ram1 getBBox]
set gap [list [$box0 xMax] [$box0 yMin] [$box1 xMin] [$box0 yMax]]
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign $gap x0 y0 x1 y1
  if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
    set covered 1
  }
}
result $covered keepout/intake_channel "placement blockage over the channel"

set free [expr {round($::env(SW_FREE) * $dbu)}]
set corner_box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $free}] [expr {[$core yMin] + $free}]]
set intruders {}
foreach inst $macros {
  lassign [grown [$inst getBBox] $halo] x0 y0 x1 y1
  lassign $corner_box c0 d0 c1 d1
  if {$x0 < $c1 && $c0 < $x1 && $y0 < $d1 && $d0 < $y1} {
    lappend intruders [$inst getName]
  }
}
result [expr {![llength $intruders]}] southwest_free \
  [format "no macro or halo in the %.0f um corner square %s" $::env(SW_FREE) $intruders]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return none
}

set sides {
  west  {s_axis_*}
  east  {m_axis_*}
  north {h* irq}
  south {clk rst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set far {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  incr counted
  set edge [edge_of $bterm]
  if {$edge ne $wanted} {
    lappend misplaced "$name ($edge, not $wanted)"
    continue
  }
  if {$wanted eq "south"} {
    set box [$bterm getBBox]
    if {[um [expr {[$box xMax] - [$die xMin]}]] > $corner_reach} {
      lappend far $name
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level < 2 || $level > 7} {
        lappend misplaced "$name (on [[$shape getTechLayer] getName])"
      }
    }
  }
}
result [expr {![llength $misplaced]}] pin_edges "$counted signal pins, [llength $misplaced] off their edge or layer [lrange $misplaced 0 9]"
result [expr {![llength $far]}] pin_corner \
  "[llength $far] clock, reset, test and scan pins beyond $corner_reach um of the southwest corner $far"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set bottom [[$tech findLayer $signal_bottom] getRoutingLevel]
set top    [[$tech findLayer $signal_top] getRoutingLevel]
result [expr {[$block getMinRoutingLayer] == $bottom && [$block getMaxRoutingLayer] == $top}] routing_layers \
  "database signal range level [$block getMinRoutingLayer] to [$block getMaxRoutingLayer] ($signal_bottom to $signal_top)"

set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set level [[$shape getTechLayer] getRoutingLevel]
    if {$level < $bottom || $level > $top} {
      incr stray
    }
  }
}
result [expr {$stray == 0}] signal_wires "$stray signal wire segments outside $signal_bottom to $signal_top"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return [$net getName]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return NULL
}

proc crossing {flop} {
  set domain [clock_root $flop]
  set frontier [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} continue
      set source [driver $net]
      if {$source eq "NULL"} continue
      set inst [$source getInst]
      if {[[$inst getMaster] isSequential]} {
        if {![[$inst getMaster] isBlock] && [clock_root $inst] ne $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Follow a scan path from a net, through buffers and inverters, to the
# nearest SI pin or scan output.
proc next_hop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [list none ""]
}

set flops {}
set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match SDF* [$master getName]]} {
    lappend flops $inst
  } elseif {![string match DFFASR* [$master getName]]} {
    lappend unswapped [$inst getName]
  }
}
result [expr {![llength $unswapped]}] scan_flops \
  "[llength $flops] scan flops, [llength $unswapped] plain flops without an asynchronous reset [lrange $unswapped 0 4]"

set stitched 0
foreach flop $flops {
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  puts "NOTE  chains: not stitched yet in $::env(CHECK_DB)"
  finish
}

set lengths {}
set broken {}
set tails {}
array set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    lassign [next_hop $net] kind target
    if {$kind eq "flop"} {
      if {[info exists on_chain($target)]} {
        lappend broken "[$target getName] twice"
        break
      }
      set on_chain($target) $chain
      incr length
      set last $target
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend broken "[$target getName] has no QN net"
        break
      }
    } elseif {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at $target"
      }
      break
    } else {
      lappend broken "chain $chain stops after $length flops"
      break
    }
  }
  lappend lengths $length
  if {$last ne "" && [crossing $last]} {
    lappend tails "[$last getName]"
  }
}
result [expr {[llength $lengths] == $chain_count && ![llength $broken]}] chain_count \
  "[llength $lengths] chains from scan_in to scan_out [lrange $broken 0 4]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
result [expr {$longest <= (1.0 + $chain_balance) * $shortest}] chain_balance \
  "lengths $lengths (longest at most [expr {int(100 * $chain_balance)}]% over the shortest)"
set missing [expr {[llength $flops] - [array size on_chain]}]
result [expr {$missing == 0}] chain_coverage "[array size on_chain] of [llength $flops] scan flops on a chain"
result [expr {![llength $tails]}] chain_ends "[llength $tails] chains end on a crossing's first stage $tails"

finish
