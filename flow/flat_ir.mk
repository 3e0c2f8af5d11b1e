FLAT_IR ?= build/flat_ir
FLAT_IR_TOP_ODB ?= build/rxeq_top/results/asap7/rxeq_top/eco/6_final.odb
FLAT_IR_TILE_ODB ?= build/rxeq_lane/results/asap7/rxeq_lane/eco/6_final.odb
FLAT_IR_TOP_SIGNOFF ?= build/signoff/rxeq_top
FLAT_IR_TILE_SIGNOFF ?= build/signoff/rxeq_lane

.PHONY: flat-ir flat-ir-map ir-map flat-ir-test

# flat static IR drop with every tile's cells and grid, and the per-instance map
flat-ir:
	$(PYTHON) scripts/flat_ir.py --top-odb $(FLAT_IR_TOP_ODB) --tile-odb $(FLAT_IR_TILE_ODB) \
		--top-signoff $(FLAT_IR_TOP_SIGNOFF) --tile-signoff $(FLAT_IR_TILE_SIGNOFF) \
		--out $(FLAT_IR) --threads $(THREADS)
	$(PYTHON) scripts/flat_ir_map.py $(FLAT_IR)

# the map again from the last solve
flat-ir-map:
	$(PYTHON) scripts/flat_ir.py --top-odb $(FLAT_IR_TOP_ODB) --tile-odb $(FLAT_IR_TILE_ODB) \
		--top-signoff $(FLAT_IR_TOP_SIGNOFF) --tile-signoff $(FLAT_IR_TILE_SIGNOFF) \
		--out $(FLAT_IR) --map-only
	$(PYTHON) scripts/flat_ir_map.py $(FLAT_IR)

# hand-off table of every tile instance and rail, and a picture per rail, from the last flat-ir
ir-map:
	$(PYTHON) scripts/flat_ir_map.py $(FLAT_IR)

# inputs that must fail, and the last flat-ir's own map
flat-ir-test:
	FLAT_IR=$(FLAT_IR) FLAT_IR_TOP_ODB=$(FLAT_IR_TOP_ODB) FLAT_IR_TOP_SIGNOFF=$(FLAT_IR_TOP_SIGNOFF) $(PYTHON) -m pytest -q tests/test_flat_ir.py tests/test_flat_ir_map.py
