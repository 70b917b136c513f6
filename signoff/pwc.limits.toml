# ============================================================================
# pwc.limits.toml            Emersonite-PWC sign-off limits (specification)
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000                    # twice the planned 48,000 cells at two lanes

[limits]
ir_drop_pct = 3.0                # static, each of VDD and VSS

[routing]
top_layer = "M7"                 # signals on M1 to M7; M8 and M9 carry power

[power]
macro_mw.fakeram_256x64     = 1.8
macro_mw.fakeregfile_128x64 = 1.4

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]                 # core clock, functional
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]                 # fabric clock, asynchronous to clk
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]                 # scan shift on the core clock pin
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]                 # fabric clock pin, if defined in shift
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]
optional       = true

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]                  # channel intake, west edge
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]                  # weight output, east edge
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]                  # AHB-Lite and interrupt, north edge
name      = ["h*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]                  # remaining pins in functional mode
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]                  # every pin in scan shift
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]                         # sustained workload, FIGURE cycles_per_prg
figure = "bench_cycles_per_prg"
max    = 512

[[goal]]                         # outline fixed at RTL freeze: 157.086 x 104.760 um
figure = "die_area_um2"
max    = 16460

[[goal]]                         # 3:2, wide east-west
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.49
max    = 1.51
