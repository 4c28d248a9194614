# POWER-VIRUS ACTIVITY
# Sign-off's power check already runs the bench's power_virus test on each
# level's final netlist and turns its activity into a power table per cell,
# which is what the flat IR run reads. This checks that both tables belong
# to the databases given here and to each other, copies them, and prints the
# switch flips and the power. Everything is written under build/ir_virus.
ACTIVITY_PYTHON ?= $(or $(PYTHON_EXE),python3)
ACTIVITY_TILE_SIGNOFF ?= build/signoff/vcn_tile
ACTIVITY_TOP_SIGNOFF ?= build/signoff/vcn
ACTIVITY_TILE_DB ?= build/flow/vcn_tile/results/6_final.odb
ACTIVITY_TOP_DB ?= build/flow/vcn/results/6_final.odb
ACTIVITY_SCALE ?= 1.2
ACTIVITY_OUT ?= build/ir_virus/activity

.PHONY: activity activity-bad-input

# $(1) tile sign-off folder, $(2) top sign-off folder, $(3) tile database, $(4) output folder
activity_check = $(ACTIVITY_PYTHON) scripts/activity.py --tile-signoff $(1) --top-signoff $(2) --tile-db $(3) \
  --top-db $(ACTIVITY_TOP_DB) --scale $(ACTIVITY_SCALE) --python $(ACTIVITY_PYTHON) --out $(4)

activity:
	$(call activity_check,$(ACTIVITY_TILE_SIGNOFF),$(ACTIVITY_TOP_SIGNOFF),$(ACTIVITY_TILE_DB),$(ACTIVITY_OUT))

# BAD INPUT
# Each case must fail with its own message: the top's database given as the
# tile's, a top power table with one row cut short by
# tests/cases/ir_flat_short_row.sed, and a netlist run of the tile whose log
# lost its flip count to tests/cases/activity_no_flips.sed.
ACTIVITY_BAD := $(ACTIVITY_OUT)/bad

# $(1) sign-off folder, $(2) copy
define activity_copy
	mkdir -p $(2)/activity $(2)/power
	cp $(1)/report.json $(2)/
	cp $(1)/activity/run.log $(2)/activity/
	cp $(1)/power/instances.tsv $(2)/power/
endef

activity-bad-input:
	rm -rf $(ACTIVITY_BAD)

	! $(call activity_check,$(ACTIVITY_TILE_SIGNOFF),$(ACTIVITY_TOP_SIGNOFF),$(ACTIVITY_TOP_DB),$(ACTIVITY_BAD)/database) \
	  > /dev/null
	head -1 $(ACTIVITY_BAD)/database/activity.txt
	grep -q '^FAILED: cannot run: .*vcn_tile/report.json: sign-off did not read .*; no input has its sha256$$' \
	  $(ACTIVITY_BAD)/database/activity.txt

	$(call activity_copy,$(ACTIVITY_TOP_SIGNOFF),$(ACTIVITY_BAD)/short_top)
	sed -f tests/cases/ir_flat_short_row.sed $(ACTIVITY_TOP_SIGNOFF)/power/instances.tsv \
	  > $(ACTIVITY_BAD)/short_top/power/instances.tsv
	! cmp -s $(ACTIVITY_TOP_SIGNOFF)/power/instances.tsv $(ACTIVITY_BAD)/short_top/power/instances.tsv
	! $(call activity_check,$(ACTIVITY_TILE_SIGNOFF),$(ACTIVITY_BAD)/short_top,$(ACTIVITY_TILE_DB),\
	  $(ACTIVITY_BAD)/short) > /dev/null
	head -1 $(ACTIVITY_BAD)/short/activity.txt
	grep -q '^FAILED: cannot run: .*instances.tsv line [0-9]*: 5 fields where the header has 6$$' \
	  $(ACTIVITY_BAD)/short/activity.txt

	$(call activity_copy,$(ACTIVITY_TILE_SIGNOFF),$(ACTIVITY_BAD)/no_flips_tile)
	sed -f tests/cases/activity_no_flips.sed $(ACTIVITY_TILE_SIGNOFF)/activity/run.log \
	  > $(ACTIVITY_BAD)/no_flips_tile/activity/run.log
	! cmp -s $(ACTIVITY_TILE_SIGNOFF)/activity/run.log $(ACTIVITY_BAD)/no_flips_tile/activity/run.log
	! $(call activity_check,$(ACTIVITY_BAD)/no_flips_tile,$(ACTIVITY_TOP_SIGNOFF),$(ACTIVITY_TILE_DB),\
	  $(ACTIVITY_BAD)/no_flips) > /dev/null
	head -1 $(ACTIVITY_BAD)/no_flips/activity.txt
	grep -q '^FAILED: cannot run: .*activity/run.log: no FIGURE switch_flips_per_cycle$$' \
	  $(ACTIVITY_BAD)/no_flips/activity.txt
