# =============================================================================
# pwc20.toml  Sign-off configuration of the pwc block, release 2.0
# =============================================================================

include  = "signoff/pwc.limits.toml"
design   = "design.json"
patience = 3

# A placed or routed checkpoint can stand in for the final database while
# working: -D database=build/pwc/7_place.odb
[vars]
database = "build/pwc/final.odb"

[files]
synth = "build/pwc/1_synth.v"
odb   = "$database"
gds   = "build/pwc/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "an AHB-Lite slave treats NONSEQ like SEQ and IDLE like BUSY, so only htrans[1] is read"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.req", "u_cdc.ack", "u_cdc.cfg_missing", "u_cdc.g_event[*].request", "u_cdc.event_ack"]
reason = "four-phase request and acknowledge levels of the configuration transfer and of each event class, and the configuration-missing level"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.holding"]
to     = ["u_cdc.cfg_count", "u_cdc.cfg_alpha", "u_cdc.cfg_recip"]
reason = "the holding register is stable while the request is up, which holds with clk at least 1.5 times as fast as hclk, and the core loads it on the synchronized rising edge of the request"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

[[retimed]]
registers = ["u_select.entry_valid"]
reason    = "entry_valid[0] has no reset and only ever loads 1, so synthesis ties it to 1; candidate 0 of every PRG masks it"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Copies of the clock-gate mutants that the sign-off bench cannot see, because
# no port shows a gated clock

[[fault]]
patch   = "tests/faults/gate_outfifo_scan.patch"
command = "make check-gates"
says    = "FAIL  scan: outfifo_clk gave 0 edges"

[[fault]]
patch   = "tests/faults/gate_engine_busy.patch"
command = "make check-gates"
says    = "FAIL  idle: engine_clk gave"

[[fault]]
patch   = "tests/faults/gate_outfifo_busy.patch"
command = "make check-gates"
says    = "FAIL  idle: outfifo_clk gave"

# The crossing's quiet time, which only the own assertion on the holding
# register sees

[[fault]]
patch   = "tests/faults/cdc_no_quiet.patch"
command = "make check-assert"
says    = "ASSERT FAIL holding register changed"

# Faults in the SRAM, unit and register gates, which only the second gate
# bench sees

[[fault]]
patch   = "tests/faults/power_work_read_on.patch"
command = "make check-power-gates"
says    = "FAIL  idle: u_work_ram1.read_clk gave"

[[fault]]
patch   = "tests/faults/power_skid_scan.patch"
command = "make check-power-gates"
says    = "FAIL  scan: u_outfifo.skid_clk gave 0 edges"

[[fault]]
patch   = "tests/faults/power_intake_reset.patch"
command = "make check-power-gates"
says    = "FAIL  reset: intake_clk gave 0 edges"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Power at TT on the workload, 20% under release 1.0's 51.1 mW
[[goal]]
figure = "power_mw"
max    = 40.9

# Setup slack at SS in every mode of at least +5 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.005

# Clock-pin slew at TT of at most 45 ps
[[goal]]
figure = "clock_slew_ps"
max    = 45

# Outline derived for the shipped netlist at 54% utilization, 155.034 x
# 103.410 um = 16,032.07 um2 (Emersonite-PWC Specification, Section 11.1)
[[goal]]
figure = "die_area_um2"
max    = 16032.1
