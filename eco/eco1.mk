# ECO 1 (release 1.3): MAX_LATENCY cleared by a register write, as an ECO on release 1.2's
# final database. rtl/, tb/ and model/ hold the frozen design of release 1.2; the change is
# the patches in eco/, applied to a copy under build/eco1/src. Nothing here is an input of
# a base stage (flow/flow.mk), so the base's keys, databases and sign-off run stay as they
# are. Every stage has a key made from the content of what it reads, like the base stages.

ECO1_ROOT := $(CURDIR)
ECO1_WORK := $(ECO1_ROOT)/build/eco1
ECO1_SRC := $(ECO1_WORK)/src
ECO1_STAMPS := $(ECO1_WORK)/stamps
ECO1_FLOW_WORK := $(ECO1_WORK)/flow
ECO1_RESULTS := $(ECO1_FLOW_WORK)/results/asap7/coquina_bse/eco1
ECO1_LOGS := $(ECO1_FLOW_WORK)/logs/asap7/coquina_bse/eco1
ECO1_REPORTS := $(ECO1_WORK)/reports
ECO1_SCRIPTS := $(ECO1_ROOT)/eco/scripts
ECO1_PATCHES := $(addprefix $(ECO1_ROOT)/eco/,rtl.patch model.patch tb.patch)
ECO1_RTL := $(addprefix $(ECO1_SRC)/rtl/,$(notdir $(sort $(wildcard $(ECO1_ROOT)/rtl/*.v))))

# the frozen design and the patches
ECO1_SRC_INPUTS := $(sort $(wildcard $(ECO1_ROOT)/rtl/*.v $(ECO1_ROOT)/tb/* $(ECO1_ROOT)/model/*.sv)) \
  $(wildcard $(ECO1_PATCHES))

eco1_hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-64)
eco1_write_key = $(shell mkdir -p $(ECO1_STAMPS) && f=$(ECO1_STAMPS)/$(1).key && \
  { [ -f $$f ] && [ "$$(cat $$f)" = "$(2)" ] || echo "$(2)" > $$f; })

ECO1_KEY_SRC := $(call eco1_hash,$(ECO1_SRC_INPUTS))
# synthesis: the patched RTL with the base's synthesis settings (flow/config.mk above
# its floorplan section, the synthesis don't-use list, the platform and the SDC)
ECO1_KEY_SYNTH := $(call eco1_hash,$(sort $(wildcard $(ECO1_ROOT)/rtl/*.v)) $(ECO1_ROOT)/eco/rtl.patch $(wildcard $(ECO1_ROOT)/constraints/*.sdc) \
  $(ECO1_ROOT)/flow/platform/trim_platform.tcl)$(flow_config_head)$(call flow_text_hash,$(FLOW_SYNTH_DONT_USE))

$(call eco1_write_key,src,$(shell echo $(ECO1_KEY_SRC) | sha256sum | cut -c1-64))
$(call eco1_write_key,synth,$(shell echo $(ECO1_KEY_SYNTH) | sha256sum | cut -c1-64))

# The base's ORFS call, with the ECO's own work folder and variant, so that no ECO stage
# touches a file of the base.
ECO1_ORFS = mkdir -p $(ECO1_FLOW_WORK) && ulimit -v $(FLOW_MEMORY_KB) && flock $(ECO1_FLOW_WORK)/.lock \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ECO1_FLOW_WORK) FLOW_VARIANT=eco1 NUM_CORES=8 \
  PLATFORM_DIR=$(FLOW_PLATFORM) SDC_FILE=$(FLOW_SDC) VERILOG_FILES='$(ECO1_RTL)'

.PHONY: eco1-src eco1-synth

# the patched copy of the design, the bench and the reference model
eco1-src: $(ECO1_STAMPS)/src.done
$(ECO1_STAMPS)/src.done: $(ECO1_STAMPS)/src.key
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model
	cp $(ECO1_ROOT)/rtl/*.v $(ECO1_SRC)/rtl/
	cp $(ECO1_ROOT)/tb/* $(ECO1_SRC)/tb/
	cp $(ECO1_ROOT)/model/*.sv $(ECO1_SRC)/model/
	for p in $(wildcard $(ECO1_PATCHES)); do \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --batch < $$p || exit 1; done
	cp $< $@

# synthesis of the patched RTL (files.synth of the ECO configuration)
eco1-synth: $(ECO1_STAMPS)/synth.done
$(ECO1_STAMPS)/synth.done: $(ECO1_STAMPS)/synth.key | $(ECO1_STAMPS)/src.done build/stamps/platform.done
	$(ECO1_ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

# the patch: register inputs whose next state differs (the base and the patched netlist with
# their registers cut out, compared by ABC's equivalence check), and the fan-in cones of
# those in the patched netlist
ECO1_LEFS := $(addprefix $(FLOW_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_128x64.lef fakeram_256x128.lef)
ECO1_KEY_DIFF := $(ECO1_KEY_SYNTH)$(call flow_text_hash,$(FLOW_KEY_SYNTH))$(call eco1_hash,$(ECO1_SCRIPTS)/eco1_cones.py $(ECO1_SCRIPTS)/eco1_blif.tcl)
# the ECO on the base's final database: four threads a session, eight for detailed routing
ECO1_THREADS := 4
ECO1_ROUTE_THREADS := 8
# margins that the routed ECO keeps for sign-off (eco1_timing.tcl): its changed paths keep
# what the base's ECO kept, the block at least sign-off's hold bar
ECO1_MARGINS := ECO1_SETUP_MARGIN=10 ECO1_HOLD_MARGIN=15 ECO1_BLOCK_HOLD_MARGIN=5
ECO1_SETTINGS := ECO1_REPORTS=$(ECO1_REPORTS) ECO1_PATCH=$(ECO1_WORK)/eco1_patch.tcl ECO1_DRT_END_ITER=20
ECO1_KEY_APPLY := $(ECO1_KEY_DIFF)$(shell cat $(FLOW_STAMPS)/final.key)$(call eco1_hash,$(ECO1_SCRIPTS)/eco1_apply.tcl)$(call flow_text_hash,$(ECO1_SETTINGS) $(ECO1_THREADS) $(ECO1_ROUTE_THREADS))
ECO1_KEY_ROUTE := $(ECO1_KEY_APPLY)$(call eco1_hash,$(ECO1_SCRIPTS)/eco1_route.tcl)
ECO1_KEY_FINAL := $(ECO1_KEY_ROUTE)$(call flow_text_hash,$(ECO1_MARGINS))$(call eco1_hash,$(ECO1_SCRIPTS)/eco1_extract.tcl $(ECO1_SCRIPTS)/eco1_timing.tcl \
  $(ECO1_SCRIPTS)/eco1_fill.tcl $(FLOW_SCRIPTS)/pre_final.tcl)

$(call eco1_write_key,diff,$(shell echo $(ECO1_KEY_DIFF) | sha256sum | cut -c1-64))
$(call eco1_write_key,apply,$(shell echo $(ECO1_KEY_APPLY) | sha256sum | cut -c1-64))
$(call eco1_write_key,route,$(shell echo $(ECO1_KEY_ROUTE) | sha256sum | cut -c1-64))
$(call eco1_write_key,final,$(shell echo $(ECO1_KEY_FINAL) | sha256sum | cut -c1-64))

ECO1_RUN = $(ECO1_ORFS) NUM_CORES=$(ECO1_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(ECO1_SETTINGS) run

.PHONY: eco1-diff eco1-apply eco1-route eco1-final
eco1-diff: $(ECO1_STAMPS)/diff.done
$(ECO1_STAMPS)/diff.done: $(ECO1_STAMPS)/diff.key $(ECO1_STAMPS)/synth.done $(FLOW_STAMPS)/synth.done
	mkdir -p $(ECO1_REPORTS)
	python3 $(ECO1_SCRIPTS)/eco1_cones.py cut $(FLOW_RESULTS)/1_2_yosys.v $(ECO1_REPORTS)/base_cut.v $(ECO1_LEFS)
	python3 $(ECO1_SCRIPTS)/eco1_cones.py cut $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_REPORTS)/patched_cut.v $(ECO1_LEFS)
	for netlist in base patched; do \
	  ECO1_LIB_DIR=$(FLOW_PLATFORM)/lib/NLDM ECO1_CUT=$(ECO1_REPORTS)/$${netlist}_cut.v ECO1_BLIF=$(ECO1_REPORTS)/$${netlist}.blif \
	    yosys -q -c $(ECO1_SCRIPTS)/eco1_blif.tcl > $(ECO1_REPORTS)/$${netlist}_blif.log 2>&1 || exit 1; done
	python3 $(ECO1_SCRIPTS)/eco1_cones.py differ $(ECO1_REPORTS)/base.blif $(ECO1_REPORTS)/patched.blif \
	  $(ECO1_REPORTS)/differ.txt $(ECO1_REPORTS)/differ.log
	python3 $(ECO1_SCRIPTS)/eco1_cones.py patch $(FLOW_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v \
	  $(ECO1_REPORTS)/differ.txt $(ECO1_REPORTS)/cones.rpt $(ECO1_WORK)/eco1_patch.tcl $(ECO1_LEFS)
	cp $< $@

eco1-apply: $(ECO1_STAMPS)/apply.done
$(ECO1_STAMPS)/apply.done: $(ECO1_STAMPS)/apply.key $(ECO1_STAMPS)/diff.done $(FLOW_STAMPS)/final.done
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_0_start.sdc
	$(ECO1_RUN) RUN_SCRIPT=$(ECO1_SCRIPTS)/eco1_apply.tcl RUN_LOG_NAME_STEM=eco1_1_apply
	cp $< $@

# A session that DRT-1231 stops lists the pin; the next session destroys that net's wires
# too, and each must list a new pin.
ECO1_ROUTE_SESSIONS := 4
eco1-route: $(ECO1_STAMPS)/route.done
$(ECO1_STAMPS)/route.done: $(ECO1_STAMPS)/route.key $(ECO1_STAMPS)/apply.done
	rm -f $(ECO1_RESULTS)/eco1_2_route_retry.txt $(ECO1_LOGS)/eco1_2_route_session*
	for session in $$(seq 1 $(ECO1_ROUTE_SESSIONS)); do \
	  if $(ECO1_RUN) NUM_CORES=$(ECO1_ROUTE_THREADS) RUN_SCRIPT=$(ECO1_SCRIPTS)/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_2_route; then \
	    echo "eco1 route: session $$session routed" >> $(ECO1_LOGS)/eco1_2_route_sessions.txt; break; fi; \
	  cp $(ECO1_LOGS)/eco1_2_route.log $(ECO1_LOGS)/eco1_2_route_session$$session.log; \
	  listed=$$(cat $(ECO1_RESULTS)/eco1_2_route_retry.txt 2>/dev/null | wc -l); \
	  echo "eco1 route: session $$session stopped, $$listed pins listed" >> $(ECO1_LOGS)/eco1_2_route_sessions.txt; \
	  if [ $$listed -lt $$session ] || [ $$session -eq $(ECO1_ROUTE_SESSIONS) ]; then exit 1; fi; \
	done
	cp $< $@

# Timing with parasitics extracted in a session of their own, then fill, and the stock final
# stage and GDS, as for the base.
eco1-final: $(ECO1_STAMPS)/final.done
$(ECO1_STAMPS)/final.done: $(ECO1_STAMPS)/final.key $(ECO1_STAMPS)/route.done
	$(ECO1_RUN) RUN_SCRIPT=$(ECO1_SCRIPTS)/eco1_extract.tcl RUN_LOG_NAME_STEM=eco1_3_extract
	$(ECO1_RUN) $(ECO1_MARGINS) RUN_SCRIPT=$(ECO1_SCRIPTS)/eco1_timing.tcl RUN_LOG_NAME_STEM=eco1_3_timing
	$(ECO1_RUN) RUN_SCRIPT=$(ECO1_SCRIPTS)/eco1_fill.tcl RUN_LOG_NAME_STEM=eco1_4_fill
	cp $(ECO1_RESULTS)/eco1_0_start.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO1_RESULTS)/scan_chains.txt
	$(ECO1_ORFS) NUM_CORES=$(ECO1_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  PRE_FINAL_REPORT_TCL=$(FLOW_SCRIPTS)/pre_final.tcl do-finish do-gds
	cp $< $@
