# CI: the bench with mutants and coverage, the four-state run, and the flow from synthesis through
# placement in a folder of its own (build/ci). The placed database is held to the floorplan and scan
# targets and goes through the early sign-off. The flow stops on broken constraints, and every own
# check fails on its bad input. The function of releases 1.1 and 1.2 runs on their patched copies
# (eco.mk, eco2.mk), release 1.1's without its mutant and coverage draw.
#
# CI places with FLOW_PLACEMENT=untimed: global placement without timing, keeping the synthesis
# buffers, because timing-driven global placement takes about 20 minutes at eight threads and CI is
# held near 20 minutes on five cores. Its placement is therefore not the release flow's and its
# timing is not judged here. FLOW_BUILD points at build/ci/flow, so that `make signoff` never takes
# a CI database for one of its stages.

.PHONY: ci ci-signoff ci-flow ci-flow-checks

CI_BUILD := build/ci
CI_THREADS := 4
CI_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(CI_BUILD)/flow ORFS_WORK=$(CURDIR)/$(CI_BUILD)/orfs \
	CHECK_BUILD=$(CI_BUILD)/checks SIGNOFF_EARLY_OUT=$(CI_BUILD)/signoff_early \
	FLOW_THREADS=$(CI_THREADS) CHECK_THREADS=$(CI_THREADS) FLOW_PLACEMENT=untimed

ci: ci-signoff fourstate ci-flow eco1-checks eco2-function check-def-routing

ci-signoff:
	signoff run signoff/uwb_acq.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

ci-flow:
	$(CI_MAKE) ci-flow-checks

ci-flow-checks: utilization check-floorplan test-check-floorplan signoff-early check-fail-constraints \
	check-scripts-fail
