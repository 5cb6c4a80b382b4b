# CI: the bench with mutants and coverage, the four-state run, the flow through
# placement, the early sign-off on the placed database and the floorplan check

.PHONY: ci ci-signoff ci-flow

ci: ci-signoff fourstate ci-flow

ci-signoff:
	signoff run signoff/uwb_acq.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

ci-flow: place
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) signoff-early
