# hand-off views of the routed layout, one set for each revision
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast
views_env = NUM_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLOW_DIR=flow \
  RESULTS_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

# run a views script in its own session, with its log under logs/
define run_view
@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
$(views_env) $(2) $(PNR) -exit flow/$(1) > $(LAYOUT_DIR)/logs/$(3).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/$(3).log; exit 1; }
endef

# layout, netlist and abstract
$(VIEWS_DIR)/$(TOP).gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(LAYOUT_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef: $(LAYOUT_DIR)/6_final.odb flow/views_abstract.tcl
	$(call run_view,views_abstract.tcl,,views_lef)

# parasitics from the kit's pattern rules, with the capacitance of each corner as sign-off scales it,
# all three from one extraction
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CAPACITANCE_SCALES = slow 1.12 typ 1 fast 0.88

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef) &: $(LAYOUT_DIR)/6_final.def flow/views_spef.tcl flow/wire_rc.tcl
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/logs
	$(views_env) EXTRACTION_RULES=$(EXTRACTION_RULES) CAPACITANCE_SCALES="$(CAPACITANCE_SCALES)" \
	  $(OPENROAD) -exit -no_init flow/views_spef.tcl > $(LAYOUT_DIR)/logs/views_spef.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/views_spef.log; exit 1; }

# constraints of each mode as the layout writes them, on its own parasitics
mode_sdc = constraints/$(TOP).$(1).sdc

$(VIEWS_DIR)/$(TOP).%.sdc: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef constraints/$(TOP).%.sdc \
  flow/views_sdc.tcl flow/setup.tcl flow/tree_timing.tcl flow/timing.tcl flow/wire_rc.tcl
	$(call run_view,views_sdc.tcl,VIEW_MODE=$* FUNC_SDC=$(call mode_sdc,$*),views_sdc_$*)

# The timing views read each mode without its input drivers, because write_timing_model counts the
# driving cell into every arc of the model.
VIEW_MODEL_DIR = $(LAYOUT_DIR)/views_model

$(VIEW_MODEL_DIR)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# one Liberty view for each mode and corner, each in a session of its own
define liberty_view
$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib: $(LAYOUT_DIR)/6_final.odb $(VIEWS_DIR)/$(TOP)_$(2).spef \
  $(VIEW_MODEL_DIR)/$(TOP).$(1).sdc flow/views_liberty.tcl
	$$(call run_view,views_liberty.tcl,VIEW_MODE=$(1) VIEW_CORNER=$(2) MODEL_SDC=$(VIEW_MODEL_DIR)/$(TOP).$(1).sdc,views_lib_$(1)_$(2))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# clock insertion delay at each corner, on the same parasitics and functional constraints
$(LAYOUT_DIR)/reports/views_clocks_%.rpt: $(LAYOUT_DIR)/6_final.odb $(VIEWS_DIR)/$(TOP)_%.spef \
  $(VIEW_MODEL_DIR)/$(TOP).func.sdc flow/views_clocks.tcl
	$(call run_view,views_clocks.tcl,VIEW_CORNER=$* MODEL_SDC=$(VIEW_MODEL_DIR)/$(TOP).func.sdc CLOCKS_REPORT=$@,views_clocks_$*)

.PHONY: views
views: $(foreach view,gds v lef,$(VIEWS_DIR)/$(TOP).$(view)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef $(LAYOUT_DIR)/reports/views_clocks_$(corner).rpt) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))

# pins of this revision's abstract against the base's, which the neighbours build against
PINS_REFERENCE ?= build/$(TOP)/views/$(TOP).lef
.PHONY: check-pins pin-table
check-pins: $(VIEWS_DIR)/$(TOP).lef
	python3 scripts/compare_pins.py $(PINS_REFERENCE) $<

# pin placement table of the integration notes, from the routed DEF
pin-table: $(LAYOUT_DIR)/6_final.def
	python3 scripts/pin_table.py $< doc/pins.rst

# every view read back in OpenROAD, and the netlist timed with each mode's constraints and parasitics
.PHONY: check-views
check-views: views
	for mode in $(VIEW_MODES); do \
	  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$$mode \
	    VIEW_MODES="$(VIEW_MODES)" VIEW_CORNERS="$(VIEW_CORNERS)" \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_views.tcl > $(LAYOUT_DIR)/logs/check_views_$$mode.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/check_views_$$mode.log; exit 1; }; \
	  ! grep -E 'STA-[0-9]+\].*not found' $(LAYOUT_DIR)/logs/check_views_$$mode.log || exit 1; \
	  grep -E '^(abstract|timing|check_views)' $(LAYOUT_DIR)/logs/check_views_$$mode.log; \
	done
