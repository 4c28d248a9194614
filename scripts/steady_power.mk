# STEADY-WINDOW POWER
# Runs the bench's power virus on the routed netlists twice, once dumping the
# DUT's activity over the whole run and once over the window that the bench
# counts its switch flips in, and gives each to OpenSTA at the typical corner
# with the extracted parasitics, so that the steady power can be set against
# the whole-run average of sign-off's power tables. Everything is written
# under build/steady_power.
STEADY_PYTHON ?= $(or $(PYTHON_EXE),python3)
STEADY_LEVEL ?= vcn
STEADY_TOP_NETLIST ?= build/flow/vcn/results/6_final.v
STEADY_TOP_SPEF ?= build/flow/vcn/results/6_final.spef
STEADY_TILE_NETLIST ?= build/flow/vcn_tile/results/6_final.v
STEADY_TILE_SPEF ?= build/flow/vcn_tile/results/6_final.spef
STEADY_SDC ?= constraints/$(STEADY_LEVEL).sdc
STEADY_JOBS ?= 4
STEADY_MIN_ANNOTATED_PCT ?= 95
STEADY_OUT ?= build/steady_power
STEADY_RESULT = $(STEADY_OUT)/steady_power.txt

.PHONY: steady-power steady-power-bad-input

# SIMULATION
# The top level runs both netlists. The tile level, for use before the top is
# routed, runs the tile's netlist in all eight places under the RTL spine and
# measures u_tile0.
STEADY_TILE_INSTANCE ?= u_tile0
STEADY_NETLISTS_vcn = $(STEADY_TOP_NETLIST) $(STEADY_TILE_NETLIST)
STEADY_NETLISTS_vcn_tile = $(STEADY_TILE_NETLIST)
STEADY_RTL_vcn_tile = $(filter-out rtl/vcn_tile.sv,$(RTL))
STEADY_SCOPE_vcn = steady_power_tb/bench/dut
STEADY_SCOPE_vcn_tile = $(STEADY_SCOPE_vcn)/$(STEADY_TILE_INSTANCE)
STEADY_ROOT_vcn = $(STEADY_SCOPE_vcn)=vcn
STEADY_ROOT_vcn_tile = $(STEADY_SCOPE_vcn_tile)=vcn_tile
STEADY_SOURCES = $(SCAN_CELLS) tb/models/ICGx1_ASAP7_75t_L.v tests/clock_gate_models.sv \
  $(STEADY_NETLISTS_$(STEADY_LEVEL)) $(STEADY_RTL_$(STEADY_LEVEL)) $(TB) tests/steady_power_tb.sv

# The cell models stay out of the dump (tests/steady_power.vlt), and
# --trace-underscore keeps the synthesized nets, which are named _N_. The
# bench stays in the dump and vcn is kept from inlining, because without
# either Verilator left the nets of vcn itself out of the dump.
# The dump's declarations build at -O0, because at -O1 each of their files
# took minutes. A fixed seed makes both runs alike.
STEADY_VERILATOR = verilator --binary --timing --trace-saif --trace-underscore --threads 1 -j $(STEADY_JOBS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module steady_power_tb
STEADY_BENCH = $(STEADY_OUT)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 +test=power_virus \
  +period_ns=$(STEADY_PERIOD_NS)

# The bench runs its clock at the period of clk in the level's SDC.
STEADY_PERIOD_NS = $(shell awk '$$1 == "create_clock" && $$3 == "clk" { print $$5 / 1000 }' $(STEADY_SDC))

# POWER
# One OpenSTA session per span, one after the other, since each holds the
# flat top with every tile copy's parasitics (about 5 GB). A session that
# stops early leaves its FAILED line, or no report, for the last step.
STEADY_LIBS = $(SCAN_LIBERTY) $(SCAN_SEQUENTIAL)

# $(1) span
define steady_sta
	STEADY_LEVEL=$(STEADY_LEVEL) STEADY_SPAN=$(1) STEADY_THREADS=$(STEADY_JOBS) STEADY_LIBS="$(STEADY_LIBS)" \
	  STEADY_TOP_NETLIST=$(STEADY_TOP_NETLIST) STEADY_TOP_SPEF=$(STEADY_TOP_SPEF) \
	  STEADY_TILE_NETLIST=$(STEADY_TILE_NETLIST) STEADY_TILE_SPEF=$(STEADY_TILE_SPEF) STEADY_SDC=$(STEADY_SDC) \
	  STEADY_SAIF=$(STEADY_OUT)/$(1)/activity.saif STEADY_SCOPE=$(STEADY_SCOPE_$(STEADY_LEVEL)) \
	  STEADY_REPORT=$(STEADY_OUT)/$(1)/power.txt \
	  sta -no_init -no_splash -exit scripts/steady_power.tcl > $(STEADY_OUT)/$(1)/sta.log 2>&1 || true
endef

STEADY_STEP = $(STEADY_PYTHON) scripts/steady_power.py --result $(STEADY_RESULT)
STEADY_SPAN = $(STEADY_STEP) span --netlist $(STEADY_NETLISTS_$(STEADY_LEVEL)) \
  --root $(STEADY_ROOT_$(STEADY_LEVEL))

# $(1) reason
steady_fail = { echo "FAILED: $(1)" > $(STEADY_RESULT); cat $(STEADY_RESULT); exit 1; }

# A step that fails writes its FAILED line and stops the run. The result
# reads FAILED until the last step has passed.
steady-power: $(SCAN_CELLS)
	rm -rf $(STEADY_OUT)/obj $(STEADY_OUT)/whole $(STEADY_OUT)/window
	mkdir -p $(STEADY_OUT)/whole $(STEADY_OUT)/window
	echo "FAILED: the run stopped before its report" > $(STEADY_RESULT)
	for file in $(STEADY_SOURCES) $(STEADY_TILE_SPEF) $(if $(filter vcn,$(STEADY_LEVEL)),$(STEADY_TOP_SPEF)); do \
	  test -s $$file || $(call steady_fail,$$file is missing); \
	done
	test -n "$(STEADY_PERIOD_NS)" || $(call steady_fail,no clk period in $(STEADY_SDC))

	$(STEADY_VERILATOR) -Mdir $(STEADY_OUT)/obj tests/steady_power.vlt $(STEADY_SOURCES) -o bench \
	  > $(STEADY_OUT)/verilator.log 2>&1 || $(call steady_fail,Verilator build failed (log $(STEADY_OUT)/verilator.log))

	$(STEADY_BENCH) +saif=$(STEADY_OUT)/whole/dump.saif > $(STEADY_OUT)/whole/run.log 2>&1 \
	  || $(call steady_fail,whole run failed (log $(STEADY_OUT)/whole/run.log))
	spans=$$($(STEADY_STEP) window --log $(STEADY_OUT)/whole/run.log) || exit 1; \
	set -- $$spans; \
	$(STEADY_BENCH) +saif=$(STEADY_OUT)/window/dump.saif +saif_from_ns=$$1 +saif_to_ns=$$2 \
	  > $(STEADY_OUT)/window/run.log 2>&1 || $(call steady_fail,window run failed (log $(STEADY_OUT)/window/run.log)); \
	$(STEADY_SPAN) --saif $(STEADY_OUT)/whole/dump.saif --out $(STEADY_OUT)/whole/activity.saif \
	  --from-ns 0 --to-ns $$3 || exit 1; \
	$(STEADY_SPAN) --saif $(STEADY_OUT)/window/dump.saif --out $(STEADY_OUT)/window/activity.saif \
	  --from-ns $$1 --to-ns $$2 || exit 1

	$(call steady_sta,whole)
	$(call steady_sta,window)
	$(STEADY_STEP) report --whole-log $(STEADY_OUT)/whole/run.log --window-log $(STEADY_OUT)/window/run.log \
	  --whole-power $(STEADY_OUT)/whole/power.txt --window-power $(STEADY_OUT)/window/power.txt \
	  --min-annotated-pct $(STEADY_MIN_ANNOTATED_PCT) --level $(STEADY_LEVEL)

# BAD INPUT
# Each case must fail with its own message, from the outputs of the last
# steady-power run: its bench log without the window's figures after
# tests/cases/steady_power_no_window.sed, and its whole-run activity cut short
# by tests/cases/steady_power_cut_short.sed.
STEADY_BAD := $(STEADY_OUT)/bad
STEADY_BAD_STEP = $(STEADY_PYTHON) scripts/steady_power.py

steady-power-bad-input:
	rm -rf $(STEADY_BAD)
	mkdir -p $(STEADY_BAD)/no_window $(STEADY_BAD)/cut_short

	sed -f tests/cases/steady_power_no_window.sed $(STEADY_OUT)/whole/run.log > $(STEADY_BAD)/no_window/run.log
	! cmp -s $(STEADY_OUT)/whole/run.log $(STEADY_BAD)/no_window/run.log
	! $(STEADY_BAD_STEP) --result $(STEADY_BAD)/no_window/steady_power.txt window \
	  --log $(STEADY_BAD)/no_window/run.log > /dev/null
	grep -q '^FAILED: .*no_window/run.log: no FIGURE power_window_start_ns$$' $(STEADY_BAD)/no_window/steady_power.txt

	sed -f tests/cases/steady_power_cut_short.sed $(STEADY_OUT)/whole/dump.saif > $(STEADY_BAD)/cut_short/dump.saif
	! cmp -s $(STEADY_OUT)/whole/dump.saif $(STEADY_BAD)/cut_short/dump.saif
	! $(STEADY_SPAN) --saif $(STEADY_BAD)/cut_short/dump.saif --out $(STEADY_BAD)/cut_short/activity.saif --from-ns 0 \
	  --to-ns $$(sed -n 's/^ACTIVITY end_ns //p' $(STEADY_OUT)/whole/run.log) --result $(STEADY_BAD)/cut_short/steady_power.txt \
	  > /dev/null
	grep -q '^FAILED: .*cut_short/dump.saif: cut short at line [0-9]*, [0-9]* scopes left open$$' \
	  $(STEADY_BAD)/cut_short/steady_power.txt
