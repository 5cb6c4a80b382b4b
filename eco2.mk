# Release 1.2, the retired search: the patch in eco/ on a copy of release 1.1's patched tree, its bench,
# its case files against the copy's model and generator, the new cases on release 1.1's RTL, and its
# function sign-off. Release 1.0's and release 1.1's targets never read this copy.

ECO2_BUILD := build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := $(ECO1_PATCH) eco/retire.patch
ECO2_THREADS ?= 3
ECO2_NEW_CASES := reuse_discard reuse_abandon reuse_stall reuse_edges reuse_stream reuse_meet
# the new cases that fail on release 1.1's RTL; reuse_stream passes there and fails on the retire at the commit
ECO2_BEFORE_CASES := reuse_discard reuse_abandon reuse_stall reuse_edges reuse_meet
ECO2_MAKE = $(MAKE) --no-print-directory

.PHONY: eco2-function eco2-source eco2-copy-exists eco2-bench eco2-cases eco2-generator eco2-before \
	eco2-signoff-function

eco2-function:
	@start=$$(date +%s); \
	for step in eco2-source eco2-bench eco2-cases eco2-generator eco2-before eco2-signoff-function; do \
	  $(ECO2_MAKE) $$step || exit 1; \
	done; \
	echo "eco2-function: passed in $$(( $$(date +%s) - start )) s"

# patched copy of the tracked tree: release 1.1's patch, then release 1.2's
# An offset or fuzz fails the apply too, so that each patch fits its release exactly.
eco2-source:
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	git ls-files -z | rsync -a --from0 --files-from=- ./ $(ECO2_SRC)/
	@: > $(ECO2_BUILD)/patch.log
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch \
	    >> $(ECO2_BUILD)/patch.log 2>&1 || { cat $(ECO2_BUILD)/patch.log; exit 1; }; \
	done
	@if grep -E -i 'offset|fuzz|hunk|reject' $(ECO2_BUILD)/patch.log; then \
		echo "eco2-source: a patch does not apply cleanly"; exit 1; fi
	@echo "eco2-source: $$(grep -c '^patching file' $(ECO2_BUILD)/patch.log) files patched in $(ECO2_SRC)"

eco2-copy-exists:
	@test -f $(ECO2_BUILD)/patch.log || { echo "no patched copy in $(ECO2_SRC): make eco2-source"; exit 1; }

# Bench of the copy: each case alone, then the runs that the sign-off configuration makes of several
# cases in a row.
ECO2_BENCH := $(ECO2_SRC)/build/bench
ECO2_RUNS := $(addsuffix :,$(BENCH_RUNS) $(ECO1_NEW_CASES) $(ECO2_NEW_CASES)) small:small,wrap \
	strongest:$(subst $(ECO1_SPACE),$(ECO1_COMMA),$(ECO1_NEW_CASES) $(ECO2_NEW_CASES))

# bench build and runs of one copy: $(1) copy, $(2) case folder, $(3) runs as NAME:CASES, $(4) log folder
define eco2_bench_runs
	@mkdir -p $(4) $(1)/build/bench
	cd $(1) && verilator --binary --timing -Wno-fatal -j $(ECO2_THREADS) --x-assign unique \
		--x-initial unique --top-module uwb_acq_tb -Mdir build/bench/obj -o uwb_acq_tb tb/uwb_acq_tb.sv \
		$$(ls rtl/*.sv | sort) $$(ls tb/models/*.sv | sort) > build/bench.log 2>&1 \
		|| { tail -30 build/bench.log; exit 1; }
	@for run in $(3); do \
	  test=$${run%%:*}; cases=$${run#*:}; log=$$test; \
	  [ -n "$$cases" ] && log=$$test.together || cases=$$test; \
	  (cd $(1) && build/bench/obj/uwb_acq_tb +verilator+quiet +test=$$test +case=$$cases \
	    +cases=$(2) +period_ns=0.889) > $(4)/$$log.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(4)/$$log.log | tail -1); \
	  printf '%-20s %s %s\n' $$log "$$last" "$$(grep -h '^FIGURE' $(4)/$$log.log | tr '\n' ' ')"; \
	  echo "$$log $${last:-no result}" >> $(4)/results.txt; \
	done
endef

eco2-bench: eco2-copy-exists
	@rm -f $(ECO2_BENCH)/results.txt
	$(call eco2_bench_runs,$(ECO2_SRC),tests/cases,$(ECO2_RUNS),$(CURDIR)/$(ECO2_BENCH))
	@! grep -v ' BENCH PASS$$' $(ECO2_BENCH)/results.txt

# The new cases but reuse_stream must fail on release 1.1's RTL and bench, in a copy of release 1.1 of their own,
# and reuse_stream must fail on the copy with eco/retire_at_commit.patch, which takes its RTL back to the retire
# at the commit.
ECO2_BEFORE := $(ECO2_BUILD)/before
ECO2_AT_COMMIT := $(ECO2_BUILD)/at_commit

eco2-before: eco2-copy-exists
	rm -rf $(ECO2_BEFORE) && mkdir -p $(ECO2_BEFORE)/copy
	git ls-files -z | rsync -a --from0 --files-from=- ./ $(ECO2_BEFORE)/copy/
	patch -s -p1 --fuzz=0 --forward --batch -d $(ECO2_BEFORE)/copy < $(ECO1_PATCH)
	@rm -f $(CURDIR)/$(ECO2_BEFORE)/logs/results.txt
	$(call eco2_bench_runs,$(ECO2_BEFORE)/copy,$(CURDIR)/$(ECO2_SRC)/tests/cases,$(addsuffix :,$(ECO2_BEFORE_CASES)),$(CURDIR)/$(ECO2_BEFORE)/logs)
	@test "$$(grep -c ' BENCH FAIL$$' $(ECO2_BEFORE)/logs/results.txt)" = $(words $(ECO2_BEFORE_CASES)) \
		|| { echo "eco2-before: a new case passes on release 1.1's RTL"; exit 1; }
	@echo "eco2-before: each of the $(words $(ECO2_BEFORE_CASES)) cases fails on release 1.1's RTL"
	rm -rf $(ECO2_AT_COMMIT) && mkdir -p $(ECO2_AT_COMMIT)/copy
	rsync -a --exclude build $(ECO2_SRC)/ $(ECO2_AT_COMMIT)/copy/
	patch -s -p1 --fuzz=0 --forward --batch -d $(ECO2_AT_COMMIT)/copy < eco/retire_at_commit.patch
	@rm -f $(CURDIR)/$(ECO2_AT_COMMIT)/logs/results.txt
	$(call eco2_bench_runs,$(ECO2_AT_COMMIT)/copy,$(CURDIR)/$(ECO2_SRC)/tests/cases,reuse_stream:,$(CURDIR)/$(ECO2_AT_COMMIT)/logs)
	@grep -q '^reuse_stream BENCH FAIL$$' $(ECO2_AT_COMMIT)/logs/results.txt \
		|| { echo "eco2-before: reuse_stream passes with the retire at the commit"; exit 1; }
	@echo "eco2-before: reuse_stream fails with the retire at the commit"

# The copy's model writes the expected reports of every case of the copy again from its stimulus, and
# the copy's generator writes every case file again; all must come out byte for byte as the copy holds
# them. The copy's files of releases 1.0 and 1.1 are the tree's and release 1.1's patch's.
ECO2_MODEL ?= $(ECO2_SRC)/model
ECO2_CASES := $(basename $(notdir $(wildcard $(ECO2_SRC)/tests/cases/*.out)))

eco2-cases: eco2-copy-exists
	rm -rf $(ECO2_BUILD)/cases && mkdir -p $(ECO2_BUILD)/cases
	python3 eco/rerun_cases.py --model $(ECO2_MODEL) --cases $(ECO2_SRC)/tests/cases --out $(ECO2_BUILD)/cases \
		$(ECO2_CASES)
	@status=0; \
	for name in $(ECO2_CASES); do \
	  cmp -s $(ECO2_SRC)/tests/cases/$$name.out $(ECO2_BUILD)/cases/$$name.out \
	    || { echo "eco2-cases: $$name.out differs"; status=1; }; \
	done; \
	for name in $(RELEASE_CASES); do \
	  cmp -s tests/cases/$$name.out $(ECO2_SRC)/tests/cases/$$name.out \
	    || { echo "eco2-cases: the copy's $$name.out is not release 1.0's"; status=1; }; \
	done; \
	[ $(words $(ECO2_CASES)) = $(words $(RELEASE_CASES) $(ECO1_NEW_CASES) $(ECO2_NEW_CASES)) ] \
	  || { echo "eco2-cases: $(words $(ECO2_CASES)) cases in the copy"; status=1; }; \
	[ $$status = 0 ] && echo "eco2-cases: $(words $(ECO2_CASES)) outputs written again byte for byte"; \
	exit $$status

eco2-generator: eco2-copy-exists
	rm -rf $(ECO2_BUILD)/generated && mkdir -p $(ECO2_BUILD)/generated
	python3 $(ECO2_SRC)/model/gen_cases.py --out $(ECO2_BUILD)/generated > $(ECO2_BUILD)/generated.log 2>&1 \
		|| { tail -20 $(ECO2_BUILD)/generated.log; exit 1; }
	@status=0; \
	for name in $(ECO2_CASES); do \
	  for kind in in out; do \
	    cmp -s $(ECO2_SRC)/tests/cases/$$name.$$kind $(ECO2_BUILD)/generated/$$name.$$kind \
	      || { echo "eco2-generator: $$name.$$kind differs"; status=1; }; \
	  done; \
	done; \
	written=$$(ls $(ECO2_BUILD)/generated | wc -l); \
	[ $$written = $$(( 2 * $(words $(ECO2_CASES)) )) ] || { echo "eco2-generator: $$written files written"; status=1; }; \
	[ $$status = 0 ] && echo "eco2-generator: $$written case files written again, all equal"; exit $$status

eco2-signoff-function: eco2-copy-exists
	signoff run signoff/uwb_acq_eco2.toml -j $(ECO2_THREADS) --only lock,design,bench,mutants,coverage \
		--out build/signoff_eco2_function

# Layout of release 1.2: the copy is synthesized into a folder of its own with release 1.0's flow, and
# four stages work on release 1.1's final database: the patch (eco2), the incremental route of the
# opened nets (eco2_route, release 1.1's route stage as it stands), the Vt-swap mends (eco2_repair) and
# the final views (eco2_final).
ECO2_FLOW := build/eco2/flow
export ECO2_SYNTH := $(ECO2_FLOW)/synth/1_synth.v
ECO2_ODB := $(FLOW_BUILD)/eco2/7_1_eco2.odb
ECO2_ROUTED_ODB := $(FLOW_BUILD)/eco2_route/7_2_eco2_route.odb
ECO2_REPAIRED_ODB := $(FLOW_BUILD)/eco2_repair/7_3_eco2_repair.odb
ECO2_FINAL_ODB := $(FLOW_BUILD)/eco2_final/6_final.odb
ECO2_FINAL_GDS := $(FLOW_BUILD)/eco2_final/6_final.gds
# final placement digest of release 1.1 (run r13), which the eco2 stage compares its start with
export ECO2_START_DIGEST := eco/start_digest_1_1.txt

.PHONY: eco2-synth eco2-layout

eco2-synth: eco2-source
	$(ECO2_MAKE) -C $(ECO2_SRC) synth FLOW_BUILD=$(CURDIR)/$(ECO2_FLOW) ORFS_WORK=$(CURDIR)/build/eco2/orfs

$(ECO2_SYNTH): eco2-synth

$(eval $(call flow_stage,eco2,$(ECO1_FINAL_ODB),$(ECO2_ODB),flow/scripts/measure.tcl flow/scripts/eco_edit.tcl \
	flow/scripts/eco_cones.py scripts/placement_digest.tcl $(FLOW_BUILD)/eco1_final/6_final.spef $(ECO2_SYNTH) \
	$(ECO2_START_DIGEST)))
$(FLOW_BUILD)/eco2/inputs.sha: $(ECO2_SYNTH)
$(eval $(call flow_stage,eco2_route,$(ECO2_ODB),$(ECO2_ROUTED_ODB),flow/scripts/eco1_route.tcl \
	flow/scripts/measure.tcl flow/scripts/def_routing.py eco/route_open_nets.txt))
$(eval $(call flow_stage,eco2_repair,$(ECO2_ROUTED_ODB),$(ECO2_REPAIRED_ODB),flow/scripts/eco.tcl \
	flow/scripts/measure.tcl flow/scripts/clock_tools.tcl))
$(eval $(call flow_stage,eco2_final,$(ECO2_REPAIRED_ODB),$(ECO2_FINAL_ODB),flow/scripts/final.tcl flow/scripts/measure.tcl))
$(ECO2_FINAL_GDS) $(FLOW_BUILD)/eco2_final/6_final.v $(FLOW_BUILD)/eco2_final/6_final.spef: $(ECO2_FINAL_ODB)

eco2-layout: $(ECO2_FINAL_GDS)

# Sign-off of release 1.2, its own checks on the ECO's database and its hand-off views. make signoff
# runs it after release 1.1's.
ECO2_HANDOFF := build/handoff_eco2
ECO2_SIGNOFF := build/signoff_eco2
ECO2_CHECKS = -f checks.mk CHECK_BUILD=build/checks_eco2 FOURSTATE_RTL=$(ECO2_SRC)/rtl \
	SCAN_INPUT=$(ECO2_FINAL_ODB) SKEW_INPUT=$(ECO2_FINAL_ODB) SKEW_SPEF=$(FLOW_BUILD)/eco2_final/6_final.spef \
	SLVT_INPUT=$(ECO2_FINAL_ODB)
ECO2_HANDOFF_ARGS = HANDOFF_FINAL=$(FLOW_BUILD)/eco2_final HANDOFF=$(ECO2_HANDOFF) \
	HANDOFF_PARASITICS=$(ECO2_SIGNOFF)/parasitics

.PHONY: eco2-signoff eco2-handoff eco2-read-handoff eco2-image

eco2-signoff: $(MACRO_VIEWS) $(ECO2_FINAL_GDS)
	signoff run signoff/uwb_acq_eco2.toml --out $(ECO2_SIGNOFF) $(SIGNOFF_ARGS); status=$$?; \
	$(ECO2_MAKE) eco2-handoff || status=1; \
	$(ECO2_MAKE) placement-digest DIGEST_INPUT=$(ECO2_FINAL_ODB) DIGEST_LIST=build/eco2/placement_digest.txt \
		|| status=1; \
	$(ECO2_MAKE) -k $(ECO2_CHECKS) fourstate scan-sim clock-skew slvt-share || status=1; \
	$(ECO2_MAKE) check-fail-eco2-cones || status=1; exit $$status

eco2-handoff:
	$(ECO2_MAKE) handoff $(ECO2_HANDOFF_ARGS)

eco2-read-handoff:
	$(ECO2_MAKE) read-handoff $(ECO2_HANDOFF_ARGS) HANDOFF_SIGNOFF=$(ECO2_SIGNOFF)

# pictures of release 1.2's block and of the ECO's cells
eco2-image: $(FLOW_BUILD)/eco2_final/layout.png $(FLOW_BUILD)/eco2_final/eco_area.png

$(FLOW_BUILD)/eco2_final/layout.png: $(ECO2_FINAL_ODB) flow/scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(ECO2_FINAL_ODB) FLOW_IMAGE=$@ \
		$(OPENROAD) flow/scripts/layout_image.tcl > $(FLOW_BUILD)/eco2_final/image.log 2>&1

$(FLOW_BUILD)/eco2_final/eco_area.png: $(ECO2_FINAL_ODB) flow/scripts/eco2_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(ECO2_FINAL_ODB) FLOW_IMAGE=$@ \
		$(OPENROAD) flow/scripts/eco2_image.tcl > $(FLOW_BUILD)/eco2_final/eco_area.log 2>&1

# The cone copy must stop on a patched netlist whose new register has no twin in the table (here
# tail_retired is renamed tail_retired_copy), and on a hand-patched register whose readers are not those
# of the new registers (tail_cancel for tail_last).
ECO2_CONES_FAIL := build/eco2/fail_cones
ECO2_CONES_RUN = python3 flow/scripts/eco_cones.py --old $(FLOW_BUILD)/eco2/start.v \
	--lef $$(ls $(FLOW_HOME)/platforms/asap7/lef/*.lef) --prefix eco2_ \
	--twin u_front.u_buffer.retire_valid u_search.u_detector.tail_active \
	--twin u_front.u_buffer.retire_id u_search.u_detector.report_search_id \
	--twin u_search.u_detector.grid_retired u_search.u_detector.grid_cancel \
	--twin u_search.u_detector.tail_retired u_search.u_detector.tail_cancel

.PHONY: check-fail-eco2-cones

check-fail-eco2-cones: $(ECO2_ODB)
	rm -rf $(ECO2_CONES_FAIL) && mkdir -p $(ECO2_CONES_FAIL)
	sed 's/tail_retired\$$_/tail_retired_copy$$_/' $(ECO2_SYNTH) > $(ECO2_CONES_FAIL)/bad.v
	grep -q 'tail_retired_copy\$$_' $(ECO2_CONES_FAIL)/bad.v
	! $(ECO2_CONES_RUN) --new $(ECO2_CONES_FAIL)/bad.v --patched u_search.u_detector.tail_last \
		--out $(ECO2_CONES_FAIL)/twin.tcl > $(ECO2_CONES_FAIL)/twin.log 2>&1
	grep -q 'tail_retired_copy.* has no twin' $(ECO2_CONES_FAIL)/twin.log
	! $(ECO2_CONES_RUN) --new $(ECO2_SYNTH) --patched u_search.u_detector.tail_cancel \
		--out $(ECO2_CONES_FAIL)/readers.tcl > $(ECO2_CONES_FAIL)/readers.log 2>&1
	grep -q '^readers of the new registers and of u_search.u_detector.tail_cancel.* differ' \
		$(ECO2_CONES_FAIL)/readers.log
	@echo "check-fail-eco2-cones: the cone copy stopped on a register without a twin and on a wrong patch"
