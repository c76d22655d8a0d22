# scan shift through every chain of the last placed or routed layout
SCAN_SIM ?= poppy sim
SCAN_DIR ?= build/scan/$(BUILD_NAME)
SCAN_LAYOUT_DIR ?= build/$(BUILD_NAME)
SCAN_DEF ?= $(lastword $(sort $(wildcard $(SCAN_LAYOUT_DIR)/[0-9]_*.def)))
SCAN_CHAINS ?= $(SCAN_LAYOUT_DIR)/reports/3_2_scan_chains.rpt
SCAN_TOP = galium_acq_scan_tb
SCAN_TB = tests/scan/$(SCAN_TOP).sv

# kit models, read in place
SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SRAM = $(SCAN_KIT)/sg13g2_sram/verilog
SCAN_MODELS = $(SCAN_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SCAN_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SCAN_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SCAN_LIBRARIES = $(SCAN_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SCAN_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: scan-check

# the layout is read as it stands and is not rebuilt here
# a missing layout, report or pass line fails
scan-check: $(SCAN_TB) tests/scan/write_netlist.tcl
	@test -n "$(SCAN_DEF)" || { echo "SCAN FAIL no layout DEF in $(SCAN_LAYOUT_DIR)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "SCAN FAIL no chain report $(SCAN_CHAINS)"; exit 1; }
	ls $(SCAN_MODELS) $(SCAN_LIBRARIES) > /dev/null
	mkdir -p $(SCAN_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SCAN_DEF=$(SCAN_DEF) \
	  SCAN_NETLIST=$(SCAN_DIR)/$(TOP).v SCAN_REGISTERS=$(SCAN_DIR)/registers.txt \
	  $(OPENROAD) -exit -no_init tests/scan/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; echo "SCAN FAIL no netlist from $(SCAN_DEF)"; exit 1; }
	printf '%s\n' $(SCAN_DIR)/$(TOP).v $(SCAN_MODELS) $(SCAN_TB) > $(SCAN_DIR)/files.f
	@echo "shift through $(SCAN_DEF)"
	$(SCAN_SIM) -f $(SCAN_DIR)/files.f $(addprefix -v ,$(SCAN_LIBRARIES)) +define+FUNCTIONAL -nospecify \
	  --timescale 1ns/1ps --top $(SCAN_TOP) --threads 2 --build-threads 2 \
	  +chains=$(SCAN_CHAINS) +registers=$$(cat $(SCAN_DIR)/registers.txt) \
	  > $(SCAN_DIR)/scan.log 2>&1 \
	  || { grep -E '^(chain|registers|outputs|SCAN)' $(SCAN_DIR)/scan.log || tail -20 $(SCAN_DIR)/scan.log; \
	       grep -q '^SCAN FAIL' $(SCAN_DIR)/scan.log || echo "SCAN FAIL the simulation stopped, see $(SCAN_DIR)/scan.log"; exit 1; }
	@grep -E '^(chain|registers|outputs)' $(SCAN_DIR)/scan.log
	@grep -x 'SCAN PASS' $(SCAN_DIR)/scan.log || { echo "SCAN FAIL no verdict in $(SCAN_DIR)/scan.log"; exit 1; }
