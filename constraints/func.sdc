# ============================================================================
# func.sdc                 Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# In the functional mode the test clock mux passes hclk to the fabric domain,
# the reset synchronizer is in use and every scan flop and clock gate is out
# of shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Channel intake (clk)
# ----------------------------------------------------------------------------

set intake_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set intake_out [get_ports s_axis_tready]
set_input_delay  -max 425 {*}$core $intake_in
set_input_delay  -min 0   {*}$core $intake_in
set_output_delay -max 425 {*}$core $intake_out
set_output_delay -min 0   {*}$core $intake_out

# ----------------------------------------------------------------------------
# Weight output (clk)
# ----------------------------------------------------------------------------

set weight_in  [get_ports m_axis_tready]
set weight_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay  -max 380 {*}$core $weight_in
set_input_delay  -min 0   {*}$core $weight_in
set_output_delay -max 380 {*}$core $weight_out
set_output_delay -min 0   {*}$core $weight_out

# ----------------------------------------------------------------------------
# AHB-Lite and interrupt (hclk)
# ----------------------------------------------------------------------------

set ahb_in  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay  -max 1250 {*}$fabric $ahb_in
set_input_delay  -min 0    {*}$fabric $ahb_in
set_output_delay -max 1250 {*}$fabric $ahb_out
set_output_delay -min 0    {*}$fabric $ahb_out

# ----------------------------------------------------------------------------
# Test and scan pins (clk)
# ----------------------------------------------------------------------------

set test_in  [get_ports {test_mode scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay  -max 425 {*}$core $test_in
set_input_delay  -min 0   {*}$core $test_in
set_output_delay -max 380 {*}$core $test_out
set_output_delay -min 0   {*}$core $test_out

# ----------------------------------------------------------------------------
# Asynchronous reset and clock crossings
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through pwc_rst_sync. Its
# paths to the synchronizer are bounded by one core period, and hold does
# not apply to an asynchronous input.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every crossing ends in a two-flop
# synchronizer or in a register loaded under a synchronized handshake, so
# its delay is bounded by one period of the capturing clock and its hold
# check is dropped.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943  -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
