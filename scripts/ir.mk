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

# FLAT IR RUN
# Copies every tile's cells and supply grid into the top and solves both rails
# in one openroad session, fed from the bump points, then holds the worst
# drop of every tile copy to the limit. Everything is written under
# build/ir_flat. The run needs about 5 GB and 6 minutes, and the address
# space is capped so that a runaway solve stops on its own.
IR_FLAT_TOP_DB ?= build/flow/vcn/results/6_final.odb
IR_FLAT_TILE_DB ?= build/flow/vcn_tile/results/6_final.odb
IR_FLAT_TOP_POWER ?= build/signoff/vcn/power/instances.tsv
IR_FLAT_TILE_POWER ?= build/signoff/vcn_tile/power/instances.tsv
IR_FLAT_SOURCES ?= signoff/vcn_power.toml
IR_FLAT_MASTER ?= vcn_tile
IR_FLAT_SCALE ?= 1.0
IR_FLAT_THREADS ?= 4
IR_FLAT_MEMORY_KB ?= 16000000
IR_FLAT_OUT ?= build/ir_flat

.PHONY: ir-flat ir-flat-bad-input ir-virus ir-virus-bad-input

# $(1) run folder, $(2) output folder, $(3) limit in %, $(4) more options
ir_flat_map = $(IR_PYTHON) scripts/ir_flat_map.py --run $(1) --log $(1)/openroad.log --out $(2) --limit-pct $(3) $(4)

# $(1) run folder, $(2) top power, $(3) tile power, $(4) power scale
define ir_flat_run
	mkdir -p $(1)
	rm -f $(1)/flat_run.txt $(1)/VDD.voltage.csv $(1)/VSS.voltage.csv
	( ulimit -v $(IR_FLAT_MEMORY_KB); IR_FLAT_OUT=$(1) IR_FLAT_MASTER=$(IR_FLAT_MASTER) \
	  IR_FLAT_SUPPLY=$(IR_SUPPLY) IR_FLAT_POWER_SCALE=$(4) IR_FLAT_TOP_DB=$(IR_FLAT_TOP_DB) \
	  IR_FLAT_TILE_DB=$(IR_FLAT_TILE_DB) IR_FLAT_TOP_POWER=$(2) IR_FLAT_TILE_POWER=$(3) \
	  IR_FLAT_SOURCES=$(IR_FLAT_SOURCES) openroad -no_splash -no_init -threads $(IR_FLAT_THREADS) \
	  -exit scripts/ir_flat.tcl ) > $(1)/openroad.log 2>&1 || true
endef

# The session's status file decides in the map step, so a crash, a missing
# tool or a stop on a bad input still ends in a FAILED line there.
ir-flat:
	$(call ir_flat_run,$(IR_FLAT_OUT),$(IR_FLAT_TOP_POWER),$(IR_FLAT_TILE_POWER),$(IR_FLAT_SCALE))
	$(call ir_flat_map,$(IR_FLAT_OUT),$(IR_FLAT_OUT),$(IR_LIMIT_PCT))

# BAD INPUT
# Each case must fail with its own message: a limit below the result of the
# last ir-flat run, a tile power file with one row cut short by
# tests/cases/ir_flat_short_row.sed, and a top power file that is not there.
# The last two stop before the databases are read.
IR_FLAT_BAD := $(IR_FLAT_OUT)/bad
IR_FLAT_BAD_RUN = $(MAKE) --no-print-directory ir-flat

ir-flat-bad-input:
	rm -rf $(IR_FLAT_BAD)
	mkdir -p $(IR_FLAT_BAD)/short

	! $(call ir_flat_map,$(IR_FLAT_OUT),$(IR_FLAT_BAD)/limit,0.1) > /dev/null
	head -1 $(IR_FLAT_BAD)/limit/ir_flat.txt
	grep -q '^FAILED: worst static drop .* limit 0.10%$$' $(IR_FLAT_BAD)/limit/ir_flat.txt

	sed -f tests/cases/ir_flat_short_row.sed $(IR_FLAT_TILE_POWER) > $(IR_FLAT_BAD)/short/instances.tsv
	! cmp -s $(IR_FLAT_TILE_POWER) $(IR_FLAT_BAD)/short/instances.tsv
	! $(IR_FLAT_BAD_RUN) IR_FLAT_OUT=$(IR_FLAT_BAD)/short IR_FLAT_TILE_POWER=$(IR_FLAT_BAD)/short/instances.tsv
	grep -q '^FAILED: cannot run: .*instances.tsv line [0-9]*: 5 fields where the header has 6$$' \
	  $(IR_FLAT_BAD)/short/ir_flat.txt

	! $(IR_FLAT_BAD_RUN) IR_FLAT_OUT=$(IR_FLAT_BAD)/missing IR_FLAT_TOP_POWER=$(IR_FLAT_BAD)/missing/instances.tsv
	grep -q '^FAILED: cannot run: cannot read .*missing/instances.tsv$$' $(IR_FLAT_BAD)/missing/ir_flat.txt

# POWER-VIRUS IR MAP
# The flat run at the specification's condition: sign-off's power-virus
# tables of both levels, checked and copied by make activity, at 1.2 times
# their power against 3% per rail. Each hot spot is named by the tile cells
# around it. Everything is written under build/ir_virus.
# Sign-off's tables average the whole run, reset and ramp included, so the
# factor is 1.2 times the larger of the steady-window and whole-run power of
# make steady-power on the top, over its whole-run power. A missing or
# failed steady-power result, or one of the tile alone, fails ir-virus.
IR_VIRUS_STEADY ?= build/steady_power/steady_power.txt
IR_VIRUS_STEADY_SCALE = $(IR_PYTHON) scripts/steady_power.py --result $(IR_VIRUS_STEADY) scale --margin 1.2 --level vcn
IR_VIRUS_SCALE ?= $(shell $(IR_VIRUS_STEADY_SCALE) 2> /dev/null)
IR_VIRUS_LIMIT_PCT ?= 3.0
IR_VIRUS_OUT ?= build/ir_virus
IR_VIRUS_CELLS = $(IR_VIRUS_OUT)/tile_cells.tsv

# The activity check of scripts/activity.mk runs first, on the same databases.
ir-virus: ACTIVITY_OUT = $(IR_VIRUS_OUT)/activity
ir-virus: ACTIVITY_SCALE = $(IR_VIRUS_SCALE)
ir-virus: ACTIVITY_TOP_DB = $(IR_FLAT_TOP_DB)
ir-virus: ACTIVITY_TILE_DB = $(IR_FLAT_TILE_DB)
ir-virus: ir-virus-scale activity
	mkdir -p $(IR_VIRUS_OUT)
	TILE_CELLS_DB=$(IR_FLAT_TILE_DB) TILE_CELLS_OUT=$(IR_VIRUS_CELLS) openroad -no_splash -no_init -threads 1 \
	  -exit scripts/tile_cells.tcl > $(IR_VIRUS_OUT)/tile_cells.log 2>&1
	$(call ir_flat_run,$(IR_VIRUS_OUT),$(ACTIVITY_OUT)/vcn.tsv,$(ACTIVITY_OUT)/vcn_tile.tsv,$(IR_VIRUS_SCALE))
	$(call ir_flat_map,$(IR_VIRUS_OUT),$(IR_VIRUS_OUT),$(IR_VIRUS_LIMIT_PCT),--name ir_virus --cells $(IR_VIRUS_CELLS))

.PHONY: ir-virus-scale
ir-virus-scale:
	mkdir -p $(IR_VIRUS_OUT)
	$(IR_VIRUS_STEADY_SCALE) > /dev/null
	echo "power scale $(IR_VIRUS_SCALE), steady-power result $(IR_VIRUS_STEADY)" | tee $(IR_VIRUS_OUT)/scale.txt

# BAD INPUT
# Each case must fail with its own message: a limit below the result of the
# last ir-virus run, a cell list with one row cut short by
# tests/cases/ir_flat_short_row.sed, a power scale that is no factor,
# which stops the session before the databases are read, and a steady-power
# result turned to FAILED by tests/cases/ir_virus_steady_failed.sed.
IR_VIRUS_BAD := $(IR_VIRUS_OUT)/bad

ir-virus-bad-input:
	rm -rf $(IR_VIRUS_BAD)
	mkdir -p $(IR_VIRUS_BAD)/cells

	! $(call ir_flat_map,$(IR_VIRUS_OUT),$(IR_VIRUS_BAD)/limit,0.1,--name ir_virus) > /dev/null
	head -1 $(IR_VIRUS_BAD)/limit/ir_virus.txt
	grep -q '^FAILED: worst static drop .* limit 0.10%$$' $(IR_VIRUS_BAD)/limit/ir_virus.txt

	sed -f tests/cases/ir_flat_short_row.sed $(IR_VIRUS_CELLS) > $(IR_VIRUS_BAD)/cells/tile_cells.tsv
	! cmp -s $(IR_VIRUS_CELLS) $(IR_VIRUS_BAD)/cells/tile_cells.tsv
	! $(call ir_flat_map,$(IR_VIRUS_OUT),$(IR_VIRUS_BAD)/cells,$(IR_VIRUS_LIMIT_PCT),\
	  --name ir_virus --cells $(IR_VIRUS_BAD)/cells/tile_cells.tsv) > /dev/null
	head -1 $(IR_VIRUS_BAD)/cells/ir_virus.txt
	grep -q '^FAILED: cannot run: .*tile_cells.tsv line [0-9]*: 5 fields where the header has 6$$' \
	  $(IR_VIRUS_BAD)/cells/ir_virus.txt

	$(call ir_flat_run,$(IR_VIRUS_BAD)/scale,$(IR_FLAT_TOP_POWER),$(IR_FLAT_TILE_POWER),1.2x)
	! $(call ir_flat_map,$(IR_VIRUS_BAD)/scale,$(IR_VIRUS_BAD)/scale,$(IR_VIRUS_LIMIT_PCT),--name ir_virus) > /dev/null
	grep -q "^FAILED: cannot run: power scale '1.2x' is not a factor$$" $(IR_VIRUS_BAD)/scale/ir_virus.txt

	mkdir -p $(IR_VIRUS_BAD)/steady
	sed -f tests/cases/ir_virus_steady_failed.sed $(IR_VIRUS_STEADY) > $(IR_VIRUS_BAD)/steady/steady_power.txt
	! cmp -s $(IR_VIRUS_STEADY) $(IR_VIRUS_BAD)/steady/steady_power.txt
	! $(MAKE) --no-print-directory ir-virus IR_VIRUS_STEADY=$(IR_VIRUS_BAD)/steady/steady_power.txt \
	  > $(IR_VIRUS_BAD)/steady/make.log 2>&1
	grep -q '^FAILED: steady power not usable: .*steady_power.txt: FAILED: ' $(IR_VIRUS_BAD)/steady/make.log
