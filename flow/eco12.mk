# ============================================================================
# eco12.mk                 Release 1.2: timing and clock ECO on release 1.1
# ============================================================================

# The ECO starts from release 1.1's routed database (build/pwc/final.odb),
# which the stages above rebuild unchanged, and works in a build folder of
# its own. It has two rounds, each routed before the next is judged:
#   1 clock   the buffer of every clock net whose register pins see more than
#             ECO_CLOCK_SLEW at TT moves to the centre of those pins
#             (eco_clock.tcl), then the route pass (eco_route.tcl)
#   2 timing  setup repair to ECO12_SETUP_MARGIN in func, hold repair only
#             where negative in func and shift (the repair passes of
#             release 1.1's eco.tcl), then the route pass
# The finish, extraction, constraint and view steps are those of release
# 1.1, run on the ECO's folder.

ECO            := build/eco12
ECO_LOG        := $(ECO)/logs

export TT_LIB_FILES := $(call corner_libs,TT,$(FLOW_VT)) $(MACRO_LIBS)

# Clock-pin slew bar of the clock round (ps), 1 ps under release 1.2's
# 45 ps. Only the two pivot pair leaf nets of release 1.1 stand above it;
# the next pins, at the reset synchronizer, see 42.1 ps.
ECO_CLOCK_SLEW     := 44
# Setup margin of the timing round (ps): release 1.2 asks for +5 ps at
# sign-off, and the margin covers the reroute of the repaired nets.
ECO12_SETUP_MARGIN := 12

ECO12_SETTINGS := ECO_CLOCK_SLEW ECO12_SETUP_MARGIN TT_LIB_FILES HOLD_MARGIN FILL_CELLS SIGNAL_LAYERS \
  CLOCK_LAYERS RCX_RULES

ECO_RUN = OUT=$(ECO) $(BACKEND)

# Route pass: the changed nets alone, and only if the router stops on that
# (DRT-1231 in release 1.1's ECO), a second try with the neighbours' nets.
define eco_route
	CHECKPOINT=$(1) ECO_NEIGHBOURS=0 RESULT=$(2) $(ECO_RUN) flow/eco_route.tcl 2>&1 | tee $(ECO_LOG)/$(3).log \
	  || CHECKPOINT=$(1) ECO_NEIGHBOURS=1 RESULT=$(2) $(ECO_RUN) flow/eco_route.tcl 2>&1 \
	  | tee $(ECO_LOG)/$(3)_retry.log
endef

.PHONY: eco12 eco12-views
eco12: $(ECO)/final.gds $(ECO)/final_ss.spef $(ECO)/final_ff.spef $(ECO)/final_func.sdc \
  $(ECO)/final_shift.sdc $(ECO)/3_floorplan.odb $(ECO)/reports/scan_chains.txt

$(ECO)/eco12.md5: $(OUT)/final.odb $(OUT)/final_ss.spef flow/eco_clock.tcl flow/eco.tcl flow/eco_route.tcl flow/extract.tcl \
  flow/eco12.mk $(SDC) $(BACK) FORCE
	$(call stamp,$(BACKEND_SETTINGS) $(ECO12_SETTINGS))

$(ECO)/10_eco.odb: $(ECO)/eco12.md5
	@mkdir -p $(ECO_LOG) $(ECO)/reports
	CHECKPOINT=../pwc/final.odb SPEF=$(OUT)/final_ss.spef ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) RESULT=1_clock.odb \
	  $(ECO_RUN) flow/eco_clock.tcl 2>&1 | tee $(ECO_LOG)/1_clock.log
	$(call eco_route,1_clock.odb,2_clock.odb,2_clock_route)
	CHECKPOINT=2_clock.odb CORNER=ss SPEF=$(ECO)/2_clock.spef \
	  $(ECO_RUN) flow/extract.tcl 2>&1 | tee $(ECO_LOG)/3_extract.log
	CHECKPOINT=2_clock.odb SPEF=$(ECO)/2_clock.spef PASS=func ECO_SETUP_MARGIN=$(ECO12_SETUP_MARGIN) \
	  RESULT=4_func.odb $(ECO_RUN) flow/eco.tcl 2>&1 | tee $(ECO_LOG)/4_func.log
	CHECKPOINT=4_func.odb SPEF=$(ECO)/2_clock.spef PASS=shift ECO_SETUP_MARGIN=$(ECO12_SETUP_MARGIN) \
	  RESULT=5_shift.odb $(ECO_RUN) flow/eco.tcl 2>&1 | tee $(ECO_LOG)/5_shift.log
	$(call eco_route,5_shift.odb,10_eco.odb,6_route)
	-VT_DB=$@ $(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(ECO)/reports/10_eco_vt.txt

$(ECO)/final.odb: $(ECO)/10_eco.odb flow/finish.tcl $(SDC) $(BACK)
	$(ECO_RUN) flow/finish.tcl 2>&1 | tee $(ECO_LOG)/11_finish.log

$(ECO)/final_%.spef: $(ECO)/final.odb flow/extract.tcl $(BACK)
	CHECKPOINT=final.odb CORNER=$* SPEF=$@ $(ECO_RUN) flow/extract.tcl 2>&1 | tee $(ECO_LOG)/11_extract_$*.log

$(ECO)/final_func.sdc $(ECO)/final_shift.sdc: $(ECO)/final_%.sdc: $(ECO)/final_ss.spef flow/views.tcl $(SDC) $(BACK)
	CORNER=ss VIEW=sdc MODE=$* $(ECO_RUN) flow/views.tcl 2>&1 | tee $(ECO_LOG)/11_sdc_$*.log

$(ECO)/final.gds: $(ECO)/final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd design_def=$(ECO)/final.def -rd out_gds=$@ 2>&1 | tee $(ECO_LOG)/11_stream.log

# The floorplan and the scan chains are release 1.1's; the own checks read
# them from the ECO's folder.
$(ECO)/3_floorplan.odb: $(OUT)/3_floorplan.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO)/reports/scan_chains.txt: $(OUT)/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Hand-off views of release 1.2, from the ECO's database
ECO_VIEWS := $(ECO)/views

eco12-views: $(ECO_VIEWS)/pwc.gds $(ECO_VIEWS)/pwc.lef $(ECO_VIEWS)/pwc_ss.lib $(ECO_VIEWS)/pwc_ff.lib \
  $(ECO_VIEWS)/pwc.v $(ECO_VIEWS)/pwc_ss.spef $(ECO_VIEWS)/pwc_ff.spef $(ECO_VIEWS)/pwc_func.sdc \
  $(ECO_VIEWS)/pwc_shift.sdc

$(ECO_VIEWS)/pwc.gds: $(ECO)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/pwc.v $(ECO_VIEWS)/pwc_func.sdc $(ECO_VIEWS)/pwc_shift.sdc: $(ECO_VIEWS)/pwc%: $(ECO)/final%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/pwc_%.spef: $(ECO)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/pwc.lef: $(ECO)/final.odb flow/views.tcl $(BACK)
	@mkdir -p $(@D)
	CORNER=ss VIEW=lef $(ECO_RUN) flow/views.tcl 2>&1 | tee $(ECO_LOG)/12_views_lef.log

$(ECO_VIEWS)/pwc_%.lib: $(ECO)/final.odb $(ECO)/final_%.spef $(ECO)/final_func.sdc flow/views.tcl $(BACK)
	@mkdir -p $(@D)
	CORNER=$* VIEW=lib $(ECO_RUN) flow/views.tcl 2>&1 | tee $(ECO_LOG)/12_views_$*.log
