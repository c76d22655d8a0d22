# four-state run from reset, no control output may be unknown
XCHECK_SIM ?= poppy sim
XCHECK_DIR ?= build/xcheck/$(BUILD_NAME)
XCHECK_RTL_DIR ?= $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))
XCHECK_TOP = galium_acq_xcheck_tb
XCHECK_TB = tests/xcheck/$(XCHECK_TOP).sv
XCHECK_RTL = $(XCHECK_RTL_DIR)/acq_pkg.sv $(filter-out $(XCHECK_RTL_DIR)/acq_pkg.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv)))

# kit models, read in place
XCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_SRAM = $(XCHECK_KIT)/sg13g2_sram/verilog
XCHECK_MODELS = $(XCHECK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(XCHECK_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(XCHECK_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
XCHECK_LIBRARIES = $(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: xcheck

# a missing model or a run without the pass line fails
xcheck: $(XCHECK_TB) $(XCHECK_RTL)
	ls $(XCHECK_MODELS) $(XCHECK_LIBRARIES) > /dev/null
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_TB) > $(XCHECK_DIR)/files.f
	$(XCHECK_SIM) -f $(XCHECK_DIR)/files.f $(addprefix -v ,$(XCHECK_LIBRARIES)) +define+FUNCTIONAL \
	  --timescale 1ns/1ps --top $(XCHECK_TOP) --threads 2 --build-threads 2 \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { grep -E '^XCHECK' $(XCHECK_DIR)/xcheck.log || tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -x 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log
