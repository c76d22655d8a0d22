# galium_acq build and checks
TOP := galium_acq
BUILD := build/$(TOP)
SIGNOFF := signoff
CONFIG := signoff/$(TOP).toml
JOBS ?= 8

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all model bench ci signoff clean check-placed equiv-placed early

all: model bench

-include tools/tools.mk
-include flow/flow.mk
-include tools/xcheck.mk
-include tools/scan.mk

# reference model on its own cases
model: build/model/acq_model_run
	for c in tests/cases/*.txt; do build/model/acq_model_run +verilator+quiet +case=$$c || exit 1; done

build/model/acq_model_run: model/acq_model_pkg.sv model/acq_model_run.sv
	verilator --binary --timing -j 2 --top-module acq_model_run -Mdir build/model -o acq_model_run $^

# testbench on the RTL, as sign-off runs it
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

clean:
	rm -rf build/*

# placed database held to the flow's own rules: no constraint that matches nothing,
# legal macros, every supply pin connected; also writes the placed netlist
PLACED_NETLIST := $(BUILD)/3_3_detail_place.v

check-placed: $(BUILD)/3_3_detail_place.odb
	$(layout_env) CHECK_ODB=$(BUILD)/3_3_detail_place.odb CHECK_NETLIST=$(PLACED_NETLIST) \
	  $(PNR) -exit flow/check_placed.tcl > $(BUILD)/logs/check_placed.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/check_placed.log; exit 1; }
	! grep -E 'STA-[0-9]+\].*(not found|does nothing)' $(BUILD)/logs/check_placed.log
	tail -1 $(BUILD)/logs/check_placed.log

# the netlist comes from check-placed, which runs first in ci
equiv-placed:
	test -s $(PLACED_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)

early: $(BUILD)/3_3_detail_place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_3_detail_place.def --out build/signoff/early

# everything from a clean checkout to GDS, then the whole sign-off and the project's own checks
signoff:
	$(MAKE) model
	$(MAKE) gds final-picture views
	$(MAKE) check-placed
	$(MAKE) check-floorplan
	$(MAKE) check-clocks
	$(MAKE) xcheck
	$(MAKE) scan-check
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

# what every landing runs
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci
	$(MAKE) model
	$(MAKE) place
	$(MAKE) check-placed
	$(MAKE) check-floorplan
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) xcheck
	$(MAKE) scan-check
