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

clean:
	rm -rf build/*

# what CI runs: function, reset check, flow through placement, floorplan targets, early sign-off
ci:
	bash tests/ci.sh
