# Flow of uwb_acq after placement: clock tree, routing, ECO, final views, hand-off and sign-off.
# It uses the stage rule and the names of flow/flow.mk, so it is included after that file.

CTS_ODB := $(FLOW_BUILD)/cts/4_cts.odb
GRT_ODB := $(FLOW_BUILD)/grt/5_1_grt.odb
ROUTED_ODB := $(FLOW_BUILD)/route/5_route.odb
ECO_ODB := $(FLOW_BUILD)/eco/5_eco.odb
FINAL_ODB := $(FLOW_BUILD)/final/6_final.odb
FINAL_GDS := $(FLOW_BUILD)/final/6_final.gds
HANDOFF := build/handoff

.PHONY: cts global-route detailed-route eco final handoff signoff layout-image

cts: $(CTS_ODB)
global-route: $(GRT_ODB)
detailed-route: $(ROUTED_ODB)
eco: $(ECO_ODB)
final: $(FINAL_GDS)

# stages
$(eval $(call flow_stage,cts,$(PLACED_ODB),$(CTS_ODB),flow/scripts/measure.tcl flow/scripts/clock_tools.tcl))
$(eval $(call flow_stage,grt,$(CTS_ODB),$(GRT_ODB),flow/scripts/measure.tcl))
$(eval $(call flow_stage,route,$(GRT_ODB),$(ROUTED_ODB),flow/scripts/measure.tcl))
$(eval $(call flow_stage,eco,$(ROUTED_ODB),$(ECO_ODB),flow/scripts/measure.tcl flow/scripts/clock_tools.tcl))
$(eval $(call flow_stage,final,$(ECO_ODB),$(FINAL_ODB),flow/scripts/measure.tcl))

# The final stage also writes the DEF, the netlist, the parasitics and the GDS.
$(FINAL_GDS) $(FLOW_BUILD)/final/6_final.v $(FLOW_BUILD)/final/6_final.spef: $(FINAL_ODB)

# hand-off views
# The models and the constraints come from the functional constraints, with scan_en held at 0.
# The kit has one set of extraction rules, so the SS and FF parasitics are the same file.
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,uwb_acq.gds uwb_acq.v uwb_acq_ss.spef uwb_acq_ff.spef \
	uwb_acq.lef uwb_acq.sdc uwb_acq_ss.lib uwb_acq_ff.lib)
HANDOFF_RUN = FLOW_INPUT=$(FINAL_ODB) FLOW_SDC=constraints/func.sdc HANDOFF_DIR=$(HANDOFF) \
	$(OPENROAD) flow/scripts/handoff.tcl
HANDOFF_INPUTS := $(FINAL_ODB) flow/scripts/handoff.tcl flow/scripts/load.tcl constraints/func.sdc

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/uwb_acq.gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/uwb_acq.v: $(FLOW_BUILD)/final/6_final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/uwb_acq_ss.spef $(HANDOFF)/uwb_acq_ff.spef: $(FLOW_BUILD)/final/6_final.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/uwb_acq.lef $(HANDOFF)/uwb_acq.sdc &: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=abstract $(HANDOFF_RUN) > $(HANDOFF)/abstract.log 2>&1 || { tail -20 $(HANDOFF)/abstract.log; exit 1; }

$(HANDOFF)/uwb_acq_ss.lib: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=slow $(HANDOFF_RUN) > $(HANDOFF)/model_ss.log 2>&1 || { tail -20 $(HANDOFF)/model_ss.log; exit 1; }

$(HANDOFF)/uwb_acq_ff.lib: $(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=fast $(HANDOFF_RUN) > $(HANDOFF)/model_ff.log 2>&1 || { tail -20 $(HANDOFF)/model_ff.log; exit 1; }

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
# the floorplan check of the placed database, and every own check on its bad input.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed.
SIGNOFF_ARGS ?=
signoff: $(FLOW_BUILD)/synth/1_synth.v $(FINAL_GDS) handoff
	signoff run signoff/uwb_acq.toml --out build/signoff_full $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory -k own-checks check-floorplan test-check-floorplan check-scripts-fail SKEW_INPUT=$(FINAL_ODB) SKEW_SPEF=$(FLOW_BUILD)/final/6_final.spef \
		SCAN_INPUT=$(FINAL_ODB) SLVT_INPUT=$(FINAL_ODB) || status=1; exit $$status
