# ============================================================================
# views.tcl                Hand-off constraints, abstract and timing models
# ============================================================================

set checkpoint final.odb
set corner     $::env(CORNER)
set corners    [list $corner]
source flow/backend.tcl

set views $out/views
file mkdir $views

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets refer to the register nearest the mean clock arrival,
# which the written file names as a fixed reference pin.
if {$::env(VIEW) eq "sdc"} {
  set mode $::env(MODE)
  read_spef $out/final_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $out/final_$mode.sdc
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is written from the functional constraints without the port
# driving cells, which would otherwise be counted into every arc.
if {$::env(VIEW) eq "lib"} {
  read_spef $out/final_$corner.spef
  set file [open $out/final_func.sdc]
  set lines [split [read $file] \n]
  close $file
  set model_sdc $out/final_func_model.sdc
  set file [open $model_sdc w]
  puts $file [join [lsearch -all -inline -not $lines {set_driving_cell*}] \n]
  close $file
  read_sdc $model_sdc
  write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $views/$::env(DESIGN)_$corner.lib
}
