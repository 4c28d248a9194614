# IR MAP PER TILE INSTANCE
# Adds the top's drop at each tile instance to the tile's own drop map, for
# every instance and rail, and holds the sum to the limit. Everything is
# written under build/ir_map.
IR_PYTHON ?= $(or $(PYTHON_EXE),python3)
TILE_IR ?= build/signoff/vcn_tile/ir
TOP_IR ?= build/signoff/vcn/ir
IR_TOP_DEF ?= build/flow/vcn/results/6_final.def
IR_TILE_LEF ?= build/flow/vcn_tile/views/vcn_tile.lef
IR_INSTANCES ?= u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
IR_SUPPLY ?= 0.7
IR_LIMIT_PCT ?= 2.5
IR_OUT ?= build/ir_map

.PHONY: ir-map ir-map-bad-input

# $(1) tile ir folder, $(2) top ir folder, $(3) output folder, $(4) limit in %
ir_map = $(IR_PYTHON) scripts/ir_map.py --tile-ir $(1) --top-ir $(2) --top-def $(IR_TOP_DEF) \
  --tile-lef $(IR_TILE_LEF) --instances $(IR_INSTANCES) --supply $(IR_SUPPLY) --limit-pct $(4) --out $(3)

ir-map:
	$(call ir_map,$(TILE_IR),$(TOP_IR),$(IR_OUT),$(IR_LIMIT_PCT))

# BAD INPUT
# Each case must fail with its own message: a limit below the result, a tile
# file whose last row is cut short by tests/cases/ir_truncated_row.sed, a top
# file without u_tile5 after tests/cases/ir_missing_instance.sed, and a top
# folder with no files.
IR_BAD := $(IR_OUT)/bad

ir-map-bad-input:
	rm -rf $(IR_BAD)
	mkdir -p $(IR_BAD)/truncated $(IR_BAD)/no_instance $(IR_BAD)/empty

	! $(call ir_map,$(TILE_IR),$(TOP_IR),$(IR_BAD)/limit_out,0.1) > /dev/null
	head -1 $(IR_BAD)/limit_out/ir_map.txt
	grep -q '^FAILED: worst static drop .* limit 0.10%$$' $(IR_BAD)/limit_out/ir_map.txt

	cp $(TILE_IR)/VSS.voltage.csv $(IR_BAD)/truncated/
	sed -f tests/cases/ir_truncated_row.sed $(TILE_IR)/VDD.voltage.csv > $(IR_BAD)/truncated/VDD.voltage.csv
	! cmp -s $(TILE_IR)/VDD.voltage.csv $(IR_BAD)/truncated/VDD.voltage.csv
	! $(call ir_map,$(IR_BAD)/truncated,$(TOP_IR),$(IR_BAD)/truncated_out,$(IR_LIMIT_PCT))
	grep -q '^FAILED: cannot run: .*VDD.voltage.csv line [0-9]*: line not understood' $(IR_BAD)/truncated_out/ir_map.txt

	cp $(TOP_IR)/VSS.voltage.csv $(IR_BAD)/no_instance/
	sed -f tests/cases/ir_missing_instance.sed $(TOP_IR)/VDD.voltage.csv > $(IR_BAD)/no_instance/VDD.voltage.csv
	! cmp -s $(TOP_IR)/VDD.voltage.csv $(IR_BAD)/no_instance/VDD.voltage.csv
	! $(call ir_map,$(TILE_IR),$(IR_BAD)/no_instance,$(IR_BAD)/no_instance_out,$(IR_LIMIT_PCT))
	grep -q '^FAILED: cannot run: .*VDD.voltage.csv: no row for u_tile5$$' $(IR_BAD)/no_instance_out/ir_map.txt

	! $(call ir_map,$(TILE_IR),$(IR_BAD)/empty,$(IR_BAD)/empty_out,$(IR_LIMIT_PCT))
	grep -q '^FAILED: cannot run: cannot read .*VDD.voltage.csv' $(IR_BAD)/empty_out/ir_map.txt
