# build entry points; generated files go to build/, which may be a link

CONFIG := signoff/coquina_bse.toml
SIGNOFF := signoff
PLATFORM_DIR := $(CURDIR)/build/platform/asap7_m7

.PHONY: all ci bench mutants coverage early model platform signoff views clean

all: signoff

# the platform is rebuilt when the trim script's content changes, not its date
PLATFORM_KEY := $(shell mkdir -p build/stamps && k=$$(cat flow/platform/trim_platform.tcl | sha256sum | cut -c1-16) && \
  f=build/stamps/platform.key && { [ -f $$f ] && [ "$$(cat $$f)" = "$$k" ] || echo $$k > $$f; } && echo $$f)

platform: build/stamps/platform.done

build/stamps/platform.done: $(PLATFORM_KEY)
	tclsh flow/platform/trim_platform.tcl $(PLATFORM_DIR)
	sh tests/check_platform_layers.sh
	cp $< $@

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff-coverage

# outside CI: needs the rumur package and about ten minutes
model:
	model/murphi/run.sh

-include flow/flow.mk
-include tests/checks.mk

# hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC
VIEW_OUT := $(CURDIR)/build/views
views: flow-final
	mkdir -p $(VIEW_OUT)
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) VIEW_RESULTS=$(FLOW_RESULTS) VIEW_OUT=$(VIEW_OUT) \
	  VIEW_CONSTRAINTS=$(CURDIR)/constraints openroad -threads 8 -no_init -exit flow/scripts/views.tcl || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEW_OUT)/coquina_bse.gds

# the whole sign-off: flow to GDS, the command, and the project's own checks
signoff: flow-final
	$(SIGNOFF) run $(CONFIG) --out build/signoff/coquina_bse
	$(MAKE) checks

clean:
	rm -rf build/*

# what CI runs: function, reset check, flow through placement, floorplan targets, early sign-off
ci:
	bash tests/ci.sh
