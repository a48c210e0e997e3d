FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_PLATFORM ?= $(FLOW_ROOT)/build/platform/asap7_m7
FLOW_SDC ?= $(FLOW_ROOT)/constraints/flow.sdc
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/coquina_bse/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/coquina_bse/base

# The platform sets its own list, so this one must come from the command line. ABC maps
# everything to SLVT when it may, so synthesis gets LVT alone and repair may use SLVT.
# The *xp* pattern also bars the delay cells HB1xp67 to HB4xp67, which the hold repairs
# after the tree and in the ECO free for themselves (post_cts.tcl, eco_repair.tcl).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# One flow run at a time, with a 16 GB ceiling on each tool. Every stage, detailed routes
# included, runs on seven threads, so that a release build and a second build beside it
# stay within the machine's fifteen cores. The router and the repairs repeat their result
# only at the same count, so the count is part of the synthesis key and thus of every key.
FLOW_THREADS := 7
FLOW_MEMORY_KB ?= 16777216
ORFS = mkdir -p $(FLOW_WORK) && ulimit -v $(FLOW_MEMORY_KB) && flock $(FLOW_WORK)/.lock \
  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  PLATFORM_DIR=$(FLOW_PLATFORM) SDC_FILE=$(FLOW_SDC)

# The ECO on the routed database (flow/scripts/eco_repair.tcl): data slew and capacitance,
# setup with a margin of ECO_SETUP_MARGIN and hold with a margin of ECO_HOLD_MARGIN (ps),
# all with parasitics extracted in a session of their own (eco_extract.tcl), then routing
# of the nets that changed, with every other wire kept (eco_route.tcl; a full route only
# if markers are left). Sign-off wants hold at +5 ps or more at FF, so the ECO keeps 15
# at BC. Before the repairs, clock trunk nets whose worst load pin passes ECO_TRUNK_SLEW
# (ps, WC, extracted) get a repeater halfway to their far loads: at 85 ps at WC (TT reads
# within 3 ps of WC on runs 20 and 23) the nets left alone stay about 15 ps inside the
# clock network's 100 ps aim at TT.
FLOW_ECO_SETTINGS := ECO_HOLD_MARGIN=15 ECO_SETUP_MARGIN=5 ECO_DRT_END_ITER=20 ECO_TRUNK_SLEW=85
FLOW_ECO_ENABLE := 1

# The second round on the routed ECO database (flow/scripts/eco_fix.tcl): delay cells on
# paths short of setup shrink, clock sinks far from their leaf move to a nearer leaf of the
# same gate, then slew, setup and hold repair with at most ECO_FIX_MAX_CELLS new cells, and
# data nets with a load above ECO_FIX_DATA_SLEW (ps, WC, extracted) split halfway, which
# keeps sign-off's data slews 5% inside the 320 ps Liberty limit. Only the changed nets
# lose their wires (eco_fix_route.tcl). The round reads the port budgets again from the
# tree as the ECO left it, and its hold repair keeps ECO_FIX_HOLD_SETUP_MARGIN (ps, WC) of
# setup slack on the paths it delays, since the new cells' nets have no wires yet. Run 24's
# routed ECO read so had 362 endpoints under the hold margin at BC, hence the larger limit.
# ECO_FIX_SETUP_MARGIN is the +10 ps setup aim at SS with 5 ps for the route: run 25's
# round, at 5, left +7.7 ps at WC (+8.4 ps at sign-off) on a snapshot-buffer write register
# behind an HB4 delay cell of 129 ps at SS, which the round shrinks only on paths under it.
FLOW_FIX_SETTINGS := ECO_FIX_CLOCK_SLEW=55 ECO_FIX_CLOCK_SHIFT=20 ECO_FIX_SETUP_MARGIN=15 \
  ECO_FIX_HOLD_MARGIN=10 ECO_FIX_HOLD_SETUP_MARGIN=50 ECO_FIX_MAX_CELLS=500 ECO_FIX_DRT_END_ITER=20 \
  ECO_FIX_DATA_SLEW=290
FLOW_FIX_ENABLE := 1

# A routing session of the ECO or the second round that the router stops with DRT-1231
# lists the pin and ends; the stage then starts a new session, at most this many in all,
# each of which must list a new pin (eco_route.tcl, eco_fix_route.tcl). A session's result
# depends only on the stage's input database and the list, so a list left by a stopped run
# of the same stage key is kept, and a run started again goes on from it; a list of
# another key is removed. Run 23's routed ECO needed more than six sessions.
FLOW_ROUTE_SESSIONS := 12
# $(1): script stem in flow/scripts, $(2): log and list stem, $(3): settings, $(4): key file
flow_route_sessions = key=$$(cat $(4)); \
	if [ "$$(cat $(FLOW_RESULTS)/$(2)_retry.key 2>/dev/null)" != "$$key" ]; then \
	  rm -f $(FLOW_RESULTS)/$(2)_retry.txt; echo "$$key" > $(FLOW_RESULTS)/$(2)_retry.key; \
	elif [ -s $(FLOW_RESULTS)/$(2)_retry.txt ]; then \
	  echo "$(2): going on from the $$(wc -l < $(FLOW_RESULTS)/$(2)_retry.txt) pins listed by a stopped run"; \
	fi; \
	for session in $$(seq 1 $(FLOW_ROUTE_SESSIONS)); do \
	  before=$$(cat $(FLOW_RESULTS)/$(2)_retry.txt 2>/dev/null | wc -l); \
	  if $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(3) \
	       run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(2); then break; fi; \
	  listed=$$(cat $(FLOW_RESULTS)/$(2)_retry.txt 2>/dev/null | wc -l); \
	  if [ $$listed -le $$before ] || [ $$session -eq $(FLOW_ROUTE_SESSIONS) ]; then exit 1; fi; \
	  cp $(FLOW_LOGS)/$(2).log $(FLOW_LOGS)/$(2)_session$$session.log; \
	done

# stage inputs
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_SYNTH_INPUTS := $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v)) $(wildcard $(FLOW_ROOT)/constraints/*.sdc) \
  $(FLOW_ROOT)/flow/platform/trim_platform.tcl
FLOW_FLOORPLAN_INPUTS := \
  $(addprefix $(FLOW_SCRIPTS)/,pins.tcl floorplan.tcl macros.tcl tapcell.tcl pdn.tcl pdn_share.tcl parasitics.tcl) \
  $(wildcard $(FLOW_SCRIPTS)/scan_swap.tcl)
FLOW_PLACE_INPUTS := $(wildcard $(FLOW_SCRIPTS)/place*.tcl) $(FLOW_SCRIPTS)/post_global_place.tcl \
  $(FLOW_SCRIPTS)/spares.tcl $(FLOW_ROOT)/flow/spare_map.txt $(FLOW_SCRIPTS)/scan_stitch.tcl
FLOW_CTS_INPUTS := $(FLOW_SCRIPTS)/pre_cts.tcl $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/scan_restitch.tcl
FLOW_ROUTE_INPUTS := $(FLOW_SCRIPTS)/pre_grt.tcl $(FLOW_SCRIPTS)/post_grt.tcl

# Each stage has a key: the hash of its own inputs and of the previous stage's key. A key
# file is written only when its content changes, and it takes the date of the stage's
# stamp (the key of its last run) when the two agree, so a stage reruns when what it reads
# changes, not when a file is merely touched or a key comes back to the one of the
# stage's last run. The stage before is an order-only prerequisite: its key is part of
# this stage's key, so a change there reaches this stage through the key. Each stage reads
# its own section of the config, and synthesis the sections above the floorplan label.
flow_hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-64)
flow_config_head = $(shell sed '/^\# floorplan$$/,$$d' $(FLOW_ROOT)/flow/config.mk | sha256sum | cut -c1-64)
flow_config_section = $(shell sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' $(FLOW_ROOT)/flow/config.mk | sha256sum | cut -c1-64)
flow_text_hash = $(shell echo '$(1)' | sha256sum | cut -c1-64)
flow_write_key = $(shell mkdir -p $(FLOW_STAMPS) && f=$(FLOW_STAMPS)/$(1).key && d=$(FLOW_STAMPS)/$(1).done && \
  { [ -f $$f ] && [ "$$(cat $$f)" = "$(2)" ] || echo "$(2)" > $$f; } && \
  { [ -f $$d ] && [ "$$(cat $$d)" = "$(2)" ] && touch -r $$d $$f || true; })

FLOW_KEY_SYNTH := $(call flow_hash,$(FLOW_SYNTH_INPUTS))$(flow_config_head)$(call flow_text_hash,$(FLOW_SYNTH_DONT_USE) $(FLOW_THREADS))
FLOW_KEY_FLOORPLAN := $(FLOW_KEY_SYNTH)$(call flow_hash,$(FLOW_FLOORPLAN_INPUTS))$(call flow_config_section,floorplan,placement)$(call flow_text_hash,$(FLOW_DONT_USE))
FLOW_KEY_PLACE := $(FLOW_KEY_FLOORPLAN)$(call flow_hash,$(FLOW_PLACE_INPUTS))$(call flow_config_section,placement,clock tree)
FLOW_KEY_CTS := $(FLOW_KEY_PLACE)$(call flow_hash,$(FLOW_CTS_INPUTS))$(call flow_config_section,clock tree,routing)
FLOW_KEY_ROUTE := $(FLOW_KEY_CTS)$(call flow_hash,$(FLOW_ROUTE_INPUTS))$(call flow_config_section,routing,end)
FLOW_KEY_ECO := $(FLOW_KEY_ROUTE)$(call flow_hash,$(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/eco_repair.tcl $(FLOW_SCRIPTS)/eco_route.tcl)$(call flow_text_hash,$(FLOW_ECO_SETTINGS) $(FLOW_ECO_ENABLE))
FLOW_KEY_FIX := $(FLOW_KEY_ECO)$(call flow_hash,$(FLOW_SCRIPTS)/eco_fix_extract.tcl $(FLOW_SCRIPTS)/eco_fix.tcl $(FLOW_SCRIPTS)/eco_fix_route.tcl)$(call flow_text_hash,$(FLOW_FIX_SETTINGS) $(FLOW_FIX_ENABLE))

$(call flow_write_key,synth,$(shell echo $(FLOW_KEY_SYNTH) | sha256sum | cut -c1-64))
$(call flow_write_key,floorplan,$(shell echo $(FLOW_KEY_FLOORPLAN) | sha256sum | cut -c1-64))
$(call flow_write_key,place,$(shell echo $(FLOW_KEY_PLACE) | sha256sum | cut -c1-64))
$(call flow_write_key,cts,$(shell echo $(FLOW_KEY_CTS) | sha256sum | cut -c1-64))
$(call flow_write_key,grt,$(shell echo $(FLOW_KEY_ROUTE) | sha256sum | cut -c1-64))
$(call flow_write_key,route,$(shell echo $(FLOW_KEY_ROUTE) | sha256sum | cut -c1-64))
$(call flow_write_key,eco,$(shell echo $(FLOW_KEY_ECO) | sha256sum | cut -c1-64))
$(call flow_write_key,fix,$(shell echo $(FLOW_KEY_FIX) | sha256sum | cut -c1-64))
$(call flow_write_key,final,$(shell echo $(FLOW_KEY_FIX)$(call flow_hash,$(FLOW_SCRIPTS)/pre_final.tcl) | sha256sum | cut -c1-64))

# stages, each leaving its databases in FLOW_RESULTS
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.key | build/stamps/platform.done
	$(ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.key | $(FLOW_STAMPS)/synth.done
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan
	cp $< $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.key | $(FLOW_STAMPS)/floorplan.done
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-place
	cp $< $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.key | $(FLOW_STAMPS)/place.done
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-cts
	cp $< $@

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.key | $(FLOW_STAMPS)/cts.done
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-grt
	cp $< $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.key | $(FLOW_STAMPS)/grt.done
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# the ECO starts from the filled route of the stage before, so that it can run again
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.key | $(FLOW_STAMPS)/route.done
ifeq ($(FLOW_ECO_ENABLE),1)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_SETTINGS) \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_ECO_SETTINGS) \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair
	$(call flow_route_sessions,eco_route,5_4_eco_route,$(FLOW_ECO_SETTINGS),$(FLOW_STAMPS)/eco.key)
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
else
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb
endif
	cp $< $@

# the second round reads the ECO's routed database (or the route's, with the ECO off) and
# leaves its own in 5_route.odb, which the final stage reads
FLOW_FIX_INPUT := $(if $(filter 1,$(FLOW_ECO_ENABLE)),5_4_eco.odb,5_3_fillcell.odb)
$(FLOW_STAMPS)/fix.done: $(FLOW_STAMPS)/fix.key | $(FLOW_STAMPS)/eco.done
ifeq ($(FLOW_FIX_ENABLE),1)
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_FIX_SETTINGS) ECO_FIX_INPUT=$(FLOW_FIX_INPUT) \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_fix_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_fix_extract
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_FIX_SETTINGS) ECO_FIX_INPUT=$(FLOW_FIX_INPUT) \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_eco_fix
	$(call flow_route_sessions,eco_fix_route,5_5_eco_fix_route,$(FLOW_FIX_SETTINGS),$(FLOW_STAMPS)/fix.key)
	cp $(FLOW_RESULTS)/5_5_eco_fix.odb $(FLOW_RESULTS)/5_route.odb
else
	cp $(FLOW_RESULTS)/$(FLOW_FIX_INPUT) $(FLOW_RESULTS)/5_route.odb
endif
	cp $< $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.key | $(FLOW_STAMPS)/fix.done
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' PRE_FINAL_REPORT_TCL=$(FLOW_SCRIPTS)/pre_final.tcl do-finish do-gds
	cp $< $@

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-fix flow-final
flow-synth: $(FLOW_STAMPS)/synth.done
flow-floorplan: $(FLOW_STAMPS)/floorplan.done
flow-place: $(FLOW_STAMPS)/place.done
flow-cts: $(FLOW_STAMPS)/cts.done
flow-grt: $(FLOW_STAMPS)/grt.done
flow-route: $(FLOW_STAMPS)/route.done
flow-eco: $(FLOW_STAMPS)/eco.done
flow-fix: $(FLOW_STAMPS)/fix.done
flow-final: $(FLOW_STAMPS)/final.done

# floorplan targets held against the placed database
.PHONY: flow-check-floorplan
flow-check-floorplan: $(FLOW_STAMPS)/place.done
	openroad -python -no_init -exit $(FLOW_ROOT)/tests/check_floorplan.py \
	  $(FLOW_RESULTS) $(FLOW_ROOT)/flow/config.mk
