# Linen-CFE build entry points. Each area keeps its targets in mk/.

.PHONY: all signoff signoff-early

all: flow-report

include $(sort $(wildcard mk/*.mk))

SIGNOFF_CONFIG := signoff/linen_cfe.toml
PLACED_ODB ?= build/flow/6_place.odb

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# Full sign-off: the back end's own checks and the bench's latency first,
# then every group of the command, in every mode and corner.
signoff: bench-latency
signoff:
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS)
