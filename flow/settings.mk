# ============================================================================
# settings.mk              Flow settings by stage
# ============================================================================

export DESIGN         := pwc
export FLOW_HOME      ?= /opt/orfs/flow
export PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
export OUT            := build/pwc
export THREADS        := 4

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Timing is at the slow corner (SS, 0.63 V, 100 C) in the RVT and LVT
# flavours. SLVT joins only if the fixed loop needs it.
export FLOW_VT        := R L
export CORNER         := SS

vt_name = $(patsubst SL,SLVT,$(patsubst L,LVT,$(patsubst R,RVT,$(1))))
corner_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)

export MACROS         := fakeram_256x64 fakeregfile_128x64
export MACRO_LIBS     := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export MACRO_LEFS     := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
export LIB_FILES      := $(call corner_libs,$(CORNER),$(FLOW_VT)) $(MACRO_LIBS)
export TECH_LEF       := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS      := $(foreach vt,$(FLOW_VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL     := $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS    := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The smallest drive strengths crowd the pin tracks. Flops stay RVT, and
# scan flops and clock gates come only from the scan swap and the wrappers.
export DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*_ASAP7_75t_L SDF*_ASAP7_75t_L SDFL*

COMMON_SETTINGS := DESIGN THREADS LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE SET_RC_TCL

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops map to DFFHQN only.
export RTL_FILES      := $(sort $(wildcard rtl/*.sv))
export SYNTH_PERIOD   := 943
export SYNTH_VT       := R L
export SYNTH_LIBS     := $(call corner_libs,$(CORNER),$(SYNTH_VT))
export DFF_LIB        := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(CORNER)_nldm_220123.lib
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export ABC_DRIVER     := BUFx2_ASAP7_75t_R
export ABC_LOAD       := 3.9
export TIE_HI         := TIEHIx1_ASAP7_75t_R H
export TIE_LO         := TIELOx1_ASAP7_75t_R L
export PASS_BUFFER    := BUFx2_ASAP7_75t_R A Y

SYNTH_SETTINGS := DESIGN RTL_FILES SYNTH_PERIOD SYNTH_LIBS DFF_LIB MACRO_LIBS SYNTH_DONT_USE \
  ABC_DRIVER ABC_LOAD TIE_HI TIE_LO PASS_BUFFER

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Release 2.0 outline, 155.034 x 103.410 um (3:2): the size at which the
# shipped netlist fills 54% of the core. Left empty, the floorplan stage
# derives it again from the scan netlist.
export DIE_AREA       := 0 0 155.034 103.410
export CORE_UTIL      := 54
export ASPECT         := 1.5
export CORE_MARGIN    := 1.08
export SITE           := asap7sc7p5t
export MACRO_HALO     := 2.0
export INTAKE_GAP     := 8.0
export WORK_GAP       := 4.32
export WORK_EAST      := 0.45
export SW_FREE        := 20.0
export CORNER_PINS    := 10.0
export TAP_CELL       := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE   := 25
export PIN_LAYER_H    := M4
export PIN_LAYER_V    := M5
export PIN_ORDER      := flow/pin_order.txt
export SIGNAL_LAYERS  := M2-M7
export CLOCK_LAYERS   := M4-M7

FLOORPLAN_SETTINGS := DIE_AREA CORE_UTIL ASPECT CORE_MARGIN SITE MACRO_HALO INTAKE_GAP WORK_GAP \
  WORK_EAST CORNER_PINS TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V SIGNAL_LAYERS CLOCK_LAYERS MAKE_TRACKS

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export RAIL_PITCH     := 0.54
export M5_PITCH       := 5.4
export M6_PITCH       := 5.4
export M8_WIDTH       := 0.6
export M8_PITCH       := 10.8
export M9_WIDTH       := 1.6
export M9_PITCH       := 21.6
export M9_PAIR_GAP    := 1.6

PDN_SETTINGS := MACROS MACRO_HALO RAIL_PITCH M5_PITCH M6_PITCH M8_WIDTH M8_PITCH M9_WIDTH M9_PITCH M9_PAIR_GAP

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY  := 0.62
export SCAN_EN_FANOUT := 24
export SCAN_EN_BUFFER := BUFx4f_ASAP7_75t_R
export SCAN_CHAINS    := 8
export SETUP_MARGIN   := 0
export PORT_BUFFER    := BUFx2_ASAP7_75t_R

PLACE_SETTINGS := PLACE_DENSITY SCAN_EN_FANOUT SCAN_EN_BUFFER SCAN_CHAINS SETUP_MARGIN PORT_BUFFER TIE_HI TIE_LO

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------

# The back-end stages load the slow and the fast corner together. The SRAM
# macros have a single typical view, which serves both. The stages run on
# a fixed thread count, so that runs repeat exactly.
export BACKEND_THREADS   := 8
export SS_LIB_FILES      := $(call corner_libs,SS,$(FLOW_VT)) $(MACRO_LIBS)
export FF_LIB_FILES      := $(call corner_libs,FF,$(FLOW_VT)) $(MACRO_LIBS)

BACKEND_SETTINGS := DESIGN BACKEND_THREADS SS_LIB_FILES FF_LIB_FILES TECH_LEF CELL_LEFS MACRO_LEFS \
  DONT_USE SET_RC_TCL

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock buffers are LVT. Leaf clusters of 30 registers within 40 um keep the
# clock-pin slew under the 60 ps that sign-off allows at TT. Clusters of 60
# within 80 um reached 86 ps there after routing.
export CTS_BUFFERS       := BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER   := BUFx16f_ASAP7_75t_L
export CTS_WIRE_LAYER    := M5
export CTS_SINK_CLUSTER  := 30
export CTS_SINK_DIAMETER := 40
export CTS_MACRO_BUFFER  := BUFx8_ASAP7_75t_L
export CTS_DELAY_BUFFER  := BUFx4_ASAP7_75t_L
export CTS_DELAY_STEP    := 25
export CTS_BALANCE_DEPTH := 2

# Leaf buffers further than this (um) from the centre of their registers
# move there after the build. The builder leaves some 20 to 34 um away.
export LEAF_MOVE_DISTANCE := 10

# A delay buffer of the builder comes out after the leaf move when its
# registers arrive later than the mean register by this fraction of its
# own delay (about 20 ps at SS): three quarters, so that a removal never
# leaves its branch earlier than the mean by more than a quarter of a buffer.
export CTS_TRIM_FRACTION := 0.75

export HOLD_MARGIN       := 12
export CTS_SETUP_MARGIN  := 10

CTS_SETTINGS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_SINK_CLUSTER CTS_SINK_DIAMETER CTS_MACRO_BUFFER \
  CTS_DELAY_BUFFER CTS_DELAY_STEP CTS_BALANCE_DEPTH LEAF_MOVE_DISTANCE CTS_TRIM_FRACTION \
  HOLD_MARGIN CTS_SETUP_MARGIN

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M2 carries most pin access, and the first detailed-route pass left 3,300
# end-of-line and 1,100 short markers there at the uniform 0.25.
export GRT_ADJUSTMENT    := 0.25
export GRT_M2_ADJUSTMENT := 0.45
export FILL_CELLS        := $(foreach vt,$(FLOW_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Setup is repaired at global route up to this margin (ps). Release 1.1's
# flow extraction read +3.99 ps where the sign-off read +0.56 ps, and the
# target is +5 ps.
export GRT_SETUP_MARGIN  := 10

# The ECO stage repairs setup up to this margin (ps): the +5 ps target and
# room for the nets that its route pass moves. On release 1.1's routed
# layout a 12 ps margin was met by sizing alone.
export ECO_SETUP_MARGIN  := 12

ROUTE_SETTINGS := SIGNAL_LAYERS CLOCK_LAYERS GRT_ADJUSTMENT GRT_M2_ADJUSTMENT FILL_CELLS HOLD_MARGIN \
  GRT_SETUP_MARGIN ECO_SETUP_MARGIN

# ----------------------------------------------------------------------------
# Extraction and views
# ----------------------------------------------------------------------------

# The kit has no layout for the SRAM macros, which stay empty in the GDS.
export RCX_RULES         := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH      := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS          := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY   := fakeram_.* fakeregfile_.*

FINISH_SETTINGS := RCX_RULES KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY
