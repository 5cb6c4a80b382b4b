# Own checks of uwb_acq: four-state run, scan shift, and the targets that signoff does not measure

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECK_BUILD := build/checks
FLOW_BUILD ?= build/flow
CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_TARGETS ?= scripts/targets.tcl
CHECK_ENV = ORFS_VARS=$(ORFS_VARS) CHECK_TARGETS=$(CHECK_TARGETS)
# a script's own lines, without the tools' notes
CHECK_SHOW := grep -v -E '^\[(WARNING|INFO)|^(OpenROAD|Features|This program|License|Copyright)'

.PHONY: fourstate scan-sim utilization clock-skew clock-skew-slow clock-skew-fast slvt-share own-checks \
	check-scripts-fail check-fail-fourstate check-fail-scan check-fail-utilization check-fail-slvt \
	check-fail-skew check-fail-queue

# four-state run in Icarus
FOURSTATE_RTL ?= rtl
FOURSTATE_CASE ?= tests/cases/small
FOURSTATE_BUILD ?= $(CHECK_BUILD)/fourstate

fourstate:
	@mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -o $(FOURSTATE_BUILD)/fourstate.vvp -s fourstate_tb tb/fourstate_tb.sv \
		$(sort $(wildcard $(FOURSTATE_RTL)/*.sv)) $(sort $(wildcard tb/models/*.sv)) \
		> $(FOURSTATE_BUILD)/build.log 2>&1 || { tail -20 $(FOURSTATE_BUILD)/build.log; exit 1; }
	@vvp -n $(FOURSTATE_BUILD)/fourstate.vvp +case=$(FOURSTATE_CASE) > $(FOURSTATE_BUILD)/run.log 2>&1; \
		status=$$?; grep -E '^(cycle|FOURSTATE)' $(FOURSTATE_BUILD)/run.log; exit $$status

# scan shift through every chain, from a database or a netlist
SCAN_INPUT ?= $(FLOW_BUILD)/stitch/3_2_stitch.odb
SCAN_BUILD ?= $(CHECK_BUILD)/scan
SCAN_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv

scan-sim: $(SCAN_INPUT)
	@mkdir -p $(SCAN_BUILD)
	rm -f $(SCAN_BUILD)/chains.txt
	CHECK_INPUT=$(SCAN_INPUT) SCAN_BUILD=$(SCAN_BUILD) $(CHECK_ENV) $(CHECK_OPENROAD) scripts/scan_chains.tcl \
		> $(SCAN_BUILD)/chains.log 2>&1 || { tail -20 $(SCAN_BUILD)/chains.log; exit 1; }
	@grep -E '^chain|chains traced' $(SCAN_BUILD)/chains.log
	SCAN_CELLS=$(SCAN_BUILD)/cells.v $(CHECK_ENV) yosys -q -c scripts/scan_cells.tcl \
		> $(SCAN_BUILD)/cells.log 2>&1 || { tail -20 $(SCAN_BUILD)/cells.log; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) \
		--top-module scan_shift_tb -Mdir $(SCAN_BUILD)/obj -o scan_shift_tb tb/scan_shift_tb.sv \
		$(SCAN_BUILD)/netlist.v $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/extra_cells.v $(SCAN_MODELS) \
		> $(SCAN_BUILD)/build.log 2>&1 || { tail -20 $(SCAN_BUILD)/build.log; exit 1; }
	@$(SCAN_BUILD)/obj/scan_shift_tb +chains=$(SCAN_BUILD)/chains.txt > $(SCAN_BUILD)/sim.log 2>&1; \
		status=$$?; grep -E '^(chain|SCAN)' $(SCAN_BUILD)/sim.log; exit $$status

# utilization at the start of placement
UTILIZATION_INPUT ?= $(FLOW_BUILD)/scan/2_5_scan.odb

UTILIZATION_LOG ?= $(CHECK_BUILD)/utilization.log

utilization: $(UTILIZATION_INPUT)
	@mkdir -p $(dir $(UTILIZATION_LOG))
	@CHECK_INPUT=$(UTILIZATION_INPUT) $(CHECK_ENV) $(CHECK_OPENROAD) scripts/utilization.tcl \
		> $(UTILIZATION_LOG) 2>&1; status=$$?; $(CHECK_SHOW) $(UTILIZATION_LOG); exit $$status

# clock skew at both corners, on the database after the tree or after routing
SKEW_INPUT ?= $(FLOW_BUILD)/cts/4_cts.odb
SKEW_CLOCKS ?= propagated
SKEW_SDC ?= constraints/func.sdc
SKEW_SPEF ?=
SKEW_BUILD ?= $(CHECK_BUILD)/skew

clock-skew: clock-skew-slow clock-skew-fast

clock-skew-slow clock-skew-fast: clock-skew-%: $(SKEW_INPUT)
	@mkdir -p $(SKEW_BUILD)
	@CHECK_INPUT=$(SKEW_INPUT) SKEW_CORNER=$* SKEW_CLOCKS=$(SKEW_CLOCKS) SKEW_SDC=$(SKEW_SDC) \
		SKEW_SPEF=$(SKEW_SPEF) $(CHECK_ENV) \
		$(CHECK_OPENROAD) scripts/clock_skew.tcl > $(SKEW_BUILD)/$*.log 2>&1; \
		status=$$?; $(CHECK_SHOW) $(SKEW_BUILD)/$*.log; exit $$status

# SLVT share of the standard cells
SLVT_INPUT ?= $(FLOW_BUILD)/place/3_3_place.odb

SLVT_LOG ?= $(CHECK_BUILD)/slvt_share.log

slvt-share: $(SLVT_INPUT)
	@mkdir -p $(dir $(SLVT_LOG))
	@CHECK_INPUT=$(SLVT_INPUT) $(CHECK_ENV) $(CHECK_OPENROAD) scripts/slvt_share.tcl \
		> $(SLVT_LOG) 2>&1; status=$$?; $(CHECK_SHOW) $(SLVT_LOG); exit $$status

own-checks: fourstate scan-sim utilization clock-skew slvt-share

# Each check must fail on its bad input, and for the reason planted: an RTL patch that leaves the report
# queue unreset, a netlist whose chain 5 can't shift, bars that the design misses, a placed database
# without a clock tree, and a workload run whose report_ready is held low from the first report until
# after the second is due, for the testbench's one-entry queue check.
# The runs read this file alone, so that they never rebuild a flow stage.
FAIL_BUILD := $(CHECK_BUILD)/fail
FAIL_MAKE = $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) ORFS_VARS=$(ORFS_VARS)

check-scripts-fail: check-fail-fourstate check-fail-scan check-fail-utilization check-fail-slvt check-fail-skew \
	check-fail-queue
	@echo "check-scripts-fail: every check failed on its bad input"

check-fail-fourstate:
	rm -rf $(FAIL_BUILD)/unreset && mkdir -p $(FAIL_BUILD)/unreset
	cp -r rtl $(FAIL_BUILD)/unreset/
	patch -s -d $(FAIL_BUILD)/unreset -p1 < tests/cases/fourstate_unreset.patch
	! $(FAIL_MAKE) fourstate FOURSTATE_RTL=$(FAIL_BUILD)/unreset/rtl \
		FOURSTATE_BUILD=$(FAIL_BUILD)/unreset > $(FAIL_BUILD)/fourstate.log 2>&1
	grep -q '^cycle [0-9]*: report_valid is x' $(FAIL_BUILD)/fourstate.log

check-fail-scan: $(FLOW_BUILD)/stitch/3_2_stitch.odb
	@mkdir -p $(FAIL_BUILD)
	CHECK_INPUT=$(FLOW_BUILD)/stitch/3_2_stitch.odb CHECK_OUTPUT=$(FAIL_BUILD)/scan_enable_cut.v $(CHECK_ENV) \
		$(CHECK_OPENROAD) tests/cases/scan_enable_cut.tcl > $(FAIL_BUILD)/scan_enable_cut.log 2>&1
	! $(FAIL_MAKE) scan-sim SCAN_INPUT=$(FAIL_BUILD)/scan_enable_cut.v \
		SCAN_BUILD=$(FAIL_BUILD)/scan > $(FAIL_BUILD)/scan.log 2>&1
	test "$$(grep -c '^chain .*FAIL' $(FAIL_BUILD)/scan.log)" = 1
	grep -q '^chain  5: .*FAIL' $(FAIL_BUILD)/scan.log

check-fail-utilization: $(FLOW_BUILD)/scan/2_5_scan.odb
	@mkdir -p $(FAIL_BUILD)
	! $(FAIL_MAKE) utilization CHECK_TARGETS=tests/cases/targets_wrong_bars.tcl \
		UTILIZATION_LOG=$(FAIL_BUILD)/utilization/check.log > $(FAIL_BUILD)/utilization.log 2>&1
	grep -q '^FAIL utilization' $(FAIL_BUILD)/utilization.log

check-fail-slvt: $(FLOW_BUILD)/scan/2_5_scan.odb
	@mkdir -p $(FAIL_BUILD)
	! $(FAIL_MAKE) slvt-share SLVT_INPUT=$(FLOW_BUILD)/scan/2_5_scan.odb \
		CHECK_TARGETS=tests/cases/targets_wrong_bars.tcl SLVT_LOG=$(FAIL_BUILD)/slvt/check.log \
		> $(FAIL_BUILD)/slvt.log 2>&1
	grep -q '^FAIL SLVT share' $(FAIL_BUILD)/slvt.log

check-fail-skew: $(FLOW_BUILD)/stitch/3_2_stitch.odb
	@mkdir -p $(FAIL_BUILD)
	! $(FAIL_MAKE) clock-skew-slow SKEW_INPUT=$(FLOW_BUILD)/stitch/3_2_stitch.odb \
		SKEW_BUILD=$(FAIL_BUILD)/skew > $(FAIL_BUILD)/skew.log 2>&1
	grep -q '^FAIL clock skew at slow [0-9.]* ps' $(FAIL_BUILD)/skew.log

# The held case keeps the workload's expected reports, so report 1 falls due while report 0 is offered.
QUEUE_FAIL_BUILD := $(FAIL_BUILD)/queue

check-fail-queue: $(BENCH_BIN)
	rm -rf $(QUEUE_FAIL_BUILD) && mkdir -p $(QUEUE_FAIL_BUILD)
	first=$$(awk '$$1 == "P" { print $$7; exit }' tests/cases/workload.out); \
	second=$$(awk '$$1 == "P" && ++count == 2 { print $$7; exit }' tests/cases/workload.out); \
	awk -v from=$$((first - 1)) -v to=$$((second + 1)) '!($$1 == "R" && $$2 >= from && $$2 <= to)' \
		tests/cases/workload.in > $(QUEUE_FAIL_BUILD)/held.in; \
	printf 'R %d 0\nR %d 1\n' $$((first - 1)) $$((second + 1)) >> $(QUEUE_FAIL_BUILD)/held.in
	cp tests/cases/workload.out $(QUEUE_FAIL_BUILD)/held.out
	! $(BENCH_BIN) +verilator+quiet +test=held +cases=$(QUEUE_FAIL_BUILD) +period_ns=0.889 \
		> $(QUEUE_FAIL_BUILD)/bench.log 2>&1
	grep -q '^FAIL: cycle [0-9]*: report 1 is written at the edge that ends this cycle while report 0 is offered' \
		$(QUEUE_FAIL_BUILD)/bench.log
