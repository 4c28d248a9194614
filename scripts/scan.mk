# SCAN CHAINS AND FLUSH
# Traces every chain in a netlist, writes the chain list and shifts a stream
# through each chain in Verilator. Everything is built under build/scan.
PYTHON ?= python3
SCAN_JOBS ?= 4
SCAN_BUILD := build/scan
SCAN_TILE_NETLIST ?= build/flow/vcn_tile/results/6_final.v
SCAN_TOP_NETLIST ?= build/flow/vcn/results/6_final.v
SCAN_TOP_DB ?=
SCAN_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)

.PHONY: scan scan-tile scan-top scan-bad-input

scan: scan-tile scan-top scan-bad-input

# CELL MODELS
# Built from the kit's typical Liberty at run time. read_liberty makes no model
# of an integrated clock gate, so ICG cells are left out here and the bench
# takes the clock gate model from tb/models. The tile's hold ECO can swap a
# bank gate to its SLVT twin, so tests/clock_gate_models.sv gives the other
# flavours the same model.
SCAN_LIBERTY_DIR := $(SCAN_PLATFORM)/lib/NLDM
SCAN_LIBERTY := $(foreach flavour,LVT RVT SLVT,$(foreach family,AO INVBUF OA SIMPLE,\
  $(firstword $(sort $(wildcard $(SCAN_LIBERTY_DIR)/asap7sc7p5t_$(family)_$(flavour)_TT_nldm_*.lib.gz)))))
SCAN_SEQUENTIAL := $(foreach flavour,LVT RVT SLVT,$(wildcard $(SCAN_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavour)_TT_nldm_*.lib))
SCAN_CELLS := $(SCAN_BUILD)/cells/asap7_cells.v

$(SCAN_CELLS):
	$(if $(and $(SCAN_LIBERTY),$(SCAN_SEQUENTIAL)),,$(error no typical Liberty under $(SCAN_LIBERTY_DIR)))
	mkdir -p $(dir $@)
	yosys -q -l $(SCAN_BUILD)/cells/yosys.log -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty $(lib);) \
	  $(foreach lib,$(SCAN_SEQUENTIAL),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# TRACE
# The trace reads the netlists in Yosys against the same Liberty files.
SCAN_TRACE = $(PYTHON) scripts/scan_chains.py --liberty $(SCAN_LIBERTY) $(SCAN_SEQUENTIAL)

# FLUSH
# $(1) build folder, $(2) netlists, $(3) expectations, $(4) Verilator options.
# Verilator builds at -O0: the bench runs well under a second, and compiling
# dominates the time.
SCAN_VERILATOR = verilator --binary --timing --threads 1 -j $(SCAN_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_flush_tb

define scan_flush
	rm -rf $(1)/obj $(1)/flush.txt
	$(SCAN_VERILATOR) $(4) -Mdir $(1)/obj $(SCAN_CELLS) tb/models/ICGx1_ASAP7_75t_L.v tests/clock_gate_models.sv $(2) tests/scan_flush_tb.sv \
	  -o flush > $(1)/verilator.log 2>&1 || { tail -20 $(1)/verilator.log; exit 1; }
	$(1)/obj/flush +expect=$(3) > $(1)/flush.txt 2>&1; status=$$?; cat $(1)/flush.txt; exit $$status
	grep -q '^FLUSH PASSED' $(1)/flush.txt
endef

# TILE
scan-tile: $(SCAN_CELLS)
	mkdir -p $(SCAN_BUILD)/vcn_tile
	$(SCAN_TRACE) --level vcn_tile --list $(SCAN_BUILD)/vcn_tile/scan_chains.txt \
	  --expect $(SCAN_BUILD)/vcn_tile/flush_expect.txt $(SCAN_TILE_NETLIST)
	$(call scan_flush,$(SCAN_BUILD)/vcn_tile,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/vcn_tile/flush_expect.txt)

# TOP
# The top reads the tile's netlist for its eight tile instances, which
# Verilator builds once as a block of its own. With SCAN_TOP_DB set, the top's
# netlist is written from that database first (a placed top, before routing).
SCAN_TOP_SOURCE = $(if $(SCAN_TOP_DB),$(SCAN_BUILD)/vcn/vcn_from_db.v,$(SCAN_TOP_NETLIST))

scan-top: $(SCAN_CELLS)
	mkdir -p $(SCAN_BUILD)/vcn
	$(if $(SCAN_TOP_DB),NETLIST_DB=$(SCAN_TOP_DB) NETLIST_VERILOG=$(SCAN_TOP_SOURCE) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/write_netlist.tcl > $(SCAN_BUILD)/vcn/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/vcn/netlist.log; exit 1; })
	$(SCAN_TRACE) --level vcn --list $(SCAN_BUILD)/vcn/scan_chains.txt \
	  --expect $(SCAN_BUILD)/vcn/flush_expect.txt $(SCAN_TOP_SOURCE) $(SCAN_TILE_NETLIST)
	$(call scan_flush,$(SCAN_BUILD)/vcn,$(SCAN_TILE_NETLIST) $(SCAN_TOP_SOURCE),$(SCAN_BUILD)/vcn/flush_expect.txt,\
	  --hierarchical -DFLUSH_TOP tests/scan_flush.vlt)

# BAD INPUT
# Two tile netlists derived from SCAN_TILE_NETLIST by the edits in tests/cases.
# In the first, one flop's scan input is moved onto scan_en: the trace must
# report the broken chain, and the flush, measured against the chain list of
# the intact netlist, must see that chain fail. In the second, a chain's head
# buffer is a cell that no Liberty file defines, so the trace must fail on
# reading it rather than skip it.
SCAN_BAD := $(SCAN_BUILD)/bad

scan-bad-input: $(SCAN_CELLS)
	mkdir -p $(SCAN_BAD)
	$(SCAN_TRACE) --level vcn_tile --list $(SCAN_BAD)/intact_chains.txt \
	  --expect $(SCAN_BAD)/intact_expect.txt $(SCAN_TILE_NETLIST) > $(SCAN_BAD)/intact_trace.txt \
	  || { cat $(SCAN_BAD)/intact_trace.txt; exit 1; }
	sed -f tests/cases/scan_broken_chain.sed $(SCAN_TILE_NETLIST) > $(SCAN_BAD)/vcn_tile_broken.v
	! cmp -s $(SCAN_TILE_NETLIST) $(SCAN_BAD)/vcn_tile_broken.v
	grep -q 'SI(scan_en)' $(SCAN_BAD)/vcn_tile_broken.v
	! $(SCAN_TRACE) --level vcn_tile --list $(SCAN_BAD)/broken_chains.txt \
	  $(SCAN_BAD)/vcn_tile_broken.v > $(SCAN_BAD)/broken_trace.txt
	cat $(SCAN_BAD)/broken_trace.txt
	grep -q '^FAILED SI of .* is fed from port scan_en' $(SCAN_BAD)/broken_trace.txt
	grep -q '^FAILED chain [0-7] breaks after' $(SCAN_BAD)/broken_trace.txt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-bad-flush
	grep -q '^FLUSH FAIL chain [0-7]: .* at no length' $(SCAN_BAD)/flush.txt
	sed -f tests/cases/scan_unknown_cell.sed $(SCAN_TILE_NETLIST) > $(SCAN_BAD)/vcn_tile_unknown.v
	! cmp -s $(SCAN_TILE_NETLIST) $(SCAN_BAD)/vcn_tile_unknown.v
	! $(SCAN_TRACE) --level vcn_tile --list $(SCAN_BAD)/unknown_chains.txt \
	  $(SCAN_BAD)/vcn_tile_unknown.v > $(SCAN_BAD)/unknown_trace.txt
	cat $(SCAN_BAD)/unknown_trace.txt
	grep -q "^FAILED netlists not read by yosys: .*BUFx2_ASAP7_75t_X' referenced" $(SCAN_BAD)/unknown_trace.txt

.PHONY: scan-bad-flush
scan-bad-flush:
	$(call scan_flush,$(SCAN_BAD),$(SCAN_BAD)/vcn_tile_broken.v,$(SCAN_BAD)/intact_expect.txt)
