# handoff latency by step, from the bench's workload run with a probe bound into the top
LATENCY_SIM ?= poppy sim
LATENCY_DIR ?= build/latency/$(BUILD_NAME)
LATENCY_PROBE = tests/latency/acq_latency_probe.sv
LATENCY_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)

.PHONY: latency

# a run without LATENCY lines or without its pass line fails. poppy goes on after a failed assertion unless
# told to stop, and the bench could then still pass, so the first error ends the run as it does in Verilator.
latency: $(LATENCY_PROBE) $(RTL_FILES)
	ls $(XCHECK_MODELS) $(XCHECK_LIBRARIES) > /dev/null
	mkdir -p $(LATENCY_DIR)
	printf '%s\n' $(RTL_FILES) $(XCHECK_MODELS) $(LATENCY_BENCH) $(LATENCY_PROBE) > $(LATENCY_DIR)/files.f
	$(LATENCY_SIM) -f $(LATENCY_DIR)/files.f $(addprefix -v ,$(XCHECK_LIBRARIES)) +define+FUNCTIONAL \
	  --timescale 1ns/1ps --top galium_acq_tb --threads 2 --build-threads 2 --stop-after-errors 1 \
	  +test=workload +seed=1 \
	  > $(LATENCY_DIR)/latency.log 2>&1 || { tail -20 $(LATENCY_DIR)/latency.log; exit 1; }
	grep -E '^(LATENCY|FIGURE)' $(LATENCY_DIR)/latency.log
	grep -q '^LATENCY' $(LATENCY_DIR)/latency.log
	grep -qx 'BENCH PASS' $(LATENCY_DIR)/latency.log
