# ============================================================================
# shift.sdc                Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In test mode the test clock mux feeds the fabric domain from clk and the
# reset synchronizer is bypassed. scan_en stays free, so that both the shift
# and the capture paths of every chain are timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Ports (clk)
# ----------------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  -max 3000 {*}$core $inputs
set_input_delay  -min 0    {*}$core $inputs
set_output_delay -max 3000 {*}$core $outputs
set_output_delay -min 0    {*}$core $outputs
