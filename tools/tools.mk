TOP ?= galium_acq
BUILD_NAME ?= $(TOP)
THREADS ?= 8
RTL_FILES ?= $(or $(RTL),rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# tool commands
SYNTH = gatesyn tools/synth.tcl threads $(THREADS)
REFERENCE = gatesyn ref
EQUIV = eqcheck
PNR = laypnr
SIM = poppy sim
SIM_VERILATE = poppy verilate

# slow corner views
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis
SYNTH_DIR = build/$(BUILD_NAME)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
FUNC_SDC = constraints/$(TOP).func.sdc

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	$(SYNTH) top $(TOP) files $(SYNTH_DIR)/files.f sdc $(FUNC_SDC) out $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# the netlist that a level's layout starts from where its last change is made in place on the routed
# database, from the sources that the Makefile names in START_RTL
ifneq ($(START_RTL),)
START_SYNTH_DIR = build/$(BUILD_NAME)/synth_start
START_NETLIST = $(START_SYNTH_DIR)/$(TOP).v

$(START_NETLIST): $(START_RTL) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(START_SYNTH_DIR)
	printf '%s\n' $(START_RTL) > $(START_SYNTH_DIR)/files.f
	$(SYNTH) top $(TOP) files $(START_SYNTH_DIR)/files.f sdc $(FUNC_SDC) out $(START_SYNTH_DIR) > $(START_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(START_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(START_SYNTH_DIR)/synth.log
endif

# the logic that ECO 1 adds to the final revision's routed database, on its own
ECO_PATCH_DIR = build/$(BUILD_NAME)/patch
ECO_PATCH_NETLIST = $(ECO_PATCH_DIR)/eco1_patch.v

$(ECO_PATCH_NETLIST): flow/eco1/patch_logic.sv flow/eco1/patch_logic.sdc tools/synth.tcl
	mkdir -p $(ECO_PATCH_DIR)
	echo flow/eco1/patch_logic.sv > $(ECO_PATCH_DIR)/files.f
	$(SYNTH) top eco1_patch files $(ECO_PATCH_DIR)/files.f sdc flow/eco1/patch_logic.sdc out $(ECO_PATCH_DIR) \
	  > $(ECO_PATCH_DIR)/synth.log 2>&1 || { tail -40 $(ECO_PATCH_DIR)/synth.log; exit 1; }

# the base with ECO 1 once more, with the paths into its new compare and count registers held short,
# for the cones that the in-place stage copies; sign-off still reads the build above
BASE_ECO1_PATCH_DIR = build/galium_acq_eco1_in_place/patch
BASE_ECO1_PATCH_NETLIST = $(BASE_ECO1_PATCH_DIR)/$(TOP).v

$(BASE_ECO1_PATCH_NETLIST): $(RTL_FILES) $(FUNC_SDC) flow/base_eco1/patch.sdc tools/synth.tcl
	mkdir -p $(BASE_ECO1_PATCH_DIR)
	printf '%s\n' $(RTL_FILES) > $(BASE_ECO1_PATCH_DIR)/files.f
	$(SYNTH) top $(TOP) files $(BASE_ECO1_PATCH_DIR)/files.f sdc flow/base_eco1/patch.sdc out $(BASE_ECO1_PATCH_DIR) \
	  > $(BASE_ECO1_PATCH_DIR)/synth.log 2>&1 || { tail -40 $(BASE_ECO1_PATCH_DIR)/synth.log; exit 1; }

.PHONY: synth synth-hierarchy equiv
synth: $(SYNTH_NETLIST)

# the same build with every module kept, for area by module
synth-hierarchy: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	mkdir -p build/$(BUILD_NAME)/synth_hierarchy
	printf '%s\n' $(RTL_FILES) > build/$(BUILD_NAME)/synth_hierarchy/files.f
	$(SYNTH) top $(TOP) files build/$(BUILD_NAME)/synth_hierarchy/files.f sdc $(FUNC_SDC) hierarchy kept \
	  out build/$(BUILD_NAME)/synth_hierarchy > build/$(BUILD_NAME)/synth_hierarchy/synth.log 2>&1 \
	  || { tail -40 build/$(BUILD_NAME)/synth_hierarchy/synth.log; exit 1; }

# equivalence of a netlist with the RTL, by default the synthesized one
EQUIV_DIR = build/$(BUILD_NAME)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

equiv: $(EQUIV_NETLIST)
	mkdir -p $(EQUIV_DIR)
	$(REFERENCE) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --ignore-assertions \
	  --findings $(EQUIV_DIR)/reference.found -o $(EQUIV_DIR)/reference.v $(RTL_FILES)
	tclsh tools/equiv/prepare.tcl top $(TOP) work $(EQUIV_DIR)/run reference $(EQUIV_DIR)/reference.v \
	  netlist $(EQUIV_NETLIST) stages $(SYNTH_DIR)/stages threads $(THREADS)
	cd $$(readlink -f $(EQUIV_DIR)/run) && $(EQUIV) --config job.yaml
