# galium_acq build and checks
TOP := galium_acq
BUILD := build/$(TOP)
SIGNOFF := signoff
CONFIG := signoff/$(TOP).toml
JOBS ?= 8

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all model bench ci signoff clean

all: model bench

-include tools/tools.mk
-include flow/flow.mk
-include tools/xcheck.mk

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
