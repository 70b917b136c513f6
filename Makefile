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

.PHONY: synth scan floorplan pdn global stitch place ci-flow check-place clean-flow FORCE

synth:     $(OUT)/1_synth.v
scan:      $(OUT)/2_scan.odb
floorplan: $(OUT)/3_floorplan.odb
pdn:       $(OUT)/4_pdn.odb
global:    $(OUT)/5_global.odb
stitch:    $(OUT)/6_stitch.odb
place:     $(OUT)/7_place.odb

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

clean-flow:
	rm -rf $(OUT)
