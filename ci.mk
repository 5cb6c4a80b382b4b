# CI: the bench with mutants and coverage, the four-state run, synthesis and the floorplan stages up to
# the start of placement with the utilization check there, and three of the own checks on their bad
# inputs. Placement and every later stage run in `make signoff` (timing-driven global placement alone
# takes about 45 minutes, and CI is held near 20).

.PHONY: ci ci-signoff ci-flow

ci: ci-signoff fourstate ci-flow

ci-signoff:
	signoff run signoff/uwb_acq.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

ci-flow: floorplan
	$(MAKE) utilization
	$(MAKE) check-fail-fourstate check-fail-utilization check-fail-slvt
