# ============================================================================
# backend.tcl              Checkpoint and corners for the back-end stages
# ============================================================================

set_thread_count $::env(BACKEND_THREADS)

set out     $::env(OUT)
set reports $out/reports
read_db $out/$checkpoint
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit's timing groups on output pins are harmless (STA-1212).
suppress_message STA 1212

# Both corners unless the stage names one. Standard cells come first, so
# that the SDC is read in ps and fF.
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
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

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# From the tree on, port budgets count from the mean clock arrival. scan_en
# stays free, so that repair sees the shift paths, as in placement. Its own
# setup paths are left out: sign-off holds it at 0 in the functional mode
# and gives it 10 ns in shift, while here it would meet the clock gates'
# early clock at the functional period.
proc read_constraints {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
}
