# HAND-OFF VIEWS
# What the chip integrator gets, from the final databases of both levels, the
# sign-off runs on them and the project's scan and IR results. Everything is
# written under build/views, with a manifest that fails on any view that is
# missing or empty.
VIEWS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_OUT ?= build/views
VIEWS_TOP_DB ?= build/flow/vcn/results/6_final.odb
VIEWS_TILE_DB ?= build/flow/vcn_tile/results/6_final.odb
VIEWS_TILE_VIEWS ?= build/flow/vcn_tile/views
VIEWS_TOP_SIGNOFF ?= build/signoff/vcn
VIEWS_TILE_SIGNOFF ?= build/signoff/vcn_tile
VIEWS_TOP_SCAN ?= build/scan/vcn/scan_chains.txt
VIEWS_TILE_SCAN ?= build/scan/vcn_tile/scan_chains.txt
VIEWS_IR_MAP ?= build/ir_map/ir_map.txt
VIEWS_IR_FLAT ?= build/ir_flat/ir_flat.txt
VIEWS_THREADS ?= 4
VIEWS_RUN ?=
VIEWS_RECORDED ?=

.PHONY: views views-manifest views-bad-input views-sdc views-sdc-bad-input

# INPUTS BY LEVEL
# The GDS, netlist and SPEF of a level lie beside its database, as the flow
# writes them.
VIEWS_LEVELS := vcn vcn_tile
VIEWS_DB_vcn = $(VIEWS_TOP_DB)
VIEWS_DB_vcn_tile = $(VIEWS_TILE_DB)
VIEWS_SIGNOFF_vcn = $(VIEWS_TOP_SIGNOFF)
VIEWS_SIGNOFF_vcn_tile = $(VIEWS_TILE_SIGNOFF)
VIEWS_SCAN_vcn = $(VIEWS_TOP_SCAN)
VIEWS_SCAN_vcn_tile = $(VIEWS_TILE_SCAN)
views_beside = $(basename $(VIEWS_DB_$(1))).$(2)
VIEWS_WORK = $(VIEWS_OUT)/work

# COPIED VIEWS
# VIEW=SOURCE. The kit has one set of extraction rules, so the SPEF is the
# same at every corner. Constraints and timing reports are sign-off's, from
# its session for each mode and corner: the constraints as it read them, with
# every port budget resolved against this layout's mean clock arrival.
VIEWS_COPIES = gds/vcn.gds=$(call views_beside,vcn,gds) \
  lef/vcn_tile.lef=$(VIEWS_TILE_VIEWS)/vcn_tile.lef \
  $(foreach corner,slow typical fast,lib/vcn_tile_$(corner).lib=$(VIEWS_TILE_VIEWS)/vcn_tile_$(corner).lib) \
  $(foreach level,$(VIEWS_LEVELS),verilog/$(level).v=$(call views_beside,$(level),v) \
    $(foreach corner,SS TT FF,spef/$(level)_$(corner).spef=$(call views_beside,$(level),spef)) \
    $(foreach mode,func shift,$(foreach corner,SS TT FF,\
      sdc/$(level)_$(mode)_$(corner).sdc=$(VIEWS_SIGNOFF_$(level))/timing/$(mode)/$(corner)/effective.sdc) \
      timing/$(level)_$(mode)_SS_setup.rpt=$(VIEWS_SIGNOFF_$(level))/timing/$(mode)/SS/setup.rpt \
      timing/$(level)_$(mode)_SS_hold.rpt=$(VIEWS_SIGNOFF_$(level))/timing/$(mode)/SS/hold.rpt \
      timing/$(level)_$(mode)_FF_hold.rpt=$(VIEWS_SIGNOFF_$(level))/timing/$(mode)/FF/hold.rpt) \
    scan/$(level)_scan_chains.txt=$(VIEWS_SCAN_$(level)) \
    $(foreach rail,VDD VSS,ir/$(level)_$(rail).txt=$(VIEWS_SIGNOFF_$(level))/ir/$(rail).log)) \
  ir/ir_map.txt=$(VIEWS_IR_MAP) ir/ir_flat.txt=$(VIEWS_IR_FLAT)

VIEWS_MADE = lef/vcn.lef=scripts/views_top.tcl \
  $(foreach corner,slow typical fast,lib/vcn_$(corner).lib=scripts/views_top.tcl) \
  timing/summary.txt=scripts/views.py

VIEWS_RECORDS = $(foreach level,$(VIEWS_LEVELS),$(VIEWS_SIGNOFF_$(level))/report.json=$(VIEWS_DB_$(level)))

# CURRENT INPUTS
# FILE:REFERENCE, where FILE must be newer than REFERENCE. Sign-off's record
# covers the GDS, the tile's views and the constraints by their hashes.
VIEWS_NEWER = $(foreach level,$(VIEWS_LEVELS),$(call views_beside,$(level),v):$(VIEWS_DB_$(level)) \
    $(call views_beside,$(level),spef):$(VIEWS_DB_$(level)) $(VIEWS_SCAN_$(level)):$(call views_beside,$(level),v) \
    $(VIEWS_IR_FLAT):$(VIEWS_DB_$(level)) $(VIEWS_IR_FLAT):$(VIEWS_SIGNOFF_$(level))/power/instances.tsv \
    $(VIEWS_IR_MAP):$(VIEWS_SIGNOFF_$(level))/ir/VDD.voltage.csv) \
  $(foreach view,vcn_tile.lef vcn_tile_slow.lib vcn_tile_typical.lib vcn_tile_fast.lib,$(VIEWS_TILE_VIEWS)/$(view):$(VIEWS_TILE_DB))

VIEWS_INPUTS = $(VIEWS_DB_vcn) $(VIEWS_DB_vcn_tile) $(call views_beside,vcn_tile,gds) \
  $(foreach pair,$(VIEWS_COPIES),$(lastword $(subst =, ,$(pair)))) \
  $(foreach pair,$(VIEWS_RECORDS),$(firstword $(subst =, ,$(pair))))

# TOP TIMING VIEWS
# One openroad session for each corner, with the kit's Liberty that both
# levels' flow configurations use (flat_platform_list of flat.mk) and the
# tile's view of that corner. The SDC is the flow's functional one without
# its driving cell, which write_timing_model would count into every arc, and
# without the hold margin that the flow alone adds into the tiles.
VIEWS_LIBS_slow = $(call flat_platform_list,WC_NLDM_LIB_FILES)
VIEWS_LIBS_typical = $(call flat_platform_list,TC_NLDM_LIB_FILES)
VIEWS_LIBS_fast = $(call flat_platform_list,BC_NLDM_LIB_FILES)

define views_liberty
	$(if $(strip $(VIEWS_LIBS_$(1))),,$(error no $(1) Liberty of the kit found))
	VIEWS_LIBS="$(VIEWS_LIBS_$(1)) $(VIEWS_TILE_VIEWS)/vcn_tile_$(1).lib" VIEWS_DB=$(VIEWS_TOP_DB) \
	  VIEWS_SPEF=$(call views_beside,vcn,spef) VIEWS_SDC=$(VIEWS_WORK)/vcn_views.sdc FLOW_FREE_SCAN=1 \
	  VIEWS_LIBRARY=vcn_$(1) VIEWS_LIB=$(VIEWS_OUT)/lib/vcn_$(1).lib $(if $(2),VIEWS_LEF=$(VIEWS_OUT)/lef/vcn.lef) \
	  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_top.tcl \
	  > $(VIEWS_WORK)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/views_$(1).log; exit 1; }

endef

views:
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_WORK) $(addprefix $(VIEWS_OUT)/,gds lef lib verilog spef sdc scan timing ir)

	@status=0; for input in $(sort $(VIEWS_INPUTS)); do \
	  test -s $$input || { echo "FAILED: $$input is missing or empty"; status=1; }; \
	done; exit $$status
	@status=0; for pair in $(VIEWS_NEWER); do \
	  test $${pair%%:*} -nt $${pair#*:} || { echo "FAILED: $${pair%%:*} is not newer than $${pair#*:}"; status=1; }; \
	done; exit $$status
	$(VIEWS_PYTHON) scripts/views.py signoff $(VIEWS_RECORDS)

	$(VIEWS_PYTHON) scripts/views_gds.py --top $(call views_beside,vcn,gds) --tile $(call views_beside,vcn_tile,gds) \
	  > $(VIEWS_WORK)/gds.txt; status=$$?; cat $(VIEWS_WORK)/gds.txt; exit $$status
	@for pair in $(VIEWS_COPIES); do cp $${pair#*=} $(VIEWS_OUT)/$${pair%%=*} || exit 1; done

	$(VIEWS_MAKE) views-sdc VIEWS_SDC_OUT=$(VIEWS_WORK)/vcn_views.sdc
	$(call views_liberty,slow,lef)
	$(call views_liberty,typical)
	$(call views_liberty,fast)

	$(VIEWS_PYTHON) scripts/views.py timing --out $(VIEWS_OUT)/timing/summary.txt \
	  $(addprefix $(VIEWS_OUT)/,$(filter timing/%,$(foreach pair,$(VIEWS_COPIES),$(firstword $(subst =, ,$(pair))))))
	$(VIEWS_MAKE) views-manifest

# TOP SDC FOR THE VIEWS
# Lines go by what they set, whatever their values: the driving cell and any
# clock uncertainty on the tiles' clock pins. Any line left that names either
# fails the step.
VIEWS_SDC_IN ?= constraints/vcn.sdc
VIEWS_SDC_OUT ?= $(VIEWS_WORK)/vcn_views.sdc

views-sdc:
	mkdir -p $(dir $(VIEWS_SDC_OUT))
	sed -e '/^ *set_driving_cell /d' -e '/^ *set_clock_uncertainty .*\[get_pins u_tile\*\/clk\]$$/d' \
	  $(VIEWS_SDC_IN) > $(VIEWS_SDC_OUT)
	@if grep -n 'set_driving_cell\|get_pins u_tile' $(VIEWS_SDC_OUT); then \
	  echo "FAILED: $(VIEWS_SDC_OUT) keeps a driving cell or a tile clock pin"; exit 1; fi

# The guard must stop an SDC whose tile pin line the filter does not know.
views-sdc-bad-input:
	mkdir -p $(VIEWS_OUT)/bad_sdc
	sed -f tests/cases/views_tile_pin.sed constraints/vcn.sdc > $(VIEWS_OUT)/bad_sdc/vcn.sdc
	! $(VIEWS_MAKE) views-sdc VIEWS_SDC_IN=$(VIEWS_OUT)/bad_sdc/vcn.sdc \
	  VIEWS_SDC_OUT=$(VIEWS_OUT)/bad_sdc/vcn_views.sdc > $(VIEWS_OUT)/bad_sdc/views_sdc.txt 2>&1
	grep -q '^FAILED: .*vcn_views.sdc keeps a driving cell or a tile clock pin' $(VIEWS_OUT)/bad_sdc/views_sdc.txt
	$(VIEWS_MAKE) views-sdc VIEWS_SDC_OUT=$(VIEWS_OUT)/bad_sdc/good.sdc

# MANIFEST
# VIEWS_RECORDED names the files that sign-off's --record rewrites in the same
# run. Any other change to the checkout fails the manifest.
views-manifest:
	@$(VIEWS_PYTHON) scripts/views.py manifest --folder $(VIEWS_OUT) --out $(VIEWS_OUT)/MANIFEST.txt \
	  --run "$(VIEWS_RUN)" $(addprefix --recorded ,$(VIEWS_RECORDED)) \
	  $(foreach record,$(VIEWS_RECORDS),--record $(record)) $(VIEWS_COPIES) $(VIEWS_MADE)

# BAD INPUT
# Each case must fail with its own message: a top database that is not there,
# an IR table older than the drop files it was made from, a view emptied in a
# copy of the last views (hard links, so nothing large is copied), a sign-off
# record of the other level, a top GDS whose tile cell holds nothing, as when
# the merge leaves the abstract alone, and a clone of this commit with a
# constraint changed by tests/cases/views_changed_checkout.sed beside its
# rewritten runs/signoff.csv.
VIEWS_BAD := $(VIEWS_OUT)/bad

views-bad-input:
	test -s $(VIEWS_OUT)/MANIFEST.txt
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/empty

	! $(VIEWS_MAKE) views VIEWS_OUT=$(VIEWS_BAD)/missing \
	  VIEWS_TOP_DB=$(VIEWS_BAD)/absent/6_final.odb > $(VIEWS_BAD)/missing.txt 2>&1
	grep '^FAILED' $(VIEWS_BAD)/missing.txt
	grep -q '^FAILED: .*absent/6_final.odb is missing or empty' $(VIEWS_BAD)/missing.txt

	cp $(VIEWS_IR_MAP) $(VIEWS_BAD)/old_ir_map.txt
	touch -d 2000-01-01 $(VIEWS_BAD)/old_ir_map.txt
	! $(VIEWS_MAKE) views VIEWS_OUT=$(VIEWS_BAD)/old VIEWS_IR_MAP=$(VIEWS_BAD)/old_ir_map.txt > $(VIEWS_BAD)/old.txt 2>&1
	grep '^FAILED' $(VIEWS_BAD)/old.txt
	grep -q '^FAILED: .*old_ir_map.txt is not newer than .*VDD.voltage.csv' $(VIEWS_BAD)/old.txt

	cp -al $(addprefix $(VIEWS_OUT)/,gds lef lib verilog spef sdc scan timing ir) $(VIEWS_BAD)/empty/
	rm $(VIEWS_BAD)/empty/lib/vcn_fast.lib
	touch $(VIEWS_BAD)/empty/lib/vcn_fast.lib
	! $(VIEWS_MAKE) views-manifest VIEWS_OUT=$(VIEWS_BAD)/empty > /dev/null
	head -1 $(VIEWS_BAD)/empty/MANIFEST.txt
	grep -q '^FAILED: .*lib/vcn_fast.lib is empty' $(VIEWS_BAD)/empty/MANIFEST.txt

	! $(VIEWS_PYTHON) scripts/views.py signoff $(VIEWS_TILE_SIGNOFF)/report.json=$(VIEWS_TOP_DB) > $(VIEWS_BAD)/record.txt
	cat $(VIEWS_BAD)/record.txt
	grep -q '^FAILED: .*report.json judged another database' $(VIEWS_BAD)/record.txt

	$(VIEWS_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("vcn_tile").clear(); options = db.SaveLayoutOptions(); options.select_cell(layout.cell("vcn").cell_index()); \
	  layout.write(sys.argv[2], options)' $(call views_beside,vcn,gds) $(VIEWS_BAD)/abstract.gds
	! $(VIEWS_PYTHON) scripts/views_gds.py --top $(VIEWS_BAD)/abstract.gds --tile $(call views_beside,vcn_tile,gds) \
	  > $(VIEWS_BAD)/gds.txt
	tail -1 $(VIEWS_BAD)/gds.txt
	grep -q '^FAILED: vcn_tile: 0 instances where the tile has' $(VIEWS_BAD)/gds.txt

	git clone -q --shared . $(VIEWS_BAD)/checkout
	echo >> $(VIEWS_BAD)/checkout/runs/signoff.csv
	sed -i -f tests/cases/views_changed_checkout.sed $(VIEWS_BAD)/checkout/constraints/vcn.sdc
	! git -C $(VIEWS_BAD)/checkout diff --quiet constraints/vcn.sdc
	! $(VIEWS_PYTHON) scripts/views.py manifest --checkout $(VIEWS_BAD)/checkout --recorded runs/signoff.csv \
	  --folder $(VIEWS_OUT) --out $(VIEWS_BAD)/changed.txt timing/summary.txt=scripts/views.py > /dev/null
	grep '^changed\|^FAILED' $(VIEWS_BAD)/changed.txt
	grep -q "^changed   runs/signoff.csv, written by sign-off's --record" $(VIEWS_BAD)/changed.txt
	grep -q '^FAILED: the checkout differs from [0-9a-f]* in constraints/vcn.sdc$$' $(VIEWS_BAD)/changed.txt
