# FASTER REVISION: linen_cfe_fast at 888.9 ps, by timing ECO rounds on the
# base's final database. Each round chooses its changes on its input's
# extraction and applies them to a copy; the base's files are only read.
FAST_DIR ?= $(BACKEND_ROOT)/build/fast
FAST_PERIOD_PS := 888.9
FAST_BASE_ODB := $(BACKEND_DIR)/final.odb
FAST_BASE_SPEF := $(BACKEND_DIR)/final.spef
FAST_ENV = PROJECT_ROOT=$(BACKEND_ROOT) FLOW_DIR=$(BACKEND_ROOT)/build/flow \
  BACKEND_DIR=$(FAST_DIR) BACKEND_THREADS=$(BACKEND_THREADS) LINEN_CORE_PERIOD_PS=$(FAST_PERIOD_PS)
FAST_COMMON = flow/common.tcl flow/backend.tcl constraints/linen_cfe.sdc

.PHONY: fast fast-checks fast-views
fast: $(FAST_DIR)/final.gds

# ROUND 1: threshold swaps
# A swap keeps the cell's footprint and pins, so the round needs no routing
# and the base's extraction times it.
$(FAST_DIR)/stamps/fast_1_swap: $(FAST_BASE_ODB) $(FAST_BASE_SPEF) FORCE
	@mkdir -p $(FAST_DIR)/stamps
	@$(BACKEND_STAMP) $@ $(FAST_BASE_ODB) $(FAST_BASE_SPEF) \
	  $(foreach f,eco/fast_swap.tcl flow/swap_choice.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS)

$(FAST_DIR)/fast_1_swap.tcl: $(FAST_DIR)/stamps/fast_1_swap
	mkdir -p $(FAST_DIR)/logs $(FAST_DIR)/reports
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_BASE_ODB) ECO_SPEF=$(FAST_BASE_SPEF) ECO_ROUND=fast_1 \
	  flock -s $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/eco/fast_swap.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/fast_1_swap.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/fast_1_swap.log; exit 1; }
	@test -f $@ || { echo "fast: fast_1_swap wrote no list"; exit 1; }

$(FAST_DIR)/stamps/fast_1: $(FAST_BASE_ODB) $(FAST_DIR)/fast_1_swap.tcl FORCE
	@$(BACKEND_STAMP) $@ $(FAST_BASE_ODB) $(FAST_BASE_SPEF) $(FAST_DIR)/fast_1_swap.tcl \
	  $(foreach f,eco/fast_apply.tcl flow/eco_common.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS)

$(FAST_DIR)/fast_1.odb: $(FAST_DIR)/stamps/fast_1
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_BASE_ODB) ECO_SPEF=$(FAST_BASE_SPEF) ECO_ROUND=fast_1 \
	  flock -s $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/eco/fast_apply.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/fast_1.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/fast_1.log; exit 1; }
	@test -f $@ || { echo "fast: fast_1 wrote no database"; exit 1; }

# ROUND 2: sizing and buffers
# The paths left after the swaps are SLVT from end to end. Cells are sized
# and buffered on the base's extraction (a swap moves no wire), legalized
# among locked cells, and only the changed nets are routed again, by the
# base's ECO route script in this folder. A changed net is timed on its
# global route's estimate here, and the routed extraction has read about
# 11 ps below that estimate, so the sizing asks for 25 ps of margin.
FAST_SIZE_MARGIN := 25
$(FAST_DIR)/stamps/fast_2: $(FAST_DIR)/fast_1.odb FORCE
	@$(BACKEND_STAMP) $@ $(FAST_DIR)/fast_1.odb $(FAST_BASE_SPEF) \
	  $(foreach f,eco/fast_size.tcl flow/eco_common.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS) margin=$(FAST_SIZE_MARGIN)

$(FAST_DIR)/fast_2.odb: $(FAST_DIR)/stamps/fast_2
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_DIR)/fast_1.odb ECO_SPEF=$(FAST_BASE_SPEF) ECO_ROUND=fast_2 \
	  ECO_SETUP_MARGIN=$(FAST_SIZE_MARGIN) \
	  flock -s $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/eco/fast_size.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/fast_2.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/fast_2.log; exit 1; }
	@test -f $@ || { echo "fast: fast_2 wrote no database"; exit 1; }

$(FAST_DIR)/stamps/12_eco_route: $(FAST_DIR)/fast_2.odb FORCE
	@$(BACKEND_STAMP) $@ $(FAST_DIR)/fast_2.odb \
	  $(foreach f,flow/eco_route.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS)

$(FAST_DIR)/12_eco_route.odb: $(FAST_DIR)/stamps/12_eco_route
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_DIR)/fast_2.odb \
	  flock -x $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/flow/eco_route.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/12_eco_route.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/12_eco_route.log; exit 1; }
	@test -f $@ || { echo "fast: 12_eco_route wrote no database"; exit 1; }

$(FAST_DIR)/12_eco_route.spef: $(FAST_DIR)/12_eco_route.odb
	@test -f $@ || { echo "fast: 12_eco_route wrote no extraction"; exit 1; }

# ROUND 2, SECOND PASS: sizing and buffers on the first pass's wires
# The first pass times its changed nets on their global routes' estimate.
# On the base of run grid-4 the routed extraction then read cmd_ready's
# paths 23 ps below that estimate (+12.1 ps on the estimate, -11.5 ps
# routed), and those paths were already SLVT from end to end. The same
# script sizes again on the first pass's routed extraction, with the same
# margin, and the same route script routes its changes.
$(FAST_DIR)/stamps/fast_2b: $(FAST_DIR)/12_eco_route.odb $(FAST_DIR)/12_eco_route.spef FORCE
	@$(BACKEND_STAMP) $@ $(FAST_DIR)/12_eco_route.odb $(FAST_DIR)/12_eco_route.spef \
	  $(foreach f,eco/fast_size.tcl flow/eco_common.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS) margin=$(FAST_SIZE_MARGIN)

$(FAST_DIR)/fast_2b.odb: $(FAST_DIR)/stamps/fast_2b
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_DIR)/12_eco_route.odb ECO_SPEF=$(FAST_DIR)/12_eco_route.spef \
	  ECO_ROUND=fast_2b ECO_SETUP_MARGIN=$(FAST_SIZE_MARGIN) \
	  flock -s $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/eco/fast_size.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/fast_2b.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/fast_2b.log; exit 1; }
	@test -f $@ || { echo "fast: fast_2b wrote no database"; exit 1; }

$(FAST_DIR)/stamps/13_eco_route: $(FAST_DIR)/fast_2b.odb FORCE
	@$(BACKEND_STAMP) $@ $(FAST_DIR)/fast_2b.odb \
	  $(foreach f,flow/eco_route.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS)

$(FAST_DIR)/13_eco_route.odb: $(FAST_DIR)/stamps/13_eco_route
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_DIR)/fast_2b.odb ECO_ROUTE_STAGE=13_eco_route \
	  flock -x $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/flow/eco_route.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/13_eco_route.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/13_eco_route.log; exit 1; }
	@test -f $@ || { echo "fast: 13_eco_route wrote no database"; exit 1; }

$(FAST_DIR)/13_eco_route.spef: $(FAST_DIR)/13_eco_route.odb
	@test -f $@ || { echo "fast: 13_eco_route wrote no extraction"; exit 1; }

# ROUND 3: threshold swaps for 30 ps of margin on round 2's final wires
# The SDC counts each port's budget from the register nearest the mean
# clock arrival, picked while the SDC is read, before any extraction.
# Sign-off reads it with other corners loaded and no wire values, and its
# pick has stood 17.2 ps later at SS than the flow's, so that cmd_ready's
# paths read -5.6 ps there against +11.5 ps in the flow. The pick turns on
# fractions of a picosecond, so every path gets 30 ps here rather than a
# copy of one session's pick. Round 1's swap choice on round 2's final wires.
$(FAST_DIR)/stamps/fast_3_swap: $(FAST_DIR)/13_eco_route.odb $(FAST_DIR)/13_eco_route.spef FORCE
	@$(BACKEND_STAMP) $@ $(FAST_DIR)/13_eco_route.odb $(FAST_DIR)/13_eco_route.spef \
	  $(foreach f,eco/fast_swap.tcl flow/swap_choice.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS) margin=30

$(FAST_DIR)/fast_3_swap.tcl: $(FAST_DIR)/stamps/fast_3_swap
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_DIR)/13_eco_route.odb \
	  ECO_SPEF=$(FAST_DIR)/13_eco_route.spef ECO_ROUND=fast_3 ECO_SETUP_MARGIN=30 \
	  flock -s $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/eco/fast_swap.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/fast_3_swap.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/fast_3_swap.log; exit 1; }
	@test -f $@ || { echo "fast: fast_3_swap wrote no list"; exit 1; }

$(FAST_DIR)/stamps/fast_3: $(FAST_DIR)/13_eco_route.odb $(FAST_DIR)/fast_3_swap.tcl FORCE
	@$(BACKEND_STAMP) $@ $(FAST_DIR)/13_eco_route.odb $(FAST_DIR)/13_eco_route.spef $(FAST_DIR)/fast_3_swap.tcl \
	  $(foreach f,eco/fast_apply.tcl flow/eco_common.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS)

$(FAST_DIR)/fast_3.odb: $(FAST_DIR)/stamps/fast_3
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_DIR)/13_eco_route.odb \
	  ECO_SPEF=$(FAST_DIR)/13_eco_route.spef ECO_ROUND=fast_3 \
	  flock -s $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/eco/fast_apply.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/fast_3.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/fast_3.log; exit 1; }
	@test -f $@ || { echo "fast: fast_3 wrote no database"; exit 1; }

# ROUND 4: flop swaps on round 2's final wires
# After round 3, the paths still under 10 ps at SS end at
# u_guest/writeback_index[14] and are SLVT from end to end but for their
# flops, which the swap choice keeps. This round gives the capturing flop,
# then the launching flops, their SLVT twins (same footprint and pins),
# timed on round 2's extraction with no resizer, until every path has
# 10 ps; it stops with an error if hold falls.
$(FAST_DIR)/stamps/fast_4_swap: $(FAST_DIR)/fast_3.odb $(FAST_DIR)/13_eco_route.spef FORCE
	@$(BACKEND_STAMP) $@ $(FAST_DIR)/fast_3.odb $(FAST_DIR)/13_eco_route.spef \
	  $(foreach f,eco/fast_flop_swap.tcl flow/swap_choice.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS) target=10

$(FAST_DIR)/fast_4_swap.tcl: $(FAST_DIR)/stamps/fast_4_swap
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_DIR)/fast_3.odb \
	  ECO_SPEF=$(FAST_DIR)/13_eco_route.spef ECO_ROUND=fast_4 ECO_FLOP_TARGET=10 \
	  flock -s $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/eco/fast_flop_swap.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/fast_4_swap.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/fast_4_swap.log; exit 1; }
	@test -f $@ || { echo "fast: fast_4_swap wrote no list"; exit 1; }

$(FAST_DIR)/stamps/fast_4: $(FAST_DIR)/fast_3.odb $(FAST_DIR)/fast_4_swap.tcl FORCE
	@$(BACKEND_STAMP) $@ $(FAST_DIR)/fast_3.odb $(FAST_DIR)/13_eco_route.spef $(FAST_DIR)/fast_4_swap.tcl \
	  $(foreach f,eco/fast_apply.tcl flow/eco_common.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS)

$(FAST_DIR)/fast_4.odb: $(FAST_DIR)/stamps/fast_4
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_DIR)/fast_3.odb \
	  ECO_SPEF=$(FAST_DIR)/13_eco_route.spef ECO_ROUND=fast_4 \
	  flock -s $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/eco/fast_apply.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/fast_4.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/fast_4.log; exit 1; }
	@test -f $@ || { echo "fast: fast_4 wrote no database"; exit 1; }

# FINAL VIEWS
# The base's finish stage on the last round: fill, GDS, netlist, DEF,
# extraction and reports at 888.9 ps.
FAST_LAST := $(FAST_DIR)/fast_4.odb

$(FAST_DIR)/stamps/final: $(FAST_LAST) FORCE
	@$(BACKEND_STAMP) $@ $(FAST_LAST) $(foreach f,flow/finish.tcl $(FAST_COMMON),$(BACKEND_ROOT)/$(f)) -- period=$(FAST_PERIOD_PS)

$(FAST_DIR)/final.odb: $(FAST_DIR)/stamps/final
	rm -f $@
	set -o pipefail; cd $(FAST_DIR) && $(FAST_ENV) BACKEND_INPUT=$(FAST_LAST) \
	  flock -s $(ROUTE_LOCK) $(BACKEND_OPENROAD) -no_init -threads $(BACKEND_THREADS) -exit $(BACKEND_ROOT)/flow/finish.tcl 2>&1 \
	  | tee $(FAST_DIR)/logs/final.log > /dev/null \
	  || { tail -30 $(FAST_DIR)/logs/final.log; exit 1; }
	@test -f $@ || { echo "fast: final wrote no database"; exit 1; }

$(FAST_DIR)/final.gds $(FAST_DIR)/final.v $(FAST_DIR)/final.def $(FAST_DIR)/final.spef: $(FAST_DIR)/final.odb
	@test -f $@ || { echo "fast: final wrote no $(notdir $@)"; exit 1; }

fast-views: $(FAST_DIR)/final.gds $(BACKEND_ROOT)/signoff/linen_cfe.sources.toml

# CHECKS
# As for the base, with the cap of 35% SLVT that the ECO rounds may use.
fast-checks: $(FAST_DIR)/final.gds
	@failed=""; \
	$(BACKEND_PYTHON) $(BACKEND_ROOT)/scripts/check_cells.py --slvt-limit 35 $(FAST_DIR)/reports/final_cells.txt \
	  || failed="$$failed check_cells"; \
	$(BACKEND_PYTHON) $(BACKEND_ROOT)/scripts/check_clock.py $(FAST_DIR)/reports/final_clock_facts.txt \
	  || failed="$$failed check_clock"; \
	$(BACKEND_PYTHON) $(BACKEND_ROOT)/scripts/scan_flush.py --netlist $(FAST_DIR)/final.v \
	  --chains $(BACKEND_ROOT)/build/flow/reports/scan_chains.txt --work $(FAST_DIR)/scan_flush \
	  || failed="$$failed scan_flush"; \
	if [ -n "$$failed" ]; then echo "fast-checks: FAIL$$failed"; exit 1; fi; \
	echo "fast-checks: PASS check_cells check_clock scan_flush"
