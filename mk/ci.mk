# CI: the checks that every landing must pass, with a one-line tally at the end.

.PHONY: ci ci-signoff ci-model ci-budget

CI_DIR := build/ci
CI_JOBS ?= 6

ci-signoff:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/signoff-ci

ci-model:
	python3 model/test_cfe_model.py

ci-budget:
	python3 scripts/check_eco_budget.py --self-test

# Sign-off's function checks and the flow run side by side, since the flow
# holds eight threads and the bench builds use the rest.
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.status
	@( $(MAKE) --no-print-directory ci-signoff > $(CI_DIR)/signoff.log 2>&1; echo $$? > $(CI_DIR)/signoff.status ) & \
	 ( $(MAKE) --no-print-directory ci-flow > $(CI_DIR)/flow.log 2>&1; echo $$? > $(CI_DIR)/flow.status ) & \
	 ( $(MAKE) --no-print-directory ci-model > $(CI_DIR)/model.log 2>&1; echo $$? > $(CI_DIR)/model.status ; \
	   $(MAKE) --no-print-directory ci-budget > $(CI_DIR)/budget.log 2>&1; echo $$? > $(CI_DIR)/budget.status ; \
	   $(MAKE) --no-print-directory xcheck > $(CI_DIR)/xcheck.log 2>&1; echo $$? > $(CI_DIR)/xcheck.status ; \
	   $(MAKE) --no-print-directory bench-latency > $(CI_DIR)/latency.log 2>&1; echo $$? > $(CI_DIR)/latency.status ; \
	   $(MAKE) --no-print-directory lint > $(CI_DIR)/lint.log 2>&1; echo $$? > $(CI_DIR)/lint.status ) & \
	 wait
	@python3 scripts/ci_tally.py $(CI_DIR) signoff flow model budget xcheck latency lint
