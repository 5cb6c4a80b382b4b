# Flow of uwb_acq after placement: clock tree, routing, ECO, final views, hand-off and sign-off.
# It uses the stage rule and the names of flow/flow.mk, so it is included after that file.

CTS_ODB := $(FLOW_BUILD)/cts/4_cts.odb
SPLIT_ODB := $(FLOW_BUILD)/split/4_1_split.odb
GRT_ODB := $(FLOW_BUILD)/grt/5_1_grt.odb
ROUTED_ODB := $(FLOW_BUILD)/route/5_route.odb
ECO_ODB := $(FLOW_BUILD)/eco/5_eco.odb
FINAL_ODB := $(FLOW_BUILD)/final/6_final.odb
FINAL_GDS := $(FLOW_BUILD)/final/6_final.gds
HANDOFF := build/handoff

.PHONY: cts global-route detailed-route eco final handoff read-handoff signoff layout-image placement-digest

cts: $(CTS_ODB)
global-route: $(GRT_ODB)
detailed-route: $(ROUTED_ODB)
eco: $(ECO_ODB)
final: $(FINAL_GDS)

# stages
$(eval $(call flow_stage,cts,$(PLACED_ODB),$(CTS_ODB),flow/scripts/measure.tcl flow/scripts/clock_tools.tcl))
$(eval $(call flow_stage,split,$(CTS_ODB),$(SPLIT_ODB),flow/scripts/split_nets.tcl flow/scripts/groups.tcl))
$(eval $(call flow_stage,grt,$(SPLIT_ODB),$(GRT_ODB),flow/scripts/measure.tcl))
$(eval $(call flow_stage,route,$(GRT_ODB),$(ROUTED_ODB),flow/scripts/measure.tcl))
$(eval $(call flow_stage,eco,$(ROUTED_ODB),$(ECO_ODB),flow/scripts/measure.tcl flow/scripts/clock_tools.tcl))
$(eval $(call flow_stage,final,$(ECO_ODB),$(FINAL_ODB),flow/scripts/measure.tcl))

# The final stage also writes the DEF, the netlist, the parasitics and the GDS.
$(FINAL_GDS) $(FLOW_BUILD)/final/6_final.v $(FLOW_BUILD)/final/6_final.spef: $(FINAL_ODB)

# hand-off views
# The parasitics are sign-off's own extraction of the final database, one file for each corner that it times,
# so the views that rest on them are built after a sign-off run. The kit has one set of extraction rules,
# so the three files are the same. Each mode's constraints are written from a session with SS and FF loaded,
# and each timing model from a session with its mode and corner alone. A model comes with an _early copy
# that differs only in its clock-to-output tables, for the chip's hold paths.
HANDOFF_PARASITICS ?= build/signoff_full/parasitics
# the final stage whose database the views are written from (release 1.1 gives its own)
HANDOFF_FINAL ?= $(FLOW_BUILD)/final
HANDOFF_ODB := $(HANDOFF_FINAL)/6_final.odb
HANDOFF_MODELS := $(foreach mode,uwb_acq uwb_acq_shift,$(foreach corner,ss ff,$(mode)_$(corner).lib $(mode)_$(corner)_early.lib))
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,uwb_acq.gds uwb_acq.v uwb_acq_lvs.v uwb_acq.lef \
	uwb_acq_ss.spef uwb_acq_tt.spef uwb_acq_ff.spef uwb_acq_func.sdc uwb_acq_shift.sdc \
	$(HANDOFF_MODELS) uwb_acq_scan_chains.txt)

# Slews at the ports that the models are written for, in ps: clk as sign-off's BUFx2 drives it, the inputs
# about as a BUFx2 drives a port. The harness of read-handoff times the chip side with the same figures.
HANDOFF_CLOCK_SLEW := SS=130,FF=58
HANDOFF_INPUT_SLEW := SS=15,FF=8
HANDOFF_RUN = FLOW_INPUT=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	HANDOFF_CLOCK_SLEW=$(HANDOFF_CLOCK_SLEW) HANDOFF_INPUT_SLEW=$(HANDOFF_INPUT_SLEW) \
	$(OPENROAD) flow/scripts/handoff.tcl
HANDOFF_TIMED := $(HANDOFF_ODB) flow/scripts/handoff.tcl $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_PARASITICS)/FF.spef

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/uwb_acq.gds: $(HANDOFF_FINAL)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/uwb_acq.v: $(HANDOFF_FINAL)/6_final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

# Parasitics older than the final database belong to an earlier layout.
define copy_parasitics
	@mkdir -p $(HANDOFF)
	@test $< -nt $(HANDOFF_ODB) || { echo "$< is older than $(HANDOFF_ODB): run the sign-off first"; exit 1; }
	cp $< $@
endef

$(HANDOFF)/uwb_acq_ss.spef: $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_ODB)
	$(copy_parasitics)

$(HANDOFF)/uwb_acq_tt.spef: $(HANDOFF_PARASITICS)/TT.spef $(HANDOFF_ODB)
	$(copy_parasitics)

$(HANDOFF)/uwb_acq_ff.spef: $(HANDOFF_PARASITICS)/FF.spef $(HANDOFF_ODB)
	$(copy_parasitics)

$(HANDOFF)/uwb_acq.lef $(HANDOFF)/uwb_acq_lvs.v &: $(HANDOFF_ODB) flow/scripts/handoff.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=abstract $(HANDOFF_RUN) > $(HANDOFF)/abstract.log 2>&1 || { tail -20 $(HANDOFF)/abstract.log; exit 1; }

$(HANDOFF)/uwb_acq_%.sdc: constraints/%.sdc $(HANDOFF_TIMED)
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=$* $(HANDOFF_RUN) > $(HANDOFF)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF)/sdc_$*.log; exit 1; }

# $(1) file prefix, $(2) mode, $(3) file corner, $(4) flow corner
define handoff_model
$(HANDOFF)/$(1)_$(3).lib $(HANDOFF)/$(1)_$(3)_early.lib &: constraints/$(2).sdc $(HANDOFF_TIMED)
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=$(2)_$(4) $(HANDOFF_RUN) > $(HANDOFF)/model_$(2)_$(3).log 2>&1 || { tail -20 $(HANDOFF)/model_$(2)_$(3).log; exit 1; }
endef
$(eval $(call handoff_model,uwb_acq,func,ss,slow))
$(eval $(call handoff_model,uwb_acq,func,ff,fast))
$(eval $(call handoff_model,uwb_acq_shift,shift,ss,slow))
$(eval $(call handoff_model,uwb_acq_shift,shift,ff,fast))

# scan chain order, traced from the final database
$(HANDOFF)/uwb_acq_scan_chains.txt: $(HANDOFF_ODB) flow/scripts/scan_order.tcl
	@mkdir -p $(HANDOFF)
	FLOW_INPUT=$(HANDOFF_ODB) SCAN_ORDER=$@ $(OPENROAD) flow/scripts/scan_order.tcl \
		> $(HANDOFF)/scan_order.log 2>&1 || { tail -20 $(HANDOFF)/scan_order.log; exit 1; }

# Read-back of the views against the RTL, the die and sign-off's reports, then the timing models in a
# chip-level harness against the netlist and parasitics, once for the run record. It needs KLayout's Python
# module and OpenSTA's sta.
HANDOFF_RUN_NAME ?= $(error name the run whose views are read: HANDOFF_RUN_NAME=...)
HANDOFF_SIGNOFF ?= build/signoff_full
HARNESS := build/harness
HARNESS_RUN = $(PYTHON_EXE) scripts/model_harness.py --handoff $(HANDOFF) \
	--clock-slew $(HANDOFF_CLOCK_SLEW) --input-slew $(HANDOFF_INPUT_SLEW)

.PHONY: model-harness check-fail-model

read-handoff: $(HANDOFF_VIEWS)
	status=0; \
	$(PYTHON_EXE) scripts/read_handoff.py --run $(HANDOFF_RUN_NAME) --handoff $(HANDOFF) \
		--signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_FINAL)/6_final.def || status=1; \
	$(HARNESS_RUN) --run $(HANDOFF_RUN_NAME) --work $(HARNESS)/$(HANDOFF_RUN_NAME) || status=1; \
	exit $$status

model-harness: $(HANDOFF_VIEWS)
	$(HARNESS_RUN) --run $(HANDOFF_RUN_NAME) --work $(HARNESS)/$(HANDOFF_RUN_NAME)

# The harness must fail on a model with one arc moved by 20 ps, and on that arc alone.
check-fail-model: $(HANDOFF_VIEWS)
	$(HARNESS_RUN) --run $(HANDOFF_RUN_NAME) --work $(HARNESS)/shifted --modes func --corners SS \
		--shift 'rx_data[5]:setup:20'

# digest of a database's placement, so that a rebuild can be compared with a release's run record
DIGEST_INPUT ?= $(FINAL_ODB)
DIGEST_LIST ?= build/placement_digest.txt

placement-digest: $(DIGEST_INPUT)
	@DIGEST_INPUT=$(DIGEST_INPUT) DIGEST_LIST=$(DIGEST_LIST) $(OPENROAD) scripts/placement_digest.tcl \
		> $(DIGEST_LIST).log 2>&1 || { tail -20 $(DIGEST_LIST).log; exit 1; }
	@grep '^placement digest' $(DIGEST_LIST).log

# routed layout picture
layout-image: $(FLOW_BUILD)/final/layout.png

$(FLOW_BUILD)/final/layout.png: $(FINAL_ODB) flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(FINAL_ODB) FLOW_IMAGE=$@ \
		$(OPENROAD) flow/scripts/layout_image.tcl > $(FLOW_BUILD)/final/image.log 2>&1

# SRAM Liberty for sign-off, without the kit's placeholder power
# The sign-off adds the specification's macro power to what the Liberty states, so these views leave
# the Liberty's part out. Every sign-off run that reads the macros' Liberty needs them.
MACRO_VIEWS := build/views/fakeram7_128x64.lib build/views/fakeram_256x128.lib

build/views/%.lib: scripts/macro_liberty.py
	@mkdir -p build/views
	python3 scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

signoff signoff-early ci-signoff: $(MACRO_VIEWS)

# Sign-off of the whole block from the sources, then the project's own checks on the routed database,
# the floorplan check of the placed database, and every own check on its bad input. Releases 1.1 and 1.2
# follow (eco1-signoff in eco.mk, eco2-signoff in eco2.mk).
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_ARGS ?=
signoff: $(FLOW_BUILD)/synth/1_synth.v $(FINAL_GDS)
	signoff run signoff/uwb_acq.toml --out build/signoff_full $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory placement-digest || status=1; \
	$(MAKE) --no-print-directory -k own-checks check-floorplan test-check-floorplan check-fail-constraints check-scripts-fail SKEW_INPUT=$(FINAL_ODB) SKEW_SPEF=$(FLOW_BUILD)/final/6_final.spef \
		SCAN_INPUT=$(FINAL_ODB) SLVT_INPUT=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; exit $$status
