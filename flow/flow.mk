# Flow of uwb_acq: ORFS synthesis, then the project's own openroad stages through placement

FLOW_THREADS ?= 8
export FLOW_THREADS

FLOW_BUILD := build/flow
ORFS_WORK := $(CURDIR)/build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/uwb_acq/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/uwb_acq/base
export ORFS_VARS := $(ORFS_WORK)/objects/asap7/uwb_acq/base/vars.tcl
export FLOW_SDC := flow/func_flow.sdc

# CI sets FLOW_PLACEMENT=untimed and its own FLOW_BUILD (ci.mk); the release flow leaves it empty.
export FLOW_PLACEMENT ?=

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_ODB := $(FLOW_BUILD)/synth/1_synth.odb
SCAN_ODB := $(FLOW_BUILD)/scan/2_5_scan.odb
PLACED_ODB := $(FLOW_BUILD)/place/3_3_place.odb
OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place flow-image check-floorplan test-check-floorplan signoff-early \
	check-fail-constraints FORCE

synth: $(SYNTH_ODB)
floorplan: $(SCAN_ODB)
place: $(PLACED_ODB)

# synthesis
# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
# DFFHQx4 has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) PRESERVE_PATHS=1 DONT_USE_CELLS='$(ORFS_DONT_USE)'

$(FLOW_BUILD)/synth/inputs.sha: FORCE
	@STAMP_TEXT="$(ORFS_DONT_USE)" flow/stamp.sh $@ $(RTL) flow/config.mk constraints/func.sdc

$(SYNTH_ODB): $(FLOW_BUILD)/synth/inputs.sha
	rm -f $@
	$(ORFS) clean_synth
	/usr/bin/time -f "synth: %e s, %M kB" -o $(FLOW_BUILD)/synth/time.txt $(ORFS) synth
	$(ORFS) vars
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/synth/
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cat $(FLOW_BUILD)/synth/time.txt

$(FLOW_BUILD)/synth/1_synth.v: $(SYNTH_ODB)

# Each stage reads the previous database and runs again only when the content of its inputs changes.
STAGE_INPUTS := flow/settings.tcl flow/scripts/load.tcl $(FLOW_SDC) constraints/func.sdc $(ORFS_VARS)

# $(1) stage, $(2) input database, $(3) output database, $(4) further scripts
define flow_stage
$(FLOW_BUILD)/$(1)/inputs.sha: $(2) FORCE
	@flow/stamp.sh $$@ $(2) flow/scripts/$(1).tcl $(STAGE_INPUTS) $(4)

$(3): $(FLOW_BUILD)/$(1)/inputs.sha
	flow/run_stage.sh $(1) $(2) $(3)
endef

$(eval $(call flow_stage,floorplan,$(SYNTH_ODB),$(FLOW_BUILD)/floorplan/2_1_floorplan.odb))
$(eval $(call flow_stage,macros,$(FLOW_BUILD)/floorplan/2_1_floorplan.odb,$(FLOW_BUILD)/macros/2_2_macros.odb))
$(eval $(call flow_stage,pins,$(FLOW_BUILD)/macros/2_2_macros.odb,$(FLOW_BUILD)/pins/2_3_pins.odb))
$(eval $(call flow_stage,pdn,$(FLOW_BUILD)/pins/2_3_pins.odb,$(FLOW_BUILD)/pdn/2_4_pdn.odb))
$(eval $(call flow_stage,scan,$(FLOW_BUILD)/pdn/2_4_pdn.odb,$(SCAN_ODB)))
$(eval $(call flow_stage,global_place,$(SCAN_ODB),$(FLOW_BUILD)/global_place/3_1_global_place.odb))
$(FLOW_BUILD)/global_place/inputs.sha: export STAMP_TEXT = $(FLOW_PLACEMENT)
$(eval $(call flow_stage,stitch,$(FLOW_BUILD)/global_place/3_1_global_place.odb,$(FLOW_BUILD)/stitch/3_2_stitch.odb))
$(eval $(call flow_stage,place,$(FLOW_BUILD)/stitch/3_2_stitch.odb,$(PLACED_ODB),flow/scripts/report.tcl flow/scripts/scan_en_tree.tcl flow/scripts/groups.tcl))

# layout picture of the placement
flow-image: $(FLOW_BUILD)/place/placement.png

$(FLOW_BUILD)/place/placement.png: $(PLACED_ODB) flow/scripts/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(PLACED_ODB) FLOW_IMAGE=$@ \
		$(OPENROAD) flow/scripts/image.tcl > $(FLOW_BUILD)/place/image.log 2>&1

# floorplan and scan targets on the placed database
check-floorplan: $(PLACED_ODB)
	CHECK_SETTINGS=flow/settings.tcl CHECK_START=$(SCAN_ODB) CHECK_PLACED=$(PLACED_ODB) \
		$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a settings file with a square core
test-check-floorplan: $(PLACED_ODB)
	! CHECK_SETTINGS=tests/cases/settings_square_core.tcl CHECK_START=$(SCAN_ODB) CHECK_PLACED=$(PLACED_ODB) \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_bad_case.log 2>&1
	grep -q "FAIL  core_aspect" $(FLOW_BUILD)/check_bad_case.log

SIGNOFF_EARLY_OUT := build/signoff_early

signoff-early: $(PLACED_ODB)
	signoff run signoff/uwb_acq.toml --early $(PLACED_ODB) --out $(SIGNOFF_EARLY_OUT)

# The flow must stop on a constraint that matches nothing and on an unconstrained endpoint. The stitch
# stage runs on a broken copy of the flow constraints for each, and must stop with the planted cause.
CONSTRAINT_FAIL := $(FLOW_BUILD)/fail_constraints
GLOBAL_PLACED_ODB := $(FLOW_BUILD)/global_place/3_1_global_place.odb

check-fail-constraints: $(GLOBAL_PLACED_ODB)
	rm -rf $(CONSTRAINT_FAIL) && mkdir -p $(CONSTRAINT_FAIL)
	! FLOW_SDC=tests/cases/flow_unmatched.sdc flow/run_stage.sh stitch $(GLOBAL_PLACED_ODB) \
		$(CONSTRAINT_FAIL)/unmatched/3_2_stitch.odb > $(CONSTRAINT_FAIL)/unmatched.log 2>&1
	grep -q "port 'scan_enable' not found" $(CONSTRAINT_FAIL)/unmatched/stitch.log
	grep -q 'constraints name objects that do not exist' $(CONSTRAINT_FAIL)/unmatched/stitch.log
	! FLOW_SDC=tests/cases/flow_unconstrained.sdc flow/run_stage.sh stitch $(GLOBAL_PLACED_ODB) \
		$(CONSTRAINT_FAIL)/unconstrained/3_2_stitch.odb > $(CONSTRAINT_FAIL)/unconstrained.log 2>&1
	grep -q 'unconstrained endpoints' $(CONSTRAINT_FAIL)/unconstrained/stitch.log
	grep -q '^ *report_status\[0\]$$' $(CONSTRAINT_FAIL)/unconstrained/stitch.log
	grep -q 'check_setup is not clean' $(CONSTRAINT_FAIL)/unconstrained/stitch.log
	@echo "check-fail-constraints: the flow stopped on both broken constraint files"
