# BACK END: clock tree, timing repair, routing and the final views
BACKEND_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

BACKEND_DIR ?= $(BACKEND_ROOT)/build/backend
BACKEND_PLACED ?= $(BACKEND_ROOT)/build/flow/6_place.odb
BACKEND_THREADS ?= 8

# Setup repair after the tree. The iteration limit does not bound the
# stage: at -855 ps the log passed 1,500 iterations in 25 minutes with the
# limit at 400. The share of failing endpoints does, and 1% of them took the
# whole stage under 5 minutes. Give a small share while the netlist misses
# the clock by hundreds of picoseconds, and all of them once it is close.
REPAIR_MAX_ITERATIONS ?= 400
REPAIR_TNS_PERCENT ?= 100
BACKEND_PYTHON ?= python3
BACKEND_OPENROAD ?= openroad

BACKEND_STAMP = $(BACKEND_PYTHON) $(BACKEND_ROOT)/scripts/flow_stamp.py

# MEMORY
# A detailed route holds 40 to 46 GB at its peak, nearly all of the
# machine. When the levels build side by side, a route takes the lock
# alone and every other stage shares it.
ROUTE_LOCK ?= $(BACKEND_ROOT)/build/route.lock
BACKEND_LOCK = flock -s $(ROUTE_LOCK)
$(BACKEND_DIR)/10_route.odb $(BACKEND_DIR)/12_eco_route.odb: private BACKEND_LOCK = flock -x $(ROUTE_LOCK)
BACKEND_ENV = PROJECT_ROOT=$(BACKEND_ROOT) FLOW_DIR=$(BACKEND_ROOT)/build/flow \
  BACKEND_DIR=$(BACKEND_DIR) BACKEND_THREADS=$(BACKEND_THREADS) REPAIR_MAX_ITERATIONS=$(REPAIR_MAX_ITERATIONS) \
  REPAIR_TNS_PERCENT=$(REPAIR_TNS_PERCENT)
BACKEND_COMMON = flow/common.tcl flow/backend.tcl constraints/linen_cfe.sdc

.PHONY: backend-cts backend-repair backend-groute backend-route backend-eco final final-888 \
  backend-checks signoff-views backend-clean FORCE
backend-cts: $(BACKEND_DIR)/7_cts.odb
backend-repair: $(BACKEND_DIR)/8_repair.odb
backend-groute: $(BACKEND_DIR)/9_groute.odb
backend-route: $(BACKEND_DIR)/10_route.odb
backend-eco: $(BACKEND_DIR)/14_fix_route.odb
final: $(BACKEND_DIR)/final.gds

# STAGES
# Each stage reads the database before it and writes its own. A stage runs
# again when its script, its input database or its settings change content.
# The lock and thread count are expanded when the recipe runs, so that a
# stage's own values (an exclusive lock for a detailed route) apply.
define backend_stage
$(BACKEND_DIR)/stamps/$(1): $(2) FORCE
	@$$(BACKEND_STAMP) $$@ $(2) $(foreach f,$(3) $(BACKEND_COMMON),$(BACKEND_ROOT)/$(f)) -- $(4)

$(BACKEND_DIR)/$(1).odb: $(BACKEND_DIR)/stamps/$(1)
	mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	rm -f $$@
	set -o pipefail; cd $(BACKEND_DIR) && $$(BACKEND_ENV) BACKEND_INPUT=$(2) \
	  $$(BACKEND_LOCK) $(BACKEND_OPENROAD) -no_init -threads $$(BACKEND_THREADS) -exit $(BACKEND_ROOT)/$(firstword $(3)) 2>&1 \
	  | tee $(BACKEND_DIR)/logs/$(1).log > /dev/null \
	  || { tail -30 $(BACKEND_DIR)/logs/$(1).log; exit 1; }
	@test -f $$@ || { echo "backend: $(1) wrote no database"; exit 1; }
endef

$(eval $(call backend_stage,7_cts,$(BACKEND_PLACED),flow/cts.tcl,))
$(eval $(call backend_stage,8_repair,$(BACKEND_DIR)/7_cts.odb,flow/repair.tcl,iterations=$(REPAIR_MAX_ITERATIONS) tns=$(REPAIR_TNS_PERCENT)))
$(eval $(call backend_stage,9_groute,$(BACKEND_DIR)/8_repair.odb,flow/global_route.tcl,))
$(eval $(call backend_stage,10_route,$(BACKEND_DIR)/9_groute.odb,flow/route.tcl,))
# The threshold swaps are chosen on the routed database's extraction and
# written as a list, which the ECO stage applies to the same database.
$(BACKEND_DIR)/stamps/11_swap: $(BACKEND_DIR)/10_route.odb FORCE
	@$(BACKEND_STAMP) $@ $(BACKEND_DIR)/10_route.odb $(foreach f,flow/eco_swap.tcl flow/swap_choice.tcl $(BACKEND_COMMON),$(BACKEND_ROOT)/$(f)) --

$(BACKEND_DIR)/11_swap.tcl: $(BACKEND_DIR)/stamps/11_swap
	mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	rm -f $@
	set -o pipefail; cd $(BACKEND_DIR) && $(BACKEND_ENV) BACKEND_INPUT=$(BACKEND_DIR)/10_route.odb \
	  $(BACKEND_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/flow/eco_swap.tcl 2>&1 \
	  | tee $(BACKEND_DIR)/logs/11_swap.log > /dev/null \
	  || { tail -30 $(BACKEND_DIR)/logs/11_swap.log; exit 1; }
	@test -f $@ || { echo "backend: 11_swap wrote no list"; exit 1; }

$(BACKEND_DIR)/stamps/11_eco: $(BACKEND_DIR)/10_route.odb $(BACKEND_DIR)/11_swap.tcl FORCE
	@$(BACKEND_STAMP) $@ $(BACKEND_DIR)/10_route.odb $(BACKEND_DIR)/11_swap.tcl \
	  $(foreach f,flow/eco.tcl flow/eco_common.tcl $(BACKEND_COMMON),$(BACKEND_ROOT)/$(f)) --

$(BACKEND_DIR)/11_eco.odb: $(BACKEND_DIR)/stamps/11_eco
	mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	rm -f $@
	set -o pipefail; cd $(BACKEND_DIR) && $(BACKEND_ENV) BACKEND_INPUT=$(BACKEND_DIR)/10_route.odb \
	  $(BACKEND_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/flow/eco.tcl 2>&1 \
	  | tee $(BACKEND_DIR)/logs/11_eco.log > /dev/null \
	  || { tail -30 $(BACKEND_DIR)/logs/11_eco.log; exit 1; }
	@test -f $@ || { echo "backend: 11_eco wrote no database"; exit 1; }
$(eval $(call backend_stage,12_eco_route,$(BACKEND_DIR)/11_eco.odb,flow/eco_route.tcl,))
$(BACKEND_DIR)/12_eco_route.spef $(BACKEND_DIR)/reports/12_eco_route_drc.rpt: $(BACKEND_DIR)/12_eco_route.odb
	@test -f $@ || { echo "backend: 12_eco_route wrote no $(notdir $@)"; exit 1; }

# FIX ROUND: the routing violations and hold misses that the ECO route left,
# chosen on its extraction and routed by the same script (flow/eco_fix.tcl).
$(BACKEND_DIR)/stamps/13_fix: $(BACKEND_DIR)/12_eco_route.odb $(BACKEND_DIR)/12_eco_route.spef \
  $(BACKEND_DIR)/reports/12_eco_route_drc.rpt FORCE
	@$(BACKEND_STAMP) $@ $(BACKEND_DIR)/12_eco_route.odb $(BACKEND_DIR)/12_eco_route.spef \
	  $(BACKEND_DIR)/reports/12_eco_route_drc.rpt \
	  $(foreach f,flow/eco_fix.tcl flow/eco_common.tcl $(BACKEND_COMMON),$(BACKEND_ROOT)/$(f)) --

$(BACKEND_DIR)/13_fix.odb: $(BACKEND_DIR)/stamps/13_fix
	mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	rm -f $@
	set -o pipefail; cd $(BACKEND_DIR) && $(BACKEND_ENV) BACKEND_INPUT=$(BACKEND_DIR)/12_eco_route.odb \
	  ECO_SPEF=$(BACKEND_DIR)/12_eco_route.spef ECO_DRC_REPORT=$(BACKEND_DIR)/reports/12_eco_route_drc.rpt \
	  $(BACKEND_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/flow/eco_fix.tcl 2>&1 \
	  | tee $(BACKEND_DIR)/logs/13_fix.log > /dev/null \
	  || { tail -30 $(BACKEND_DIR)/logs/13_fix.log; exit 1; }
	@test -f $@ || { echo "backend: 13_fix wrote no database"; exit 1; }

$(BACKEND_DIR)/stamps/14_fix_route: $(BACKEND_DIR)/13_fix.odb FORCE
	@$(BACKEND_STAMP) $@ $(BACKEND_DIR)/13_fix.odb \
	  $(foreach f,flow/eco_route.tcl $(BACKEND_COMMON),$(BACKEND_ROOT)/$(f)) --

$(BACKEND_DIR)/14_fix_route.odb: $(BACKEND_DIR)/stamps/14_fix_route
	rm -f $@
	set -o pipefail; cd $(BACKEND_DIR) && $(BACKEND_ENV) BACKEND_INPUT=$(BACKEND_DIR)/13_fix.odb ECO_ROUTE_STAGE=14_fix_route \
	  flock -x $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/flow/eco_route.tcl 2>&1 \
	  | tee $(BACKEND_DIR)/logs/14_fix_route.log > /dev/null \
	  || { tail -30 $(BACKEND_DIR)/logs/14_fix_route.log; exit 1; }
	@test -f $@ || { echo "backend: 14_fix_route wrote no database"; exit 1; }
$(eval $(call backend_stage,final,$(BACKEND_DIR)/14_fix_route.odb,flow/finish.tcl,))

# The GDS, netlist and DEF are written by the final stage with its database.
$(BACKEND_DIR)/final.gds $(BACKEND_DIR)/final.v $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.spef: $(BACKEND_DIR)/final.odb
	@test -f $@ || { echo "backend: final wrote no $(notdir $@)"; exit 1; }

# The routed base timed at the fast revision's 888.9 ps.
final-888: $(BACKEND_DIR)/reports/final_888.9_summary.txt

$(BACKEND_DIR)/reports/final_888.9_summary.txt: $(BACKEND_DIR)/final.odb $(BACKEND_ROOT)/flow/report_final.tcl
	set -o pipefail; cd $(BACKEND_DIR) && $(BACKEND_ENV) \
	  $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/flow/report_final.tcl 2>&1 \
	  | tee $(BACKEND_DIR)/logs/final_888.9.log > /dev/null \
	  || { tail -30 $(BACKEND_DIR)/logs/final_888.9.log; exit 1; }

# CHECKS
# The targets that sign-off does not measure, on the final views. Every
# check runs even when one before it fails; the target fails if any did.
backend-checks: $(BACKEND_DIR)/final.gds
	@failed=""; \
	$(BACKEND_PYTHON) $(BACKEND_ROOT)/scripts/check_cells.py $(BACKEND_DIR)/reports/final_cells.txt \
	  || failed="$$failed check_cells"; \
	$(BACKEND_PYTHON) $(BACKEND_ROOT)/scripts/check_clock.py $(BACKEND_DIR)/reports/final_clock_facts.txt \
	  || failed="$$failed check_clock"; \
	$(BACKEND_PYTHON) $(BACKEND_ROOT)/scripts/scan_flush.py --netlist $(BACKEND_DIR)/final.v \
	  --chains $(BACKEND_ROOT)/build/flow/reports/scan_chains.txt --work $(BACKEND_DIR)/scan_flush \
	  || failed="$$failed scan_flush"; \
	if [ -n "$$failed" ]; then echo "backend-checks: FAIL$$failed"; exit 1; fi; \
	echo "backend-checks: PASS check_cells check_clock scan_flush"

# The views that the sign-off command reads.
signoff-views: $(BACKEND_DIR)/final.gds $(BACKEND_ROOT)/signoff/linen_cfe.sources.toml

# POWER FEED POINTS
# The parent die's connections sit on the final database's M9 straps, so the
# list is written again whenever that database changes.
$(BACKEND_ROOT)/signoff/linen_cfe.sources.toml: $(BACKEND_DIR)/final.odb $(BACKEND_ROOT)/scripts/power_sources.py
	$(BACKEND_OPENROAD) -python -no_init $(BACKEND_ROOT)/scripts/power_sources.py $< $@

backend-clean:
	rm -rf $(BACKEND_DIR)/stamps $(BACKEND_DIR)/*.odb $(BACKEND_DIR)/final.*
