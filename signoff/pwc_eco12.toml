# =============================================================================
# pwc_eco12.toml    Sign-off configuration of release 1.2, the timing and
#                   clock ECO on release 1.1's routed database
# =============================================================================

# The same limits as release 1.1 (pwc.toml), the same modes, macros, scan,
# structure, crossings and faults, on the ECO's layout (build/eco12, made
# by flow/eco12.mk). The RTL and the synthesized netlist are release 1.1's:
# the ECO changes sizes, buffers and places, not logic.

include  = "signoff/pwc.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/pwc/1_synth.v"
odb   = "build/eco12/final.odb"
gds   = "build/eco12/final.gds"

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
reason = "the holding register is stable while the request is up, and the core loads it on the synchronized rising edge of the request"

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

# -----------------------------------------------------------------------------
# Frozen against release 1.1
# -----------------------------------------------------------------------------

# Ports, pins, their order and the outline stay as release 1.1 has them,
# and so do the logic (only sizes and buffers may differ), the placement and
# the clock tree, but for the cells that the ECO moves on purpose.
[frozen]
start  = "build/pwc/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = [
  "clkbuf_3_5_0_u_pivot.g_pair[4].pair_clk",
  "clkbuf_3_5_0_u_pivot.g_pair[5].pair_clk",
]
reason = "the two leaf buffers of the pivot pair gates 4 and 5 stood 20 um west of their ten registers each and gave 56.9 ps of clock-pin slew at TT; the clock round moves each to the centre of its registers"

# -----------------------------------------------------------------------------
# Release 1.2 targets
# -----------------------------------------------------------------------------

# Setup slack at SS in every mode of at least +5 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.005

# Clock-pin slew at TT of at most 45 ps
[[goal]]
figure = "clock_slew_ps"
max    = 45
