# ============================================================================
# pdn.tcl                  Power grid from M1 rails to the M9 pins
# ============================================================================

set checkpoint 3_floorplan.odb
source flow/common.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set rail   $::env(RAIL_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_PITCH) -offset 0.513

# The M8 straps lie in the gaps between M6 strap pairs (offset 2.7 on the
# 5.4 um M6 pitch), so that the stacked vias from M5 pass M6 and M7 without
# touching a strap of the other net. M7 keeps its tracks for signals.
# The M6 and M7 pads of those stacks are as tall as the M8 strap is wide.
# M6.W.2 allows 0.64 um, and 1.6 um straps also left V7 cuts at their edges
# without M7 enclosure, so M8 runs narrower at half the M9 pitch.
set m8_width $::env(M8_WIDTH)
set m8_pitch $::env(M8_PITCH)
set m9_width $::env(M9_WIDTH)
set m9_pitch $::env(M9_PITCH)
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays on V6 and V8 break the cut spacing rules of the deck.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Each SRAM joins the M5 straps that cross its M4 supply pins.
set halo $::env(MACRO_HALO)
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/4_pdn.odb
