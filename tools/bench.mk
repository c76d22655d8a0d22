# every run of the level's bench in the simulator of the make targets
# The late-window runs switch every concurrent assertion off around a late seed, because sign-off's bench may not
# name one inside the design. Here a probe bound into the bench turns them on again at once and keeps seed_on_time
# alone off, since this simulator reads the list of an assertion control.
BENCH_SIM_PROBE = tests/assertions/acq_seed_check_probe.sv
BENCH_SIM ?= poppy sim
BENCH_SIM_DIR ?= build/bench_assertions/$(BUILD_NAME)
bench_json = python3 -c 'import json, sys; design = json.load(open("$(DESIGN_JSON)")); $(1)'
BENCH_SIM_FILES := $(shell $(call bench_json,print(" ".join(design["bench"]["files"]))) 2>/dev/null)
BENCH_SIM_PERIOD := $(shell $(call bench_json,print(design["clocks"][0]["period_ns"])) 2>/dev/null)
BENCH_SIM_MACROS = $(if $(filter base_eco2 base_eco4,$(REVISION)),$(SOURCE_ROOT)/tb/acq_sram_models.sv,$(XCHECK_MODELS))

.PHONY: bench-assertions

# a run fails on an error, a failed assertion or a last line other than the pass line
bench-assertions: $(RTL_FILES)
	ls $(BENCH_SIM_FILES) $(BENCH_SIM_MACROS) $(XCHECK_LIBRARIES) > /dev/null
	mkdir -p $(BENCH_SIM_DIR)
	printf '%s\n' $(RTL_FILES) $(BENCH_SIM_FILES) $(BENCH_SIM_MACROS) > $(BENCH_SIM_DIR)/files.f
	if grep -q 'seed_check_on' $(BENCH_SIM_FILES); then echo $(BENCH_SIM_PROBE) >> $(BENCH_SIM_DIR)/files.f; fi
	$(call bench_json,print("\n".join(design["bench"]["plusargs"]))) > $(BENCH_SIM_DIR)/runs.txt
	test -s $(BENCH_SIM_DIR)/runs.txt
	while read -r run; do \
	  log=$(BENCH_SIM_DIR)/$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  $(BENCH_SIM) -f $(BENCH_SIM_DIR)/files.f $(addprefix -v ,$(XCHECK_LIBRARIES)) +define+FUNCTIONAL \
	    --timescale 1ns/1ps --top galium_acq_tb --threads 2 --build-threads 2 --stop-after-errors 1 \
	    $$run +period_ns=$(BENCH_SIM_PERIOD) > $$log.log 2>&1 < /dev/null || { grep -v warning $$log.log | tail -5; exit 1; }; \
	  tail -1 $$log.log | grep -qx 'BENCH PASS' || { tail -5 $$log.log; exit 1; }; \
	  echo "$$run: BENCH PASS"; \
	done < $(BENCH_SIM_DIR)/runs.txt
