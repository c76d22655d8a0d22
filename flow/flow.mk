LAYOUT_DIR = build/$(TOP)
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
OPENROAD ?= openroad

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5
PLACE_DENSITY = 0.65

layout_env = NUM_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLOW_DIR=flow \
  NETLIST=$(LAYOUT_NETLIST) FUNC_SDC=$(LAYOUT_SDC) RESULTS_DIR=$(LAYOUT_DIR) REPORTS_DIR=$(LAYOUT_DIR)/reports \
  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) PLACE_DENSITY=$(PLACE_DENSITY)

# content stamps
# a stage depends on the stamps of its inputs, which change only with their content, so a touched
# but unchanged file reruns nothing
stamp = $(LAYOUT_DIR)/stamps/$(subst /,__,$(1)).sha1
stamps = $(foreach file,$(1),$(call stamp,$(file)))

define stamp_rule
$(call stamp,$(1)): $(1) FORCE
	@mkdir -p $$(@D)
	@sha1sum $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define stage
$(LAYOUT_DIR)/$(1).odb: $(call stamps,flow/$(1).tcl flow/setup.tcl $(2))
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(layout_env) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

timed = flow/timing.tcl $(LAYOUT_SDC)

$(eval $(call stage,2_1_floorplan,$(LAYOUT_NETLIST)))
$(eval $(call stage,2_2_scan_swap,$(LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_macro_place,$(LAYOUT_DIR)/2_2_scan_swap.odb))
$(eval $(call stage,2_4_pin_place,$(LAYOUT_DIR)/2_3_macro_place.odb))
$(eval $(call stage,2_5_pdn,$(LAYOUT_DIR)/2_4_pin_place.odb))
$(eval $(call stage,3_1_global_place,$(LAYOUT_DIR)/2_5_pdn.odb $(timed)))
$(eval $(call stage,3_2_scan_stitch,$(LAYOUT_DIR)/3_1_global_place.odb))
$(eval $(call stage,3_3_detail_place,$(LAYOUT_DIR)/3_2_scan_stitch.odb $(timed)))

layout_inputs = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(wildcard flow/*.tcl) \
  $(foreach stage,2_1_floorplan 2_2_scan_swap 2_3_macro_place 2_4_pin_place 2_5_pdn 3_1_global_place 3_2_scan_stitch 3_3_detail_place,$(LAYOUT_DIR)/$(stage).odb) \
  $(LAYOUT_DIR)/3_3_detail_place.def
$(foreach file,$(sort $(layout_inputs)),$(eval $(call stamp_rule,$(file))))

# the detailed placement's own DEF
$(LAYOUT_DIR)/3_3_detail_place.def: $(LAYOUT_DIR)/3_3_detail_place.odb

# placed timing at the slow corner in the functional mode
$(LAYOUT_DIR)/reports/3_4_timing.rpt: $(call stamps,flow/3_4_report.tcl flow/setup.tcl $(timed) $(LAYOUT_DIR)/3_3_detail_place.odb)
	$(layout_env) $(PNR) -exit flow/3_4_report.tcl > $(LAYOUT_DIR)/logs/3_4_report.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/3_4_report.log; exit 1; }

# picture of the placement, drawn from the DEF
$(LAYOUT_DIR)/reports/3_3_detail_place.png: $(call stamps,flow/picture.tcl $(LAYOUT_DIR)/3_3_detail_place.def)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  PICTURE_DEF=$(LAYOUT_DIR)/3_3_detail_place.def PICTURE=$@ \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# floorplan and scan targets, on the last placed DEF unless CHECK_DEF names another
CHECK_DEF ?= $(LAYOUT_DIR)/3_3_detail_place.def

.PHONY: floorplan global-place place place-report place-picture check-floorplan FORCE
floorplan: $(LAYOUT_DIR)/2_5_pdn.odb
global-place: $(LAYOUT_DIR)/3_1_global_place.odb
place: $(LAYOUT_DIR)/3_3_detail_place.odb
place-report: $(LAYOUT_DIR)/reports/3_4_timing.rpt
place-picture: $(LAYOUT_DIR)/reports/3_3_detail_place.png
check-floorplan: $(CHECK_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CHECK_DEF=$(CHECK_DEF) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
FORCE:
