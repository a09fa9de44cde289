# FLOW: synthesis through timing-driven global placement
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_DIR ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_VERILOG ?=
PYTHON ?= python3
OPENROAD ?= openroad

# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_STAMP = $(PYTHON) $(FLOW_ROOT)/scripts/flow_stamp.py
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) PROJECT_ROOT=$(FLOW_ROOT) FLOW_THREADS=$(FLOW_THREADS)
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR)/orfs \
  FLOW_VERILOG="$(FLOW_VERILOG)" NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
FLOW_RESULTS = $(FLOW_DIR)/orfs/results/asap7/linen_cfe/base

ifeq ($(strip $(FLOW_VERILOG)),)
FLOW_RTL = $(addprefix $(FLOW_ROOT)/,$(filter-out rtl/models/%,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))' 2>/dev/null)))
FLOW_RTL_LIST = $(FLOW_ROOT)/design.json
else
FLOW_RTL = $(FLOW_VERILOG)
FLOW_RTL_LIST =
endif

.PHONY: flow-synth flow-floorplan flow-place flow-report ci-flow flow-clean FORCE
flow-synth: $(FLOW_DIR)/1_synth.v
flow-floorplan: $(FLOW_DIR)/4_pdn.odb
flow-place: $(FLOW_DIR)/6_place.odb
flow-report: $(FLOW_DIR)/reports/6_place_timing.rpt

# SYNTHESIS
$(FLOW_DIR)/stamps/1_synth: FORCE
	@test -n "$(strip $(FLOW_RTL))" || { echo "flow: no RTL (design.json files or FLOW_VERILOG)"; exit 1; }
	@$(FLOW_STAMP) $@ $(FLOW_RTL) $(FLOW_RTL_LIST) \
	  $(FLOW_ROOT)/flow/config.mk -- "dont_use=$(FLOW_DONT_USE)"

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/1_synth
	rm -rf $(FLOW_DIR)/orfs
	mkdir -p $(FLOW_DIR)/logs
	TMPDIR=/tmp $(FLOW_ORFS) synth > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	cp $(FLOW_RESULTS)/1_2_yosys.v $@.tmp
	cp $(FLOW_DIR)/orfs/reports/asap7/linen_cfe/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt
	mv $@.tmp $@

# OPENROAD STAGES
# Each stage reads the previous database and writes its own. A stage is
# redone when the content of its script, its input or its settings changes.
define flow_stage
$(FLOW_DIR)/stamps/$(1): $(FLOW_DIR)/$(2) FORCE
	@$$(FLOW_STAMP) $$@ $(FLOW_DIR)/$(2) $(FLOW_ROOT)/flow/common.tcl $(foreach f,$(3),$(FLOW_ROOT)/$(f)) -- $(4)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1)
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	set -o pipefail; cd $(FLOW_DIR) && $(FLOW_ENV) $(OPENROAD) -no_init -threads $(FLOW_THREADS) \
	  -exit $(FLOW_ROOT)/$(firstword $(3)) 2>&1 | tee $(FLOW_DIR)/logs/$(1).log > /dev/null \
	  || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@test -f $$@ || { echo "flow: $(1) wrote no database"; exit 1; }
endef

$(eval $(call flow_stage,2_floorplan,1_synth.v,flow/floorplan.tcl,))
$(eval $(call flow_stage,3_tapcell,2_floorplan.odb,flow/tapcell.tcl,))
$(eval $(call flow_stage,4_pdn,3_tapcell.odb,flow/pdn.tcl,))
$(eval $(call flow_stage,5_scan,4_pdn.odb,flow/scan.tcl,))
$(eval $(call flow_stage,6_place,5_scan.odb,flow/place.tcl constraints/linen_cfe.sdc,threads=$(FLOW_THREADS)))

# REPORTS AND CHECKS
$(FLOW_DIR)/reports/6_place_timing.rpt: $(FLOW_DIR)/6_place.odb $(FLOW_ROOT)/flow/report.tcl $(FLOW_ROOT)/constraints/linen_cfe.sdc
	mkdir -p $(FLOW_DIR)/reports
	rm -f $(FLOW_DIR)/reports/6_place_summary.txt
	set -o pipefail; cd $(FLOW_DIR) && $(FLOW_ENV) $(OPENROAD) -no_init -threads $(FLOW_THREADS) \
	  -exit $(FLOW_ROOT)/flow/report.tcl 2>&1 | tee $(FLOW_DIR)/logs/7_report.log > /dev/null \
	  || { tail -30 $(FLOW_DIR)/logs/7_report.log; exit 1; }
	set -o pipefail; cd $(FLOW_DIR) && $(FLOW_ENV) LINEN_CORE_PERIOD_PS=888.9 $(OPENROAD) -no_init \
	  -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/report.tcl 2>&1 \
	  | tee $(FLOW_DIR)/logs/7_report_888.9.log > /dev/null \
	  || { tail -30 $(FLOW_DIR)/logs/7_report_888.9.log; exit 1; }
	cat $(FLOW_DIR)/reports/6_place_timing_925.9.rpt $(FLOW_DIR)/reports/6_place_timing_888.9.rpt > $@
	@cat $(FLOW_DIR)/reports/6_place_summary.txt

ci-flow: $(FLOW_DIR)/reports/6_place_timing.rpt
	@if grep -E "STA-[0-9]+.*(not found|matched no)" $(FLOW_DIR)/logs/7_report*.log; then \
	  echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@if grep -q . $(FLOW_DIR)/reports/6_place_check_setup.rpt; then \
	  cat $(FLOW_DIR)/reports/6_place_check_setup.rpt; echo "ci-flow: check_setup is not clean"; exit 1; fi
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py $(FLOW_DIR)
	signoff run $(FLOW_ROOT)/signoff/linen_cfe.toml --early $(FLOW_DIR)/6_place.odb

flow-clean:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/stamps $(FLOW_DIR)/*.odb $(FLOW_DIR)/1_synth.v
