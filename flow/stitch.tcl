# ============================================================================
# stitch.tcl               Scan chains stitched by placement
# ============================================================================

set checkpoint 5_global.odb
source flow/common.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set die    [$block getDieArea]
set corner_x [$die xMin]
set corner_y [$die yMin]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock root of a flop is the port or the cell (the test clock mux) that
# is reached from its CLK pin back through buffers, inverters and clock gates.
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

# A flop whose D cone reaches a register of another clock within a few
# levels of logic is the first stage of a synchronizer or a held register.
# A chain must not end there, or the scan output would load the crossing.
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

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The chains fan out from the southwest corner, where their ports are. Each
# takes an equal wedge of flops by angle, runs out through one half of it
# and back through the other, in bands of radius crossed in alternating
# directions.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set dx [expr {double($x - $corner_x)}]
  set dy [expr {double($y - $corner_y)}]
  lappend flops [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy) / $dbu}]]
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set band  10.0

proc serpentine {flops outward} {
  upvar band band
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set members [lsort -real -index 1 [dict get $bands $key]]
    if {$key % 2} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap flop $members {lindex $flop 0}]
  }
  return $order
}

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set wedge [lrange $flops $first $last]
  set half  [expr {[llength $wedge] / 2}]
  set path  [concat [serpentine [lrange $wedge 0 [expr {$half - 1}]] 1] \
                    [serpentine [lrange $wedge $half end] 0]]

  set end [expr {[llength $path] - 1}]
  while {$end > 0 && [crossing [lindex $path $end]]} {
    incr end -1
  }
  if {$end < [llength $path] - 1} {
    set tail [lindex $path $end]
    set path [lreplace $path $end $end]
    lappend path $tail
  }
  lappend order $path
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove the constant logic that drove a scan output in the RTL.
proc drop_driver {net} {
  set source [driver $net]
  if {$source eq "NULL"} return
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
    error "[$net getName] is shared, so its constant driver cannot be removed"
  }
  set inst [$source getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
      drop_driver $input
      odb::dbNet_destroy $input
    }
  }
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set path [lindex $order $chain]
  set scan_in  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]

  set previous $scan_in
  foreach flop $path {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_qn"]
  }

  # The RTL ties scan_out low. Its tie is removed and a buffer beside the
  # last flop drives the port.
  drop_driver $scan_out
  set tail [lindex $path end]
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $scan_out
  $out_buffer setLocation {*}[$tail getLocation]
  $out_buffer setPlacementStatus PLACED

  puts $report "chain $chain length [llength $path] from scan_in\[$chain\] to scan_out\[$chain\]"
  foreach flop $path {
    puts $report "  [$flop getName]"
  }
  puts "stitch: chain $chain, [llength $path] flops, ends at [$tail getName]"
}
close $report

global_connect
write_db $out/6_stitch.odb
