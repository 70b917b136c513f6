# ============================================================================
# scan.tcl                 Swap flops for their scan twins
# ============================================================================

set checkpoint 1_synth.v
source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_en has no net in the netlist"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH keeps the D, CLK and QN pins of DFFHQN and adds SE and SI, so each
# flop is rebuilt under its own name on its own nets, with SE on scan_en.
# SI stays open until the chains are stitched. Flops with an asynchronous
# reset have no twin and stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $name]} continue
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] kept"
foreach entry $kept {
  puts "scan: kept $entry"
}

write_db $out/2_scan.odb
write_verilog $out/2_scan.v
