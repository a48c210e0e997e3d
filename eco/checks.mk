# The ECO's views and checks read its results folder and the patched RTL copy. None of them
# depends on a base stage, which make would otherwise rebuild, so each one tests for the
# files it reads and fails when one is missing.
ECO1_CHECK_RESULTS ?= $(ECO1_RESULTS)
ECO1_CHECK_RTL ?= $(ECO1_SRC)/rtl
ECO1_CHECK_WORK ?= $(ECO1_WORK)/checks
ECO1_VIEW_OUT ?= $(ECO1_WORK)/views
ECO1_VIEW_SIGNOFF ?= $(ECO1_ROOT)/build/signoff/coquina_bse_eco1
ECO1_VIEW_COMMITTED ?= $(ECO1_ROOT)/views/eco1

# the LEFs that the flow links its synthesis database with
ECO1_LINK_LEFS ?= $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeram_256x128.lef)

eco1_require = @for file in $(1); do test -f $$file || { echo "eco1: FAIL no $$file"; exit 1; }; done

ECO1_CHECK_STEPS := eco1-check-vt-share eco1-check-gds-layers eco1-check-strap-share eco1-check-scan-shift \
  eco1-check-reset-x eco1-check-floorplan

.PHONY: eco1-views eco1-views-commit eco1-check-views eco1-checks $(ECO1_CHECK_STEPS)

# views
# The ECO has no tree-stage database, and its clock tree and chains are those of the base,
# so the scan netlist is written from its final database under the base's name.
eco1-views: VIEW_OUT = $(ECO1_VIEW_OUT)
eco1-views: VIEW_RESULTS = $(ECO1_CHECK_RESULTS)
eco1-views: VIEW_SIGNOFF = $(ECO1_VIEW_SIGNOFF)
eco1-views: VIEW_SCAN_DB = $(ECO1_CHECK_RESULTS)/6_final.odb
eco1-views: export VIEW_SYNTH_REFERENCE = $(ECO1_CHECK_RESULTS)/1_2_yosys.v
eco1-views: export VIEW_TARGET = make eco1-views
eco1-views:
	$(call eco1_require,$(addprefix $(ECO1_CHECK_RESULTS)/,6_final.odb 6_final.gds 6_final.v 1_2_yosys.v))
	$(view_files)

eco1-views-commit:
	$(call eco1_require,$(addprefix $(ECO1_VIEW_OUT)/,$(VIEW_COMMITTED)))
	mkdir -p $(ECO1_VIEW_COMMITTED)
	cp $(addprefix $(ECO1_VIEW_OUT)/,$(VIEW_COMMITTED)) $(ECO1_VIEW_COMMITTED)/

# The synth view is compared with the ECO's synthesized netlist, linked in the check.
eco1-check-views:
	$(VIEW_PYTHON) $(ECO1_ROOT)/tests/check_views.py --views $(ECO1_VIEW_OUT) --config $(ECO1_ROOT)/flow/config.mk \
	  --lefs '$(ECO1_LINK_LEFS)' $(VIEW_CHECK_ARGS)

# project checks
eco1-checks:
	@passed=0; failed=0; \
	for step in $(ECO1_CHECK_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory -C $(ECO1_ROOT) $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "== $$step: FAIL"; \
	  fi; \
	done; \
	echo "eco1-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ECO1_CHECKS = $(MAKE) --no-print-directory -f $(ECO1_ROOT)/tests/checks.mk \
  CHECKS_RESULTS=$(ECO1_CHECK_RESULTS) CHECKS_WORK=$(ECO1_CHECK_WORK)

eco1-check-vt-share:
	$(call eco1_require,$(ECO1_CHECK_RESULTS)/6_final.odb)
	$(ECO1_CHECKS) check-vt-share

eco1-check-gds-layers:
	$(call eco1_require,$(ECO1_CHECK_RESULTS)/6_final.gds)
	$(ECO1_CHECKS) check-gds-layers

eco1-check-strap-share:
	$(call eco1_require,$(ECO1_CHECK_RESULTS)/6_final.odb)
	$(ECO1_CHECKS) check-strap-share

eco1-check-scan-shift:
	$(call eco1_require,$(addprefix $(ECO1_CHECK_RESULTS)/,6_final.odb scan_chains.txt))
	SCAN_SHIFT_OUT=$(ECO1_CHECK_WORK)/scan_shift $(ECO1_CHECKS) check-scan-shift

# the patched copy is refreshed first when a patch has changed
eco1-check-reset-x: $(ECO1_STAMPS)/src.done
	$(call eco1_require,$(ECO1_CHECK_RTL)/coquina_bse.v)
	RESET_X_RTL=$(ECO1_CHECK_RTL) RESET_X_OUT=$(ECO1_CHECK_WORK)/reset_x $(ECO1_CHECKS) check-reset-x

# The ECO has no placement, floorplan or synthesis database, so the floorplan check reads the
# final database with the ECO's synthesized netlist. Outline, macros, keep-outs, the notch,
# layers and pins cannot move in an ECO and are held as at placement, the notch now also
# against the routing, and the starting utilization is that of the patched netlist.
eco1-check-floorplan:
	$(call eco1_require,$(addprefix $(ECO1_CHECK_RESULTS)/,6_final.odb 1_2_yosys.v))
	openroad -python -no_init -exit $(ECO1_ROOT)/tests/check_floorplan.py --final \
	  $(ECO1_CHECK_RESULTS) $(ECO1_ROOT)/flow/config.mk
