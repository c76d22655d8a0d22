# hand-off views
VIEWS_DIR = $(LAYOUT_DIR)/views
view_corners = slow fast typ
views_env = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) RESULTS_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR)

$(VIEWS_DIR)/galium_acq.model.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(VIEWS_DIR)/galium_acq.lef: $(LAYOUT_DIR)/6_final.odb flow/views_abstract.tcl
	@mkdir -p $(@D)
	$(views_env) $(PNR) -exit flow/views_abstract.tcl > $(LAYOUT_DIR)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/views_lef.log; exit 1; }

$(VIEWS_DIR)/galium_acq_%.lib: $(LAYOUT_DIR)/6_final.odb $(VIEWS_DIR)/galium_acq.model.sdc flow/views_liberty.tcl
	$(views_env) VIEW_CORNER=$* $(PNR) -exit flow/views_liberty.tcl > $(LAYOUT_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/views_$*.log; exit 1; }

$(VIEWS_DIR)/galium_acq.%: $(LAYOUT_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(foreach view,lef gds v spef sdc,$(VIEWS_DIR)/galium_acq.$(view)) \
  $(foreach corner,$(view_corners),$(VIEWS_DIR)/galium_acq_$(corner).lib)
