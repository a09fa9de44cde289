# Linen-CFE build entry points. Each area keeps its targets in mk/.

.PHONY: all signoff signoff-early

all: flow-report

include $(sort $(wildcard mk/*.mk))

SIGNOFF_CONFIG := signoff/linen_cfe.toml
PLACED_ODB ?= build/flow/6_place.odb

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# Full sign-off: the bench's latency, the back end's own checks and every
# group of the command, in every mode and corner. Each part runs even when
# one before it fails, and the target fails if any part did.
signoff: signoff-views
	@failed=""; \
	$(MAKE) --no-print-directory bench-latency || failed="$$failed bench-latency"; \
	$(MAKE) --no-print-directory backend-checks || failed="$$failed backend-checks"; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL$$failed"; exit 1; fi; \
	echo "make signoff: every part exited 0; only SIGNOFF PASS above is signed off"
