# SHIFT-MODE TIMING
# Times the tile in shift mode with the committed constraints, one openroad
# session for each corner, and fails unless every register's clock pin sees a
# rising scan_clk edge and every SI pin has a setup and a hold path. The slack
# is reported but is sign-off's to judge. Everything is written under
# build/shift_timing.
FLOW_HOME ?= /opt/orfs/flow
SHIFT_OUT ?= build/shift_timing
SHIFT_DB ?= build/flow/vcn_tile/results/6_final.odb
SHIFT_SPEF ?= $(wildcard $(basename $(SHIFT_DB)).spef)
SHIFT_SDC ?= constraints/vcn_tile_shift.sdc
SHIFT_CORNERS ?= slow fast
SHIFT_THREADS := 3

.PHONY: shift-timing shift-timing-bad-input

# The kit's slow WC and fast BC Liberty, found as flat.mk finds them
SHIFT_LIBS_slow = $(call flat_platform_list,WC_NLDM_LIB_FILES)
SHIFT_LIBS_fast = $(call flat_platform_list,BC_NLDM_LIB_FILES)

# SESSIONS
# Every corner runs, whatever the one before it found. A session that stops
# without a report fails the summary.
SHIFT_RUN = SHIFT_OUT=$(SHIFT_OUT) SHIFT_DB=$(SHIFT_DB) SHIFT_SPEF="$(SHIFT_SPEF)" SHIFT_SDC=$(SHIFT_SDC) \
  SHIFT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl SHIFT_CORNERS="$(SHIFT_CORNERS)" \
  timeout 600 openroad -no_init -no_splash -threads $(SHIFT_THREADS) -exit scripts/shift_timing.tcl

define shift_session
	SHIFT_CORNER=$(1) SHIFT_LIBS="$(SHIFT_LIBS_$(1))" $(SHIFT_RUN) > $(SHIFT_OUT)/$(1).log 2>&1 || true

endef

shift-timing:
	mkdir -p $(SHIFT_OUT)
	rm -f $(SHIFT_OUT)/report.txt $(SHIFT_CORNERS:%=$(SHIFT_OUT)/%.txt)
	$(foreach corner,$(SHIFT_CORNERS),$(call shift_session,$(corner)))
	SHIFT_CORNER=summary $(SHIFT_RUN) > $(SHIFT_OUT)/summary.log 2>&1; \
	  status=$$?; cat $(SHIFT_OUT)/report.txt; exit $$status

# In CI the placed tile is timed, once flow-ci has placed it.
ci: SHIFT_DB = build/flow/vcn_tile/results/3_place.odb
shift-timing shift-timing-bad-input: | $(if $(filter ci,$(MAKECMDGOALS)),flow-ci)

# BAD INPUT
# The shift SDC without its loop over the clock gates, as it stood before
# their SE pins were held at 0, must fail at the slow corner on the registers
# behind the gates and on their SI pins. A database that is not there must
# fail before any timing.
SHIFT_BAD := $(SHIFT_OUT)/bad
SHIFT_BAD_RUN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) shift-timing SHIFT_CORNERS=slow

shift-timing-bad-input:
	mkdir -p $(SHIFT_BAD)
	sed -f tests/cases/vcn_tile_shift_no_gates.sed $(SHIFT_SDC) > $(SHIFT_BAD)/vcn_tile_shift_no_gates.sdc
	! grep -q 'ICG' $(SHIFT_BAD)/vcn_tile_shift_no_gates.sdc
	! $(SHIFT_BAD_RUN) SHIFT_OUT=$(SHIFT_BAD)/sdc SHIFT_DB=$(SHIFT_DB) \
	  SHIFT_SDC=$(SHIFT_BAD)/vcn_tile_shift_no_gates.sdc > $(SHIFT_BAD)/sdc.txt 2>&1
	head -1 $(SHIFT_BAD)/sdc/report.txt
	grep -q '^FAILED: .*registers without a rising scan_clk edge' $(SHIFT_BAD)/sdc/report.txt
	grep -q '^FAILED: .*SI pins without a setup path' $(SHIFT_BAD)/sdc/report.txt
	grep -q '^FAILED: .*SI pins without a hold path' $(SHIFT_BAD)/sdc/report.txt
	! $(SHIFT_BAD_RUN) SHIFT_OUT=$(SHIFT_BAD)/database SHIFT_DB=$(SHIFT_BAD)/absent.odb > $(SHIFT_BAD)/database.txt 2>&1
	head -1 $(SHIFT_BAD)/database/report.txt
	grep -q '^FAILED: .*absent.odb is missing' $(SHIFT_BAD)/database/report.txt
