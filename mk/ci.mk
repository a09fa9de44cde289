# CI: the checks that every landing must pass, with a one-line tally at the end.

.PHONY: ci ci-signoff ci-signoff-g64 ci-model ci-budget ci-eco-swap ci-release

CI_DIR := build/ci
CI_JOBS ?= 6

ci-signoff:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/signoff-ci

# The derivative's bench runs in CI. Its mutants and coverage take as long
# as the base's, so they run outside CI (make g64-function).
ci-signoff-g64:
	mkdir -p $(CI_DIR)
	signoff run $(G64_CONFIG) --only lock,design,bench -j 2 --out build/signoff-ci-g64

# RELEASED VIEWS
# The 48-guest netlist and placed DEF that ci-flow builds must stay as
# their recorded checksums say. The DEF is written from the placed database.
ci-release:
	cd build/flow && FLOW_DIR=$$PWD $(OPENROAD) -no_init -exit $(CURDIR)/flow/place_def.tcl > logs/place_def.log 2>&1 \
	  || { tail -20 logs/place_def.log; exit 1; }
	python3 scripts/release_sums.py signoff/linen_cfe.release.sha256 build/flow/1_synth.v build/flow/6_place.def

ci-model:
	python3 model/test_cfe_model.py

ci-budget:
	python3 scripts/check_eco_budget.py --self-test

# The ECO stage's threshold swap list on a small case (tests/eco_swap_fit.tcl).
ci-eco-swap:
	mkdir -p build/ci/eco_swap
	ECO_TEST_DIR=build/ci/eco_swap $(OPENROAD) -no_init -exit tests/eco_swap_fit.tcl

# Sign-off's function checks and the flows of both levels run side by
# side. The 48-guest flow's views are then held to their recorded checksums.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.status
	@( $(MAKE) --no-print-directory ci-signoff > $(CI_DIR)/signoff.log 2>&1; echo $$? > $(CI_DIR)/signoff.status ) & \
	 ( $(MAKE) --no-print-directory ci-signoff-g64 > $(CI_DIR)/signoff_g64.log 2>&1; echo $$? > $(CI_DIR)/signoff_g64.status ) & \
	 ( $(MAKE) --no-print-directory ci-flow > $(CI_DIR)/flow.log 2>&1; echo $$? > $(CI_DIR)/flow.status ; \
	   $(MAKE) --no-print-directory ci-release > $(CI_DIR)/release.log 2>&1; echo $$? > $(CI_DIR)/release.status ) & \
	 ( $(MAKE) --no-print-directory ci-g64-flow > $(CI_DIR)/flow_g64.log 2>&1; echo $$? > $(CI_DIR)/flow_g64.status ) & \
	 ( $(MAKE) --no-print-directory ci-model > $(CI_DIR)/model.log 2>&1; echo $$? > $(CI_DIR)/model.status ; \
	   $(MAKE) --no-print-directory ci-budget > $(CI_DIR)/budget.log 2>&1; echo $$? > $(CI_DIR)/budget.status ; \
	   $(MAKE) --no-print-directory ci-eco-swap > $(CI_DIR)/eco_swap.log 2>&1; echo $$? > $(CI_DIR)/eco_swap.status ; \
	   $(MAKE) --no-print-directory xcheck > $(CI_DIR)/xcheck.log 2>&1; echo $$? > $(CI_DIR)/xcheck.status ; \
	   $(MAKE) --no-print-directory bench-latency > $(CI_DIR)/latency.log 2>&1; echo $$? > $(CI_DIR)/latency.status ; \
	   $(MAKE) --no-print-directory lint > $(CI_DIR)/lint.log 2>&1; echo $$? > $(CI_DIR)/lint.status ) & \
	 wait
	@python3 scripts/ci_tally.py $(CI_DIR) signoff signoff_g64 flow release flow_g64 model budget eco_swap xcheck latency lint
