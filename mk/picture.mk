# Layout pictures for the README, drawn from the databases that the flow saves.

.PHONY: pictures

PLACED_PICTURE_ODB ?= build/flow/6_place.odb
ROUTED_PICTURE_ODB ?= build/backend/final.odb

doc/layout_placed.png: $(PLACED_PICTURE_ODB) scripts/layout_picture.py
	openroad -python -no_init scripts/layout_picture.py $(PLACED_PICTURE_ODB) $@ 900

doc/layout_routed.png: $(ROUTED_PICTURE_ODB) scripts/layout_picture.py
	openroad -python -no_init scripts/layout_picture.py $(ROUTED_PICTURE_ODB) $@ 900

pictures: doc/layout_placed.png doc/layout_routed.png
