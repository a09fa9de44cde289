# MURPHI PROTOCOL MODELS
# `make model` runs outside CI. A model that finds an error, fails to build or
# runs past MODEL_TIME_LIMIT seconds fails the target.

MODEL_BUILD := build/model
MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_TIME_LIMIT := 300
MODEL_THREADS := 2

# verifier build, $(1) is the source and $(2) the name
model_run = mkdir -p $(MODEL_BUILD) \
  && rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off -o $(MODEL_BUILD)/$(2).c $(1) \
  && cc -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread

.PHONY: model model-install model-faults

model-install:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

model: model-install
	@test -n "$(MODEL_SOURCES)" || (echo "model: no Murphi sources"; exit 1)
	@failed=0; \
	for source in $(MODEL_SOURCES); do \
	  name=$$(basename $$source .m); \
	  $(call model_run,$$source,$$name) || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL, past $(MODEL_TIME_LIMIT) s"; failed=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; \
	    grep -A2 "error trace for" $(MODEL_BUILD)/$$name.log; failed=1; \
	  else \
	    echo "model $$name: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log), $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

# PLANTED FAULTS
# Each fault is a sed edit of a copy of one model, and the copy must fail.
MODEL_FAULT_two_halves := s/if k < tracker\[t\]\.count then/if true then/
MODEL_FAULT_narrow_epoch := s/^  EPOCHS: 3;/  EPOCHS: 2;/
MODEL_FAULT_early_mark := s/^  if barrier_delay\[1\] then/  if write_done then/
MODEL_FAULT_ready_after_write := s/ & !(write_accept & (next_valid\[0\] | next_valid\[1\]))//
MODEL_FAULT_lane_one_passes := s/(grant\[0\] & !conflict)/!conflict/
MODEL_FAULTS := two_halves narrow_epoch early_mark ready_after_write lane_one_passes

model-faults: model-install
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  case $$fault in \
	    two_halves) edit='$(MODEL_FAULT_two_halves)'; name=cfe_protocol ;; \
	    narrow_epoch) edit='$(MODEL_FAULT_narrow_epoch)'; name=cfe_protocol ;; \
	    early_mark) edit='$(MODEL_FAULT_early_mark)'; name=cfe_ownership ;; \
	    ready_after_write) edit='$(MODEL_FAULT_ready_after_write)'; name=cfe_ownership ;; \
	    lane_one_passes) edit='$(MODEL_FAULT_lane_one_passes)'; name=cfe_ownership ;; \
	  esac; \
	  mkdir -p $(MODEL_BUILD); \
	  sed -e "$$edit" model/murphi/$$name.m > $(MODEL_BUILD)/fault_$$fault.m; \
	  if cmp -s model/murphi/$$name.m $(MODEL_BUILD)/fault_$$fault.m; then \
	    echo "fault $$fault: FAIL, edit did not apply"; failed=1; continue; \
	  fi; \
	  $(call model_run,$(MODEL_BUILD)/fault_$$fault.m,fault_$$fault) || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/fault_$$fault > $(MODEL_BUILD)/fault_$$fault.log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -ne 124 ] && grep -q "error(s) found" $(MODEL_BUILD)/fault_$$fault.log; then \
	    echo "fault $$fault: caught, $$(grep -A2 'error trace for' $(MODEL_BUILD)/fault_$$fault.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "fault $$fault: FAIL, not caught"; failed=1; \
	  fi; \
	done; \
	exit $$failed
