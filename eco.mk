# Release 1.1, the strongest-cell decision: the patch in eco/ on a copy of the checkout, its bench, its
# case files against release 1.0's, and its function sign-off. Release 1.0's own targets never read the copy.

ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCH := eco/strongest.patch
ECO1_THREADS ?= 3
ECO1_NEW_CASES := strongest_pair strongest_decided strongest_discard strongest_tie strongest_commit
RELEASE_CASES := $(basename $(notdir $(wildcard tests/cases/*.out)))
ECO1_MAKE = $(MAKE) --no-print-directory

.PHONY: eco1-function eco1-checks eco1-source eco1-copy-exists eco1-bench eco1-cases eco1-generator \
	check-fail-eco1-cases eco1-signoff-function

eco1-function:
	@start=$$(date +%s); \
	for step in eco1-source eco1-bench eco1-cases eco1-generator check-fail-eco1-cases eco1-signoff-function; do \
	  $(ECO1_MAKE) $$step || exit 1; \
	done; \
	echo "eco1-function: passed in $$(( $$(date +%s) - start )) s"

# CI leaves out release 1.1's mutant and coverage draw, whose RTL and bench no longer change; release
# 1.2's function sign-off draws on the same RTL with release 1.2's change.
eco1-checks:
	@start=$$(date +%s); \
	for step in eco1-source eco1-bench eco1-cases eco1-generator check-fail-eco1-cases; do \
	  $(ECO1_MAKE) $$step || exit 1; \
	done; \
	echo "eco1-checks: passed in $$(( $$(date +%s) - start )) s"

# patched copy of the tracked tree
# An offset or fuzz fails the apply too, so that the patch always fits the release exactly.
eco1-source:
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	git ls-files -z | rsync -a --from0 --files-from=- ./ $(ECO1_SRC)/
	patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH) \
		> $(ECO1_BUILD)/patch.log 2>&1 || { cat $(ECO1_BUILD)/patch.log; exit 1; }
	@if grep -E -i 'offset|fuzz|hunk|reject' $(ECO1_BUILD)/patch.log; then \
		echo "eco1-source: $(ECO1_PATCH) does not apply cleanly"; exit 1; fi
	@echo "eco1-source: $$(grep -c '^patching file' $(ECO1_BUILD)/patch.log) files patched in $(ECO1_SRC)"

eco1-copy-exists:
	@test -f $(ECO1_BUILD)/patch.log || { echo "no patched copy in $(ECO1_SRC): make eco1-source"; exit 1; }

# Bench of the copy, built in its own build folder. Each case runs alone, and then the two runs that the
# sign-off configuration makes of several cases in a row.
ECO1_BENCH := $(ECO1_SRC)/build/bench
ECO1_COMMA := ,
ECO1_SPACE := $() $()
ECO1_RUNS := $(addsuffix :,$(BENCH_RUNS) $(ECO1_NEW_CASES)) small:small,wrap \
	strongest:$(subst $(ECO1_SPACE),$(ECO1_COMMA),$(ECO1_NEW_CASES))

eco1-bench: eco1-copy-exists
	@mkdir -p $(ECO1_BENCH)
	cd $(ECO1_SRC) && verilator --binary --timing -Wno-fatal -j $(ECO1_THREADS) --x-assign unique \
		--x-initial unique --top-module uwb_acq_tb -Mdir build/bench/obj -o uwb_acq_tb tb/uwb_acq_tb.sv \
		$$(ls rtl/*.sv | sort) $$(ls tb/models/*.sv | sort) > build/bench.log 2>&1 \
		|| { tail -30 build/bench.log; exit 1; }
	@status=0; for run in $(ECO1_RUNS); do \
	  test=$${run%%:*}; cases=$${run#*:}; log=$$test; \
	  [ -n "$$cases" ] && log=$$test.together || cases=$$test; \
	  (cd $(ECO1_SRC) && build/bench/obj/uwb_acq_tb +verilator+quiet +test=$$test +case=$$cases \
	    +period_ns=0.889) > $(ECO1_BENCH)/$$log.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO1_BENCH)/$$log.log | tail -1); \
	  printf '%-20s %s %s\n' $$log "$$last" "$$(grep -h '^FIGURE' $(ECO1_BENCH)/$$log.log | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# The copy's model writes the expected reports of every case again from its stimulus: release 1.0's
# must come out byte for byte as committed, and the new ones as the patch holds them.
ECO1_MODEL ?= $(ECO1_SRC)/model
ECO1_CASES_OUT ?= $(ECO1_BUILD)/cases

eco1-cases: eco1-copy-exists
	rm -rf $(ECO1_CASES_OUT) && mkdir -p $(ECO1_CASES_OUT)/release $(ECO1_CASES_OUT)/new
	python3 eco/rerun_cases.py --model $(ECO1_MODEL) --cases tests/cases --out $(ECO1_CASES_OUT)/release \
		$(RELEASE_CASES)
	python3 eco/rerun_cases.py --model $(ECO1_MODEL) --cases $(ECO1_SRC)/tests/cases \
		--out $(ECO1_CASES_OUT)/new $(ECO1_NEW_CASES)
	@status=0; \
	for name in $(RELEASE_CASES); do \
	  cmp -s tests/cases/$$name.out $(ECO1_CASES_OUT)/release/$$name.out \
	    || { echo "eco1-cases: $$name.out differs from release 1.0"; status=1; }; \
	done; \
	for name in $(ECO1_NEW_CASES); do \
	  cmp -s $(ECO1_SRC)/tests/cases/$$name.out $(ECO1_CASES_OUT)/new/$$name.out \
	    || { echo "eco1-cases: $$name.out differs from the patch"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "eco1-cases: $(words $(RELEASE_CASES)) outputs of release 1.0 and \
	$(words $(ECO1_NEW_CASES)) new ones written again byte for byte"; exit $$status

# The copy's generator writes every case file again, stimulus and reports, and they must match release
# 1.0's and the patch's.
eco1-generator: eco1-copy-exists
	rm -rf $(ECO1_BUILD)/generated && mkdir -p $(ECO1_BUILD)/generated
	python3 $(ECO1_SRC)/model/gen_cases.py --out $(ECO1_BUILD)/generated > $(ECO1_BUILD)/generated.log 2>&1 \
		|| { tail -20 $(ECO1_BUILD)/generated.log; exit 1; }
	@status=0; \
	for file in $(addprefix tests/cases/,$(addsuffix .in,$(RELEASE_CASES)) $(addsuffix .out,$(RELEASE_CASES))); do \
	  cmp -s $$file $(ECO1_BUILD)/generated/$$(basename $$file) || { echo "eco1-generator: $$file differs"; status=1; }; \
	done; \
	for file in $(addprefix $(ECO1_SRC)/tests/cases/,$(addsuffix .in,$(ECO1_NEW_CASES)) $(addsuffix .out,$(ECO1_NEW_CASES))); do \
	  cmp -s $$file $(ECO1_BUILD)/generated/$$(basename $$file) || { echo "eco1-generator: $$file differs"; status=1; }; \
	done; \
	written=$$(ls $(ECO1_BUILD)/generated | wc -l); \
	[ $$written = $(words $(RELEASE_CASES) $(RELEASE_CASES) $(ECO1_NEW_CASES) $(ECO1_NEW_CASES)) ] \
	  || { echo "eco1-generator: $$written files written"; status=1; }; \
	[ $$status = 0 ] && echo "eco1-generator: $$written case files written again, all equal"; exit $$status

# The comparison must fail on two bad models, each in a copy. One has bit 1 of field 0x08 at 1 after
# reset, which no release 1.0 case can show, because each writes the field before its first commit. The
# other sets bit 1 at every write of the field, which changes the reports of release 1.0's sweep and corners.
ECO1_FAIL := $(ECO1_BUILD)/fail

check-fail-eco1-cases: eco1-copy-exists
	rm -rf $(ECO1_FAIL) && mkdir -p $(ECO1_FAIL)
	for bad in reset_one written_one; do \
	  cp -r $(ECO1_SRC)/model $(ECO1_FAIL)/$$bad && rm -rf $(ECO1_FAIL)/$$bad/__pycache__ && \
	  patch -s -p2 --fuzz=0 -d $(ECO1_FAIL)/$$bad < eco/bad_model_$$bad.patch || exit 1; \
	  ! $(ECO1_MAKE) eco1-cases ECO1_MODEL=$(ECO1_FAIL)/$$bad ECO1_CASES_OUT=$(ECO1_FAIL)/$$bad.cases \
	    > $(ECO1_FAIL)/$$bad.log 2>&1 || exit 1; \
	done
	test "$$(grep -c 'differs' $(ECO1_FAIL)/reset_one.log)" = 1
	grep -q '^eco1-cases: strongest_pair.out differs from the patch' $(ECO1_FAIL)/reset_one.log
	test "$$(grep -c 'differs' $(ECO1_FAIL)/written_one.log)" -ge 2
	grep -q '^eco1-cases: sweep.out differs from release 1.0' $(ECO1_FAIL)/written_one.log
	grep -q '^eco1-cases: corners.out differs from release 1.0' $(ECO1_FAIL)/written_one.log
	@echo "check-fail-eco1-cases: the comparison failed on both bad models"

# function checks of release 1.1 on the copy
eco1-signoff-function: eco1-copy-exists
	signoff run signoff/uwb_acq_eco1.toml -j $(ECO1_THREADS) --only lock,design,bench,mutants,coverage \
		--out build/signoff_eco1_function

# Layout of release 1.1: the copy is synthesized into a folder of its own with release 1.0's flow, and
# four stages patch release 1.0's final database (eco1), route it again over the whole die (eco1_route),
# mend the last timing misses by Vt swaps (eco1_repair) and write the final views (eco1_final).
ECO1_FLOW := build/eco1/flow
export ECO1_SYNTH := $(ECO1_FLOW)/synth/1_synth.v
ECO1_ODB := $(FLOW_BUILD)/eco1/7_1_eco1.odb
ECO1_ROUTED_ODB := $(FLOW_BUILD)/eco1_route/7_2_eco1_route.odb
ECO1_REPAIRED_ODB := $(FLOW_BUILD)/eco1_repair/7_3_eco1_repair.odb
ECO1_FINAL_ODB := $(FLOW_BUILD)/eco1_final/6_final.odb
ECO1_FINAL_GDS := $(FLOW_BUILD)/eco1_final/6_final.gds
# final placement digest of release 1.0.1 (run r9), which the eco1 stage compares its start with
export ECO1_START_DIGEST := eco/start_digest.txt

.PHONY: eco1-synth eco1-layout

eco1-synth: eco1-source
	$(ECO1_MAKE) -C $(ECO1_SRC) synth FLOW_BUILD=$(CURDIR)/$(ECO1_FLOW) ORFS_WORK=$(CURDIR)/build/eco1/orfs

$(ECO1_SYNTH): eco1-synth

# A target-specific STAMP_TEXT here would reach every stage of release 1.0 as a prerequisite and
# change their stamps, so the digest is a file.
$(eval $(call flow_stage,eco1,$(FINAL_ODB),$(ECO1_ODB),flow/scripts/measure.tcl flow/scripts/eco1_cones.py \
	scripts/placement_digest.tcl $(FLOW_BUILD)/final/6_final.spef $(ECO1_SYNTH) $(ECO1_START_DIGEST)))
$(FLOW_BUILD)/eco1/inputs.sha: $(ECO1_SYNTH)
$(eval $(call flow_stage,eco1_route,$(ECO1_ODB),$(ECO1_ROUTED_ODB),flow/scripts/measure.tcl \
	flow/scripts/def_routing.py eco/route_open_nets.txt))
$(eval $(call flow_stage,eco1_repair,$(ECO1_ROUTED_ODB),$(ECO1_REPAIRED_ODB),flow/scripts/eco.tcl \
	flow/scripts/measure.tcl flow/scripts/clock_tools.tcl))
$(eval $(call flow_stage,eco1_final,$(ECO1_REPAIRED_ODB),$(ECO1_FINAL_ODB),flow/scripts/final.tcl flow/scripts/measure.tcl))
$(ECO1_FINAL_GDS) $(FLOW_BUILD)/eco1_final/6_final.v $(FLOW_BUILD)/eco1_final/6_final.spef: $(ECO1_FINAL_ODB)

eco1-layout: $(ECO1_FINAL_GDS)

# Sign-off of release 1.1, its own checks on the ECO's database and its hand-off views. make signoff
# runs it after release 1.0's.
ECO1_HANDOFF := build/handoff_eco1
ECO1_SIGNOFF := build/signoff_eco1
ECO1_CHECKS = -f checks.mk CHECK_BUILD=build/checks_eco1 FOURSTATE_RTL=$(ECO1_SRC)/rtl \
	SCAN_INPUT=$(ECO1_FINAL_ODB) SKEW_INPUT=$(ECO1_FINAL_ODB) SKEW_SPEF=$(FLOW_BUILD)/eco1_final/6_final.spef \
	SLVT_INPUT=$(ECO1_FINAL_ODB)
ECO1_HANDOFF_ARGS = HANDOFF_FINAL=$(FLOW_BUILD)/eco1_final HANDOFF=$(ECO1_HANDOFF) \
	HANDOFF_PARASITICS=$(ECO1_SIGNOFF)/parasitics

.PHONY: eco1-signoff eco1-handoff eco1-read-handoff eco1-image

eco1-signoff: $(MACRO_VIEWS) $(ECO1_FINAL_GDS)
	signoff run signoff/uwb_acq_eco1.toml --out $(ECO1_SIGNOFF) $(SIGNOFF_ARGS); status=$$?; \
	$(ECO1_MAKE) eco1-handoff || status=1; \
	$(ECO1_MAKE) placement-digest DIGEST_INPUT=$(ECO1_FINAL_ODB) DIGEST_LIST=build/eco1/placement_digest.txt \
		|| status=1; \
	$(ECO1_MAKE) -k $(ECO1_CHECKS) fourstate scan-sim clock-skew slvt-share || status=1; \
	$(ECO1_MAKE) check-fail-eco1-cones || status=1; exit $$status

eco1-handoff:
	$(ECO1_MAKE) handoff $(ECO1_HANDOFF_ARGS)

eco1-read-handoff:
	$(ECO1_MAKE) read-handoff $(ECO1_HANDOFF_ARGS) HANDOFF_SIGNOFF=$(ECO1_SIGNOFF)

# pictures of release 1.1's block and of the ECO beside the new shadow_strongest flop
eco1-image: $(FLOW_BUILD)/eco1_final/layout.png $(FLOW_BUILD)/eco1_final/eco_area.png

$(FLOW_BUILD)/eco1_final/layout.png: $(ECO1_FINAL_ODB) flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(ECO1_FINAL_ODB) FLOW_IMAGE=$@ \
		$(OPENROAD) flow/scripts/layout_image.tcl > $(FLOW_BUILD)/eco1_final/image.log 2>&1

$(FLOW_BUILD)/eco1_final/eco_area.png: $(ECO1_FINAL_ODB) flow/scripts/eco1_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(ECO1_FINAL_ODB) FLOW_IMAGE=$@ \
		$(OPENROAD) flow/scripts/eco1_image.tcl > $(FLOW_BUILD)/eco1_final/eco_area.log 2>&1

# The cone copy must stop on a patched netlist whose new register has no twin in the start: here
# tail_strongest is renamed tail_strongest_copy, so that no tail_report_every_copy exists.
ECO1_CONES_FAIL := build/eco1/fail_cones

# The eco1_route stage gives a tree net back its saved wire only where def_routing.py finds its
# routing unchanged. On the case files it must keep the net that differs only by rule tags and
# drop the moved, the extended and the newly routed ones, and it must fail on a missing net.
DEF_ROUTING_CASES := tests/cases/def_routing

.PHONY: check-def-routing
check-def-routing:
	@mkdir -p build/def_routing
	python3 flow/scripts/def_routing.py $(DEF_ROUTING_CASES)/before.def $(DEF_ROUTING_CASES)/after.def \
		$(DEF_ROUTING_CASES)/names.txt > build/def_routing/names.out
	cmp build/def_routing/names.out $(DEF_ROUTING_CASES)/expected.txt
	python3 flow/scripts/def_routing.py $(DEF_ROUTING_CASES)/before.def $(DEF_ROUTING_CASES)/after.def \
		$(DEF_ROUTING_CASES)/names_missing.txt > build/def_routing/missing.out 2>&1; test $$? = 1
	grep -q '^nets missing from a DEF file: clk_gone$$' build/def_routing/missing.out
	@echo "check-def-routing: kept the one unchanged net and failed on the missing one"

.PHONY: check-fail-eco1-cones

check-fail-eco1-cones: $(ECO1_ODB)
	rm -rf $(ECO1_CONES_FAIL) && mkdir -p $(ECO1_CONES_FAIL)
	sed 's/tail_strongest\$$_DFFE_PP_/tail_strongest_copy$$_DFFE_PP_/' $(ECO1_SYNTH) > $(ECO1_CONES_FAIL)/bad.v
	! grep -q 'tail_strongest\$$_DFFE_PP_' $(ECO1_CONES_FAIL)/bad.v
	! python3 flow/scripts/eco1_cones.py --new $(ECO1_CONES_FAIL)/bad.v --old $(FLOW_BUILD)/eco1/start.v \
		--lef $$(ls $(FLOW_HOME)/platforms/asap7/lef/*.lef) --out $(ECO1_CONES_FAIL)/cones.tcl \
		> $(ECO1_CONES_FAIL)/cones.log 2>&1
	grep -q 'tail_strongest_copy.* has no twin' $(ECO1_CONES_FAIL)/cones.log
	@echo "check-fail-eco1-cones: the cone copy stopped on a new register without a twin"
