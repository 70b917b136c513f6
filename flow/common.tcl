# ============================================================================
# common.tcl               Design, libraries and parasitics for each stage
# ============================================================================

set_thread_count $::env(THREADS)

set out     $::env(OUT)
set reports $out/reports

# ----------------------------------------------------------------------------
# Checkpoint or netlist
# ----------------------------------------------------------------------------

if {[file extension $checkpoint] eq ".odb"} {
  read_db $out/$checkpoint
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# The kit's timing groups on output pins are harmless (STA-1212).
suppress_message STA 1212

# Standard cells first, so that the SDC is read in ps and fF.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {[file extension $checkpoint] eq ".v"} {
  read_verilog $out/$checkpoint
  link_design $::env(DESIGN)
}

foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells $pattern]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $::env(SET_RC_TCL)

# The platform gives M8 and M9 no resistance, and the grid analysis stops
# without it (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
