# FLAT TIMING
# Times the top with every tile copy flat in OpenSTA, one session for each
# corner and mode, each after the tile alone in the same corner and mode.
# Everything is written under build/flat.
FLAT_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
TOP_RESULTS ?= build/flow/vcn/results
TILE_RESULTS ?= build/flow/vcn_tile/results
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
FLAT_OUT ?= build/flat
FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_THREADS ?= 2
FLAT_SPEF_INSTANCES ?=

.PHONY: flat-timing flat-dev flat-bad-input

# LIBERTY
# The platform's lists for the threshold flavours that each level's flow
# configuration uses, slow WC and fast BC, both NLDM.
flat_platform_list = $(sort $(foreach level,tile top,$(filter-out $(1):,$(shell MAKEFLAGS= $(MAKE) -s \
  --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(level)/config.mk print-$(1)))))
FLAT_LIBS_slow = $(call flat_platform_list,WC_NLDM_LIB_FILES)
FLAT_LIBS_fast = $(call flat_platform_list,BC_NLDM_LIB_FILES)

# SESSIONS
# Every session runs, whatever the one before it found, and leaves a report
# that the summary joins. A session that stops without one fails the summary.
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),vcn_tile_$(mode)_$(corner) vcn_$(mode)_$(corner)))
FLAT_STA = FLAT_OUT=$(FLAT_OUT) FLAT_THREADS=$(FLAT_THREADS) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_SPEF_INSTANCES="$(FLAT_SPEF_INSTANCES)" sta -no_init -no_splash -exit scripts/flat_timing.tcl

# The SDC of each level and mode, as signoff/LEVEL.toml lists it
define flat_session
	FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=constraints/$(1)$(if $(filter shift,$(2)),_shift).sdc \
	  FLAT_LIBS="$(FLAT_LIBS_$(3))" \
	  $(FLAT_STA) > $(FLAT_OUT)/$(1)_$(2)_$(3).log 2>&1 || true

endef

flat-timing:
	mkdir -p $(FLAT_OUT)
	rm -f $(FLAT_OUT)/flat_timing.txt $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).txt)
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call flat_session,vcn_tile,$(mode),$(corner))$(call flat_session,vcn,$(mode),$(corner))))
	FLAT_LEVEL=summary FLAT_SESSIONS="$(FLAT_SESSIONS)" $(FLAT_STA) > $(FLAT_OUT)/summary.log 2>&1; \
	  status=$$?; cat $(FLAT_OUT)/flat_timing.txt; exit $$status

# DEVELOPMENT INPUTS
# Until the top is routed, its netlist and wires estimated from placement are
# written from a database under build/flat/dev and timed there. The top's
# figures from these are estimates. Before the top's clock tree exists, one
# unbuffered net clocks every register and the figures mean nothing.
FLAT_DEV_DB ?= $(TOP_RESULTS)/4_cts.odb
FLAT_DEV := $(FLAT_OUT)/dev

flat-dev:
	mkdir -p $(FLAT_DEV)
	NETLIST_DB=$(FLAT_DEV_DB) NETLIST_LIBS="$(FLAT_LIBS_slow)" NETLIST_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  NETLIST_VERILOG=$(FLAT_DEV)/vcn.v NETLIST_SPEF=$(FLAT_DEV)/vcn_estimate.spef \
	  openroad -exit -no_init -no_splash -threads $(FLAT_THREADS) scripts/write_netlist.tcl \
	  > $(FLAT_DEV)/inputs.log 2>&1 || { tail -20 $(FLAT_DEV)/inputs.log; exit 1; }
	$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-timing FLAT_OUT=$(FLAT_DEV) \
	  FLAT_TOP_NETLIST=$(FLAT_DEV)/vcn.v FLAT_TOP_SPEF=$(FLAT_DEV)/vcn_estimate.spef

# BAD INPUT
# One tile copy left without the tile's SPEF must fail on that and on its
# nets, and a tile netlist that is not there must fail before any timing.
# One corner and mode each.
FLAT_BAD := $(FLAT_OUT)/bad
FLAT_BAD_RUN = $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-timing FLAT_CORNERS=slow FLAT_MODES=func

flat-bad-input:
	! $(FLAT_BAD_RUN) FLAT_OUT=$(FLAT_BAD)/spef FLAT_SPEF_INSTANCES="u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6"
	grep -q '^FAILED: .*u_tile7 has no SPEF' $(FLAT_BAD)/spef/flat_timing.txt
	grep -q '^FAILED: .*nets without parasitics' $(FLAT_BAD)/spef/flat_timing.txt
	! $(FLAT_BAD_RUN) FLAT_OUT=$(FLAT_BAD)/netlist FLAT_TILE_NETLIST=$(FLAT_BAD)/netlist/vcn_tile_absent.v
	grep -q '^FAILED: .*vcn_tile_absent.v is missing' $(FLAT_BAD)/netlist/flat_timing.txt
