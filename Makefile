# ============================================================================
# Makefile                 Emersonite-PWC physical flow
# ============================================================================

include flow/settings.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

YOSYS    := yosys -q
OPENROAD := openroad -no_init -no_splash -exit
LOG      := $(OUT)/logs
RPT      := $(OUT)/reports
STAGE    := $(OPENROAD) -threads $(THREADS)
BACKEND  := $(OPENROAD) -threads $(BACKEND_THREADS)
VIEWS    := $(OUT)/views

.PHONY: synth scan floorplan pdn global stitch place cts route eco finish views flow \
  ci-flow check-place clean-flow FORCE

synth:     $(OUT)/1_synth.v
scan:      $(OUT)/2_scan.odb
floorplan: $(OUT)/3_floorplan.odb
pdn:       $(OUT)/4_pdn.odb
global:    $(OUT)/5_global.odb
stitch:    $(OUT)/6_stitch.odb
place:     $(OUT)/7_place.odb
cts:       $(OUT)/8_cts.odb
route:     $(OUT)/9_route.odb
eco:       $(OUT)/10_eco.odb
finish:    $(OUT)/final.gds $(OUT)/final_ss.spef $(OUT)/final_ff.spef $(OUT)/final_func.sdc \
           $(OUT)/final_shift.sdc
flow:      finish

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp holds the md5 of each input file and the value of each of
# its settings. It is rewritten only when one of them changes, so a touched
# but unchanged file or an edit to another stage's setting rebuilds nothing.
define stamp
	@mkdir -p $(@D) $(LOG) $(RPT)
	@{ md5sum $(filter-out FORCE,$^); $(foreach v,$(1),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON := flow/common.tcl
SDC    := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

$(OUT)/synth.md5:     $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp,$(SYNTH_SETTINGS))
$(OUT)/scan.md5:      $(OUT)/1_synth.v flow/scan.tcl $(COMMON) FORCE
	$(call stamp,$(COMMON_SETTINGS))
$(OUT)/floorplan.md5: $(OUT)/2_scan.odb flow/floorplan.tcl $(COMMON) FORCE
	$(call stamp,$(COMMON_SETTINGS) $(FLOORPLAN_SETTINGS))
$(OUT)/pdn.md5:       $(OUT)/3_floorplan.odb flow/pdn.tcl $(COMMON) FORCE
	$(call stamp,$(COMMON_SETTINGS) $(PDN_SETTINGS))
$(OUT)/global.md5:    $(OUT)/4_pdn.odb flow/global.tcl scripts/vt_mix.tcl $(SDC) $(COMMON) FORCE
	$(call stamp,$(COMMON_SETTINGS) $(PLACE_SETTINGS))
$(OUT)/stitch.md5:    $(OUT)/5_global.odb flow/stitch.tcl $(COMMON) FORCE
	$(call stamp,$(COMMON_SETTINGS) $(PLACE_SETTINGS))
$(OUT)/place.md5:     $(OUT)/6_stitch.odb flow/place.tcl scripts/vt_mix.tcl $(SDC) $(COMMON) FORCE
	$(call stamp,$(COMMON_SETTINGS) $(PLACE_SETTINGS))

BACK := flow/backend.tcl

$(OUT)/cts.md5:       $(OUT)/7_place.odb flow/cts.tcl flow/hold_shift.tcl $(SDC) $(BACK) FORCE
	$(call stamp,$(BACKEND_SETTINGS) $(CTS_SETTINGS))
$(OUT)/route.md5:     $(OUT)/8_cts.odb flow/route.tcl flow/hold_shift.tcl flow/droute.tcl $(SDC) $(BACK) FORCE
	$(call stamp,$(BACKEND_SETTINGS) $(ROUTE_SETTINGS))
$(OUT)/eco.md5:       $(OUT)/9_route.odb $(OUT)/9_route.spef flow/eco.tcl scripts/vt_mix.tcl $(SDC) $(BACK) FORCE
	$(call stamp,$(BACKEND_SETTINGS) $(ROUTE_SETTINGS))
$(OUT)/finish.md5:    $(OUT)/10_eco.odb flow/finish.tcl $(SDC) $(BACK) FORCE
	$(call stamp,$(BACKEND_SETTINGS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(OUT)/1_synth.v: $(OUT)/synth.md5
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(YOSYS) -l $(LOG)/1_synth.log -c flow/synth.tcl
	@tail -n 4 $(RPT)/synth_stat.txt

$(OUT)/2_scan.odb: $(OUT)/scan.md5
	$(STAGE) flow/scan.tcl 2>&1 | tee $(LOG)/2_scan.log

$(OUT)/3_floorplan.odb: $(OUT)/floorplan.md5
	$(STAGE) flow/floorplan.tcl 2>&1 | tee $(LOG)/3_floorplan.log

$(OUT)/4_pdn.odb: $(OUT)/pdn.md5
	$(STAGE) flow/pdn.tcl 2>&1 | tee $(LOG)/4_pdn.log

$(OUT)/5_global.odb: $(OUT)/global.md5
	$(STAGE) flow/global.tcl 2>&1 | tee $(LOG)/5_global.log
	-VT_DB=$@ $(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(RPT)/5_global_vt.txt

$(OUT)/6_stitch.odb: $(OUT)/stitch.md5
	$(STAGE) flow/stitch.tcl 2>&1 | tee $(LOG)/6_stitch.log

$(OUT)/7_place.odb: $(OUT)/place.md5
	$(STAGE) flow/place.tcl 2>&1 | tee $(LOG)/7_place.log
	-VT_DB=$@ $(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(RPT)/7_place_vt.txt

$(OUT)/8_cts.odb: $(OUT)/cts.md5
	$(BACKEND) flow/cts.tcl 2>&1 | tee $(LOG)/8_cts.log
	STAGE=cts CHECKPOINT=8_2_func.odb RESULT=8_cts.odb \
	  $(BACKEND) flow/hold_shift.tcl 2>&1 | tee $(LOG)/8_cts_shift.log

$(OUT)/9_route.odb: $(OUT)/route.md5
	$(BACKEND) flow/route.tcl 2>&1 | tee $(LOG)/9_route.log
	STAGE=grt CHECKPOINT=9_2_repair.odb RESULT=9_2_shift.odb \
	  $(BACKEND) flow/hold_shift.tcl 2>&1 | tee $(LOG)/9_route_shift.log
	$(BACKEND) flow/droute.tcl 2>&1 | tee $(LOG)/9_droute.log

$(OUT)/10_eco.odb: $(OUT)/eco.md5
	CHECKPOINT=9_route.odb SPEF=$(OUT)/9_route.spef PASS=func RESULT=10_1_func.odb \
	  $(BACKEND) flow/eco.tcl 2>&1 | tee $(LOG)/10_eco_func.log
	CHECKPOINT=10_1_func.odb SPEF=$(OUT)/9_route.spef PASS=shift RESULT=10_2_shift.odb \
	  $(BACKEND) flow/eco.tcl 2>&1 | tee $(LOG)/10_eco_shift.log
	CHECKPOINT=10_2_shift.odb PASS=route RESULT=10_eco.odb \
	  $(BACKEND) flow/eco.tcl 2>&1 | tee $(LOG)/10_eco_route.log
	-VT_DB=$@ $(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(RPT)/10_eco_vt.txt

$(OUT)/final.odb: $(OUT)/finish.md5
	$(BACKEND) flow/finish.tcl 2>&1 | tee $(LOG)/11_finish.log

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own, one corner each.
$(OUT)/9_route.spef: $(OUT)/9_route.odb flow/extract.tcl $(BACK)
	CHECKPOINT=9_route.odb CORNER=ss SPEF=$@ $(BACKEND) flow/extract.tcl 2>&1 | tee $(LOG)/9_extract.log

$(OUT)/final_%.spef: $(OUT)/final.odb flow/extract.tcl $(BACK)
	CHECKPOINT=final.odb CORNER=$* SPEF=$@ $(BACKEND) flow/extract.tcl 2>&1 | tee $(LOG)/11_extract_$*.log

$(OUT)/final_func.sdc $(OUT)/final_shift.sdc: $(OUT)/final_%.sdc: $(OUT)/final_ss.spef flow/views.tcl $(SDC) $(BACK)
	CORNER=ss VIEW=sdc MODE=$* $(BACKEND) flow/views.tcl 2>&1 | tee $(LOG)/11_sdc_$*.log

$(OUT)/final.gds: $(OUT)/final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd design_def=$(OUT)/final.def -rd out_gds=$@ 2>&1 | tee $(LOG)/11_stream.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

views: $(VIEWS)/pwc.gds $(VIEWS)/pwc.lef $(VIEWS)/pwc_ss.lib $(VIEWS)/pwc_ff.lib $(VIEWS)/pwc.v \
  $(VIEWS)/pwc_ss.spef $(VIEWS)/pwc_ff.spef $(VIEWS)/pwc_func.sdc $(VIEWS)/pwc_shift.sdc

$(VIEWS)/pwc.gds: $(OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pwc.v $(VIEWS)/pwc_func.sdc $(VIEWS)/pwc_shift.sdc: $(VIEWS)/pwc%: $(OUT)/final%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pwc_%.spef: $(OUT)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pwc.lef: $(OUT)/final.odb flow/views.tcl $(BACK)
	@mkdir -p $(@D)
	CORNER=ss VIEW=lef $(BACKEND) flow/views.tcl 2>&1 | tee $(LOG)/12_views_lef.log

# Each corner's timing model is written with that corner alone loaded, or
# the fast model takes the slow clock-to-output.
$(VIEWS)/pwc_%.lib: $(OUT)/final.odb $(OUT)/final_%.spef $(OUT)/final_func.sdc flow/views.tcl $(BACK)
	@mkdir -p $(@D)
	CORNER=$* VIEW=lib $(BACKEND) flow/views.tcl 2>&1 | tee $(LOG)/12_views_$*.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

ci-flow: $(OUT)/6_stitch.odb
	MODE=func  $(STAGE) flow/ci_check.tcl 2>&1 | tee $(LOG)/ci_check_func.log
	MODE=shift $(STAGE) flow/ci_check.tcl 2>&1 | tee $(LOG)/ci_check_shift.log
	CHECK_DB=$(OUT)/6_stitch.odb FLOORPLAN_DB=$(OUT)/3_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG)/check_floorplan.log

check-place: $(OUT)/7_place.odb
	CHECK_DB=$< FLOORPLAN_DB=$(OUT)/3_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG)/check_place.log
	VT_DB=$< $(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(LOG)/vt_mix.log

# ----------------------------------------------------------------------------
# Landing test
# ----------------------------------------------------------------------------

SIGNOFF := signoff run signoff/pwc.toml

model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

signoff-ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage

signoff-early: $(OUT)/6_stitch.odb
	$(SIGNOFF) --early $(OUT)/6_stitch.odb

test: model-test signoff-ci ci-flow signoff-early

# Full rebuild to GDS and the hand-off views, the whole sign-off run, the
# own checks and the worst-path reports. The checks and reports run even
# when the sign-off fails, so that every miss is listed. SIGNOFF_ARGS passes
# options to the sign-off run, such as --record.
.PHONY: signoff
signoff: finish views
	status=0; $(SIGNOFF) $(SIGNOFF_ARGS) || status=1; $(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory paths || status=1; exit $$status

clean-flow:
	rm -rf $(OUT)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: picture picture-grid check-clock check-scan check-x check-loop check-util check-vt checks

CHECKS         := build/checks
PYTHON         ?= python3
KLAYOUT_RUN    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),klayout -zz -r)
ALL_VT         := R L SL

# Newest layout, and newest database with a clock tree
LAYOUT_IN      := $(firstword $(wildcard $(OUT)/final.gds $(OUT)/final.def) $(OUT)/7_place.odb)
CLOCK_DB       := $(firstword $(wildcard $(OUT)/final.odb $(OUT)/10_eco.odb $(OUT)/9_route.odb $(OUT)/8_cts.odb))
# The flow's own extraction serves the final database. Other databases are
# extracted, or estimated before routing, by the check itself.
CLOCK_SPEF_SS  ?= $(if $(filter $(OUT)/final.odb,$(CLOCK_DB)),$(wildcard $(OUT)/final_ss.spef))
CLOCK_SPEF_FF  ?= $(if $(filter $(OUT)/final.odb,$(CLOCK_DB)),$(wildcard $(OUT)/final_ff.spef))

clock_run = CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$(1) CLOCK_SPEF=$(2) \
  CLOCK_LIBS="$(call corner_libs,$(1),$(ALL_VT)) $(MACRO_LIBS)" \
  $(OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(CHECKS)/clock_tree_$(1).log

picture:
	@mkdir -p $(RPT) $(CHECKS)
	LAYOUT_IN=$(LAYOUT_IN) LAYOUT_PNG=$(RPT)/layout.png $(KLAYOUT_RUN) scripts/layout_png.py

# The power mesh on M8 and M9 over the cell and SRAM outlines
picture-grid:
	@mkdir -p $(RPT) $(CHECKS)
	LAYOUT_SHOW=grid LAYOUT_IN=$(LAYOUT_IN) LAYOUT_PNG=$(RPT)/layout_grid.png $(KLAYOUT_RUN) scripts/layout_png.py

check-clock:
	@mkdir -p $(CHECKS)
	@test -n "$(CLOCK_DB)" || { echo "FAIL  clock_tree: no database after clock tree synthesis in $(OUT)"; exit 1; }
	status=0; \
	$(call clock_run,SS,$(CLOCK_SPEF_SS)) || status=1; \
	$(call clock_run,FF,$(CLOCK_SPEF_FF)) || status=1; \
	exit $$status

check-scan:
	@mkdir -p $(CHECKS)
	SCAN_LIBS="$(call corner_libs,$(CORNER),$(ALL_VT))" $(PYTHON) scripts/scan_shift.py 2>&1 | tee $(CHECKS)/scan_shift.log

check-x:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/xcheck.py 2>&1 | tee $(CHECKS)/xcheck.log

check-loop:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/loop_latency.py 2>&1 | tee $(CHECKS)/loop_latency.log

check-util:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(OUT)/3_floorplan.odb FLOORPLAN_DB=$(OUT)/3_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/check_util.log \
	  | grep -E '^FAIL|^PASS  (utilization|outline):|^check_floorplan:'

# Vt mix of the newest database
VT_CHECK_DB    := $(firstword $(wildcard $(OUT)/final.odb $(OUT)/10_eco.odb $(OUT)/9_route.odb $(OUT)/8_cts.odb \
                    $(OUT)/7_place.odb) $(OUT)/final.odb)

check-vt:
	@mkdir -p $(CHECKS)
	VT_DB=$(VT_CHECK_DB) $(OPENROAD) scripts/vt_mix.tcl 2>&1 | tee $(CHECKS)/vt_mix.log

# Worst paths of the routed block on the sign-off run's parasitics: the
# three worst setup paths at SS in func, and the worst hold path at FF in
# each mode. A report, not a check.
SIGNOFF_OUT := build/signoff/pwc
PATHS       := $(CHECKS)/paths
paths_run = PATHS_DB=$(OUT)/final.odb PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef \
  PATHS_LIBS="$(call corner_libs,$(2),$(FLOW_VT)) $(MACRO_LIBS)" PATHS_MODE=$(1) PATHS_CORNER=$(2) \
  PATHS_SIDE=$(3) PATHS_COUNT=$(4) PATHS_OUT=$(PATHS)/$(1)_$(2)_$(3).rpt \
  $(OPENROAD) scripts/worst_paths.tcl 2>&1 | tee $(PATHS)/$(1)_$(2)_$(3).log | grep -E '^(func|shift) |^    '

.PHONY: paths
paths:
	@mkdir -p $(PATHS)
	$(call paths_run,func,SS,max,3) > $(PATHS)/summary.txt
	$(call paths_run,func,FF,min,1) >> $(PATHS)/summary.txt
	$(call paths_run,shift,FF,min,1) >> $(PATHS)/summary.txt
	@cat $(PATHS)/summary.txt

# The clock check needs a tree, so it is left out until 8_cts.odb exists.
checks:
	@status=0; summary=""; \
	targets="check-util check-vt check-x check-loop check-scan picture"; \
	if [ -n "$(CLOCK_DB)" ]; then targets="$$targets check-clock"; \
	else summary="NOTE  check-clock: no database after clock tree synthesis yet"$$'\n'; fi; \
	for target in $$targets; do \
	  if $(MAKE) --no-print-directory $$target; then summary+="PASS  $$target"$$'\n'; \
	  else summary+="FAIL  $$target"$$'\n'; status=1; fi; \
	done; \
	echo; printf "%s" "$$summary"; exit $$status
