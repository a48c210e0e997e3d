CHECKS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
CHECKS_ROOT := $(abspath $(dir $(CHECKS_MAKEFILE))/..)
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7/coquina_bse/base
CHECKS_WORK ?= $(CHECKS_ROOT)/build/checks
CHECKS_DB ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_GDS ?= $(CHECKS_RESULTS)/6_final.gds
CHECKS_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.txt
CHECKS_PYTHON ?= $(PYTHON_EXE)
CHECKS_VIEWS ?= $(CHECKS_ROOT)/build/views
CHECKS_PLATFORM ?= $(CHECKS_ROOT)/build/platform/asap7_m7

CHECKS_STEPS := check-vt-share check-gds-layers check-strap-share check-scan-shift check-reset-x check-floorplan check-spares \
  check-clock-slew check-data-slew check-scan-en

.PHONY: checks $(CHECKS_STEPS)

# every step runs, and a failure in one stops none of the others
checks:
	@passed=0; failed=0; \
	for step in $(CHECKS_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "== $$step: FAIL"; \
	  fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-vt-share:
	openroad -python -no_init -exit $(CHECKS_ROOT)/tests/check_vt_share.py $(CHECKS_DB)

check-gds-layers:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/check_gds_layers.py $(CHECKS_GDS)

check-strap-share:
	openroad -python -no_init -exit $(CHECKS_ROOT)/tests/check_strap_share.py $(CHECKS_DB)

# the netlist is written afresh from the database, so the chains are checked on what was routed
check-scan-shift:
	@test -f $(CHECKS_DB) || { echo "SCAN_SHIFT FAIL: no database $(CHECKS_DB)"; exit 1; }
	mkdir -p $(CHECKS_WORK)
	rm -f $(CHECKS_WORK)/final.v
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECKS_DB) $(CHECKS_WORK)/final.v > $(CHECKS_WORK)/write_netlist.tcl
	openroad -threads 4 -no_init -no_splash -exit $(CHECKS_WORK)/write_netlist.tcl > $(CHECKS_WORK)/write_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_WORK)/write_netlist.log; echo "SCAN_SHIFT FAIL: no netlist from $(CHECKS_DB)"; exit 1; }
	sh $(CHECKS_ROOT)/tests/scan_shift/run.sh $(CHECKS_WORK)/final.v $(CHECKS_CHAINS)

check-reset-x:
	sh $(CHECKS_ROOT)/tests/reset_x/run.sh

check-floorplan:
	$(MAKE) --no-print-directory -C $(CHECKS_ROOT) flow-check-floorplan

# the check, then the same check on a scratch copy with one spare removed and one input
# left floating, which must fail
check-spares:
	openroad -python -no_init -exit $(CHECKS_ROOT)/tests/check_spares.py $(CHECKS_DB) $(CHECKS_ROOT)/flow/spare_map.txt
	openroad -python -no_init -exit $(CHECKS_ROOT)/tests/check_spares.py --self-test $(CHECKS_DB) \
	  $(CHECKS_ROOT)/flow/spare_map.txt $(CHECKS_WORK)/spares_self_test.odb

# Slews with the views' extracted parasitics, one corner a session: every input pin of the
# clock network at most 100 ps at TT, listed beside the worst at SS, and every data pin at
# most 304 ps at SS, 5% inside the Liberty limit of 320 ps.
CHECKS_SLEW = PLATFORM_DIR=$(CHECKS_PLATFORM) CHECK_SLEW_DB=$(CHECKS_DB) CHECK_SLEW_SDC=$(CHECKS_RESULTS)/6_final.sdc \
  CHECK_SLEW_LIST=10
check-clock-slew:
	mkdir -p $(CHECKS_WORK)
	$(CHECKS_SLEW) CHECK_SLEW_CORNER=TT CHECK_SLEW_SPEF=$(CHECKS_VIEWS)/spef/coquina_bse_TT.spef CHECK_SLEW_CLOCK_LIMIT=100 \
	  openroad -threads 4 -no_init -no_splash -exit $(CHECKS_ROOT)/tests/check_slews.tcl > $(CHECKS_WORK)/clock_slew_TT.log 2>&1; \
	  status=$$?; grep '^check_slews: TT clock\|^  clock\|FAIL\|pass' $(CHECKS_WORK)/clock_slew_TT.log; exit $$status
	$(CHECKS_SLEW) CHECK_SLEW_CORNER=SS CHECK_SLEW_SPEF=$(CHECKS_VIEWS)/spef/coquina_bse_SS.spef \
	  openroad -threads 4 -no_init -no_splash -exit $(CHECKS_ROOT)/tests/check_slews.tcl > $(CHECKS_WORK)/clock_slew_SS.log 2>&1; \
	  status=$$?; grep '^check_slews: SS clock\|^  clock' $(CHECKS_WORK)/clock_slew_SS.log; exit $$status

check-data-slew:
	mkdir -p $(CHECKS_WORK)
	$(CHECKS_SLEW) CHECK_SLEW_CORNER=SS CHECK_SLEW_SPEF=$(CHECKS_VIEWS)/spef/coquina_bse_SS.spef CHECK_SLEW_DATA_LIMIT=304 \
	  openroad -threads 4 -no_init -no_splash -exit $(CHECKS_ROOT)/tests/check_slews.tcl > $(CHECKS_WORK)/data_slew_SS.log 2>&1; \
	  status=$$?; grep '^check_slews: SS data\|^  data\|FAIL\|pass' $(CHECKS_WORK)/data_slew_SS.log; exit $$status

# The window around a rising edge of either clock at its pin in which scan_en must not
# change (integration notes, Scan), at SS and FF with the views' extracted parasitics: a
# change must come at least CHECKS_SCAN_EN_BEFORE ns before an edge and at least
# CHECKS_SCAN_EN_AFTER ns after one. Then the same check at FF with a window of zero,
# which must fail.
CHECKS_SCAN_EN_BEFORE ?= 3.2
CHECKS_SCAN_EN_AFTER ?= 0.7
CHECKS_SCAN_EN = PLATFORM_DIR=$(CHECKS_PLATFORM) CHECK_SCAN_EN_DB=$(CHECKS_DB) \
  CHECK_SCAN_EN_SDC=$(CHECKS_ROOT)/tests/check_scan_en.sdc CONSTRAINTS_DIR=$(CHECKS_ROOT)/constraints
check-scan-en:
	mkdir -p $(CHECKS_WORK)
	@for corner in SS FF; do \
	  $(CHECKS_SCAN_EN) CHECK_SCAN_EN_CORNER=$$corner CHECK_SCAN_EN_SPEF=$(CHECKS_VIEWS)/spef/coquina_bse_$$corner.spef \
	    CHECK_SCAN_EN_BEFORE=$(CHECKS_SCAN_EN_BEFORE) CHECK_SCAN_EN_AFTER=$(CHECKS_SCAN_EN_AFTER) \
	    openroad -threads 4 -no_init -no_splash -exit $(CHECKS_ROOT)/tests/check_scan_en.tcl \
	    > $(CHECKS_WORK)/scan_en_$$corner.log 2>&1; \
	  status=$$?; grep '^check_scan_en:' $(CHECKS_WORK)/scan_en_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	@$(CHECKS_SCAN_EN) CHECK_SCAN_EN_CORNER=FF CHECK_SCAN_EN_SPEF=$(CHECKS_VIEWS)/spef/coquina_bse_FF.spef \
	  CHECK_SCAN_EN_BEFORE=0 CHECK_SCAN_EN_AFTER=0 \
	  openroad -threads 4 -no_init -no_splash -exit $(CHECKS_ROOT)/tests/check_scan_en.tcl \
	  > $(CHECKS_WORK)/scan_en_self_test.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "check_scan_en self-test: FAIL the check passed a window of zero"; exit 1; fi; \
	if ! grep -q '^check_scan_en: FAIL FF' $(CHECKS_WORK)/scan_en_self_test.log; then \
	  echo "check_scan_en self-test: FAIL the check stopped without its verdict"; tail -5 $(CHECKS_WORK)/scan_en_self_test.log; exit 1; fi; \
	echo "check_scan_en self-test: PASS the check fails a window of zero"
