LAYOUT_DIR = build/$(BUILD_NAME)
LAYOUT_NETLIST ?= $(or $(START_NETLIST),$(SYNTH_NETLIST))
LAYOUT_SDC ?= $(FUNC_SDC)
OPENROAD ?= openroad

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MIN_ROUTING_LAYER = Metal2
MAX_ROUTING_LAYER = Metal5
# the final's added logic belongs in the band, which the plan allows up to about 70 %; at the base's
# 0.65 it spilled into the lane channels and the strips beside the snapshot pair, which then could
# not route
# With ECO 1's logic added, global routing left two gcell edges over at both mouths of the snapshot
# channel at 0.70 and again at 0.68; at 0.72 the band holds more of the predictor and none is over
# The base with ECOs 1 and 2 spilled the same way at 0.65, with 80.0 % and 79.9 % placed in the lane
# channels against its limit of 78 %, and 81.7 % with the east strip kept clear; at 0.70 they hold
# about 74 % and the band about 65 %
PLACE_DENSITY = $(if $(filter final base_eco2 base_eco4,$(REVISION)),0.70,$(if $(filter eco1 final_eco4,$(REVISION)),0.72,0.65))

# setup slack that repair on routed wires aims for; the ECO level's routed layout read 0.45 ns better
# in the flow than at sign-off, against about 0.2 ns for the others
ROUTE_SETUP_MARGIN = $(if $(filter eco1 final_eco4,$(REVISION)),0.55,0.2)

# gcell edges that global routing may leave with more wires than tracks for the detailed router
# The base with ECOs 1 and 2 ends global routing with about 4,200 tracks over the adjusted capacity,
# as the base with ECO 1 does (4,132), but its placements with the east strip kept clear left 7 to 11
# edges with more wires than tracks at the snapshot channel's west mouth and beside the capture
# macros, where the base with ECO 1 left none. The detailed router ended them with no violation, and
# detailed routing still fails on any. A placement with 59 such edges did not converge there.
GRT_EDGE_ALLOWANCE = $(if $(filter base_eco2 base_eco4,$(REVISION)),20,0)

# clock tree of the levels with ECO 4
# On sign-off's parasitics the latest register of the final revision with ECO 1 came at 3.097 ns, with
# every macro at least 0.94 ns ahead of its registers against the 0.7 ns it needs. With the lead asked
# of each macro cut to what it kept there plus its loss in routing, and a wide rule on every tree level
# above the leaves, the same netlist came at 2.734 ns with every lead at least 0.795 ns.
ECO4_LEVELS = base_eco4 final_eco4
MACRO_LEAD = $(if $(filter $(ECO4_LEVELS),$(REVISION)),RM_IHPSG13_2P_256x32_c2_bm_bist 0.95 RM_IHPSG13_1P_256x32_c2_bm_bist 1.0 RM_IHPSG13_1P_256x64_c2_bm_bist 1.0)
CLOCK_NDR = $(if $(filter final_eco4,$(REVISION)),full)

# soft blockages for global placement, from the level's own floorplan
PLACE_BLOCKAGES = $(if $(filter base_eco2 base_eco4,$(REVISION)),flow/base_eco2/east_strip.tcl)

layout_env = $(if $(MACRO_LEAD),MACRO_LEAD="$(MACRO_LEAD)") $(if $(CLOCK_NDR),CLOCK_NDR=$(CLOCK_NDR)) $(if $(PLACE_BLOCKAGES),PLACE_BLOCKAGES=$(PLACE_BLOCKAGES)) GRT_EDGE_ALLOWANCE=$(GRT_EDGE_ALLOWANCE) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) NUM_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FLOW_DIR=flow \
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

# the base's floorplan, on which the final revision is laid out
BASE_FLOORPLAN = build/galium_acq/2_5_pdn.odb
BASE_FLOORPLAN_DEF = build/galium_acq/2_5_pdn.def

ifneq ($(filter final eco1 base_eco1 base_eco2 base_eco4 final_eco4,$(REVISION)),)
# the final netlist, the final revision with ECO 1 or the base with ECO 1, in the base's outline, rows,
# macros, pins and grid
# the router holds one design a session, so the base's database is read in a session of its own and
# handed to the stages as a Tcl record; the DEF with the grid must match the base's, or the stage fails
$(LAYOUT_DIR)/base_floorplan.tcl: $(call stamps,flow/final/read_base.tcl $(BASE_FLOORPLAN))
	@mkdir -p $(LAYOUT_DIR)/logs
	$(layout_env) BASE_DB=$(BASE_FLOORPLAN) $(PNR) -exit flow/final/read_base.tcl > $(LAYOUT_DIR)/logs/read_base.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/read_base.log; exit 1; }

define final_stage
$(LAYOUT_DIR)/$(1).odb: $(call stamps,flow/final/$(1).tcl flow/setup.tcl $(BASE_FLOORPLAN) $(LAYOUT_DIR)/base_floorplan.tcl $(2))
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(layout_env) $(PNR) -exit flow/final/$(1).tcl > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call final_stage,2_1_floorplan,$(LAYOUT_NETLIST)))
$(eval $(call stage,2_2_scan_swap,$(LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call final_stage,2_3_macro_place,$(LAYOUT_DIR)/2_2_scan_swap.odb))
$(eval $(call final_stage,2_4_pin_place,$(LAYOUT_DIR)/2_3_macro_place.odb))

# the base with ECOs 1 and 2 places its spare cells on the grid once it has been compared with the
# base's, ahead of global placement, so that this level's floorplan database holds them
spare_cells = $(if $(filter base_eco2 base_eco4,$(REVISION)),flow/base_eco2/spare_cells.tcl)

$(LAYOUT_DIR)/2_5_pdn.odb: $(call stamps,flow/final/2_5_pdn.tcl flow/setup.tcl $(BASE_FLOORPLAN) $(LAYOUT_DIR)/base_floorplan.tcl \
  $(LAYOUT_DIR)/2_4_pin_place.odb $(BASE_FLOORPLAN_DEF) scripts/compare_floorplan.py $(spare_cells))
	@mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(layout_env) $(PNR) -exit flow/final/2_5_pdn.tcl > $(LAYOUT_DIR)/logs/2_5_pdn.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/2_5_pdn.log; exit 1; }
	python3 scripts/compare_floorplan.py $(BASE_FLOORPLAN_DEF) $(LAYOUT_DIR)/2_5_pdn.def || { rm -f $@; exit 1; }
ifneq ($(spare_cells),)
	$(layout_env) $(PNR) -exit $(spare_cells) > $(LAYOUT_DIR)/logs/spare_cells.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/spare_cells.log; rm -f $@; exit 1; }
endif
else
$(eval $(call stage,2_1_floorplan,$(LAYOUT_NETLIST)))
$(eval $(call stage,2_2_scan_swap,$(LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_macro_place,$(LAYOUT_DIR)/2_2_scan_swap.odb))
$(eval $(call stage,2_4_pin_place,$(LAYOUT_DIR)/2_3_macro_place.odb))
$(eval $(call stage,2_5_pdn,$(LAYOUT_DIR)/2_4_pin_place.odb))
endif
$(eval $(call stage,3_1_global_place,$(LAYOUT_DIR)/2_5_pdn.odb $(timed) $(PLACE_BLOCKAGES)))
$(eval $(call stage,3_2_scan_stitch,$(LAYOUT_DIR)/3_1_global_place.odb))
$(eval $(call stage,3_3_detail_place,$(LAYOUT_DIR)/3_2_scan_stitch.odb $(timed)))

# clock tree to the final database
tree_timed = $(timed) flow/tree_timing.tcl flow/wire_rc.tcl

$(eval $(call stage,4_1_cts,$(LAYOUT_DIR)/3_3_detail_place.odb $(tree_timed)))
$(eval $(call stage,4_2_repair,$(LAYOUT_DIR)/4_1_cts.odb $(tree_timed)))
$(eval $(call stage,4_3_hold,$(LAYOUT_DIR)/4_2_repair.odb $(tree_timed)))
$(eval $(call stage,5_1_grt,$(LAYOUT_DIR)/4_3_hold.odb $(tree_timed) flow/global_route.tcl))
$(eval $(call stage,5_2_antenna,$(LAYOUT_DIR)/5_1_grt.odb $(tree_timed) flow/global_route.tcl))
$(eval $(call stage,5_3_route,$(LAYOUT_DIR)/5_2_antenna.odb $(tree_timed)))
ifneq ($(filter final eco1 base_eco1 base_eco2 base_eco4 final_eco4,$(REVISION)),)
# the final's fill stage first repairs the clock pin slew of a few leaves on the routed database
$(eval $(call final_stage,5_4_fill,$(LAYOUT_DIR)/5_3_route.odb $(tree_timed) flow/global_route.tcl))
else
$(eval $(call stage,5_4_fill,$(LAYOUT_DIR)/5_3_route.odb))
endif

ifneq ($(filter base_eco2 base_eco4,$(REVISION)),)
# Two ECO stages on the routed and filled database of the base with ECOs 1 and 2. The first moves
# each macro's BIST clock pin onto the leaf of its functional clock pin, so that the BIST pins get
# the macro lead of the tree too. The second pads hold on the parasitics that sign-off extracts,
# which the views' extraction gives, and the result is timed on its own extraction again: the rule
# fails if any endpoint is left under 0 at either corner. The base with ECOs 1 to 4 takes the same two
# stages, and its second also gives each driver over its capacitance limit on those parasitics the
# next size up.
ECO_SPEF_DIR = $(LAYOUT_DIR)/eco_parasitics
HOLD_ECO_MARGIN = 0.015
eco_spef = $(ECO_SPEF_DIR)/$(1)/galium_acq_slow.spef $(ECO_SPEF_DIR)/$(1)/galium_acq_fast.spef
final_start = $(LAYOUT_DIR)/5_6_hold_eco.odb
final_checks = $(LAYOUT_DIR)/reports/5_6_hold.rpt

$(LAYOUT_DIR)/5_5_clock_eco.odb: $(call stamps,flow/base_eco2/5_5_clock_eco.tcl flow/setup.tcl flow/global_route.tcl \
  $(LAYOUT_DIR)/5_4_fill.odb)
	$(layout_env) $(PNR) -exit flow/base_eco2/5_5_clock_eco.tcl > $(LAYOUT_DIR)/logs/5_5_clock_eco.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/5_5_clock_eco.log; exit 1; }
$(LAYOUT_DIR)/5_5_clock_eco.def: $(LAYOUT_DIR)/5_5_clock_eco.odb

# the views' extraction of a stage's DEF, in a folder of its own
define eco_parasitics
$(call eco_spef,$(1)) &: $(call stamps,$(LAYOUT_DIR)/$(1).def flow/views_spef.tcl flow/wire_rc.tcl)
	@mkdir -p $(ECO_SPEF_DIR)/$(1)
	$$(views_env) VIEWS_DIR=$(ECO_SPEF_DIR)/$(1) SPEF_DEF=$(LAYOUT_DIR)/$(1).def EXTRACTION_RULES=$$(EXTRACTION_RULES) \
	  CAPACITANCE_SCALES="$$(CAPACITANCE_SCALES)" $(OPENROAD) -exit -no_init flow/views_spef.tcl \
	  > $(LAYOUT_DIR)/logs/eco_spef_$(1).log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/eco_spef_$(1).log; exit 1; }
endef
$(eval $(call eco_parasitics,5_5_clock_eco))
$(eval $(call eco_parasitics,5_6_hold_eco))

$(LAYOUT_DIR)/5_6_hold_eco.odb: $(call stamps,flow/base_eco2/5_6_hold_eco.tcl flow/setup.tcl flow/global_route.tcl $(tree_timed) \
  $(LAYOUT_DIR)/5_5_clock_eco.odb $(call eco_spef,5_5_clock_eco))
	$(layout_env) ECO_SPEF_DIR=$(ECO_SPEF_DIR)/5_5_clock_eco HOLD_ECO_MARGIN=$(HOLD_ECO_MARGIN) $(if $(filter base_eco4,$(REVISION)),CAP_ECO=1) \
	  $(PNR) -exit flow/base_eco2/5_6_hold_eco.tcl > $(LAYOUT_DIR)/logs/5_6_hold_eco.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/5_6_hold_eco.log; exit 1; }
$(LAYOUT_DIR)/5_6_hold_eco.def: $(LAYOUT_DIR)/5_6_hold_eco.odb

# the spare clusters in red over the placed level, for the specification and the run records
$(LAYOUT_DIR)/reports/spare_cells.txt: $(LAYOUT_DIR)/3_3_detail_place.def
	awk '/^COMPONENTS/,/^END COMPONENTS/' $< | grep -oE '^ *- spare_[^ ]+' | awk '{print "cell " $$2}' > $@
	test -s $@

$(LAYOUT_DIR)/reports/spare_cells.png: $(LAYOUT_DIR)/reports/spare_cells.txt flow/base_eco1/picture_eco.py
	python3 flow/base_eco1/picture_eco.py $(LAYOUT_DIR)/3_3_detail_place.def $< $@ 0 0 2289.12 1534.68 1200 \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(layout_macros),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: spare-picture
spare-picture: $(LAYOUT_DIR)/reports/spare_cells.png

# the padded layout timed on its own extraction
$(LAYOUT_DIR)/reports/5_6_hold.rpt: $(call stamps,flow/base_eco2/hold_report.tcl $(LAYOUT_DIR)/5_6_hold_eco.odb \
  $(call eco_spef,5_6_hold_eco))
	$(layout_env) HOLD_DB=$(LAYOUT_DIR)/5_6_hold_eco.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR)/5_6_hold_eco HOLD_REPORT_LIMIT=0 \
	  HOLD_REPORT=$@.new $(PNR) -exit flow/base_eco2/hold_report.tcl > $(LAYOUT_DIR)/logs/5_6_hold_report.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/5_6_hold_report.log; exit 1; }
	mv $@.new $@
endif


ifneq ($(filter base_eco4 final_eco4,$(REVISION)),)
# ECO 4's window shift held in track, as a change of the level's routed database as it stood before
# it, laid out from START_NETLIST: after the base's ECO stages, or on the final's filled database. Laid
# out in full, the final revision with the change left 41 gcell edges with more wires than tracks at
# global routing beside the predictor's register file, where the netlist without it had left none,
# and the base with the change routed but missed setup by 0.200 ns at the slow corner on the views'
# parasitics, on a predictor path through weak inverters, where the layout without it had met setup
# with 0.090 ns at sign-off. The change replaces one gate of the shift registers' enable; the stage
# finds it by its name in the start netlist, checks that it reaches those sixteen registers alone and
# that the new gate reads the three state bits. Sign-off compares the result with the netlist
# synthesized from the changed RTL, which is built here too.
SHIFT_ECO_STAGE = $(if $(filter base_eco4,$(REVISION)),5_7_shift_eco,5_5_shift_eco)
SHIFT_ECO_START = $(if $(filter base_eco4,$(REVISION)),$(LAYOUT_DIR)/5_6_hold_eco.odb,$(LAYOUT_DIR)/5_4_fill.odb)
# base: an AND2 of "state[2] or state[1]" and "no search starts" becomes an AOI21 of "state[2] nor
# state[1]" and "not state[0]", or "a search starts"; final: a NAND2 of those two becomes an OAI21
# with state[0] on its second OR input
shift_eco_env = SHIFT_ECO_START=$(SHIFT_ECO_START) SHIFT_ECO_STAGE=$(SHIFT_ECO_STAGE) \
  $(if $(filter base_eco4,$(REVISION)),SHIFT_ECO_GATE=_075198_ SHIFT_ECO_MASTER=sg13g2_and2_1 SHIFT_ECO_CELL=sg13g2_a21oi_1 \
    SHIFT_ECO_PINS="A1=net:_003592_ A2=net:_003497_ B1=net:_029677_ Y=old:X",SHIFT_ECO_GATE=_090832_ \
    SHIFT_ECO_MASTER=sg13g2_nand2_1 SHIFT_ECO_CELL=sg13g2_o21ai_1 SHIFT_ECO_PINS="A1=old:A A2=register:control.state[0] B1=old:B Y=old:Y")
final_start = $(LAYOUT_DIR)/$(SHIFT_ECO_STAGE).odb

$(LAYOUT_DIR)/$(SHIFT_ECO_STAGE).odb: $(call stamps,flow/eco4/shift_eco.tcl flow/setup.tcl flow/global_route.tcl $(tree_timed) \
  $(SHIFT_ECO_START)) | $(SYNTH_NETLIST)
	$(layout_env) $(shift_eco_env) $(PNR) -exit flow/eco4/shift_eco.tcl > $(LAYOUT_DIR)/logs/$(SHIFT_ECO_STAGE).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/$(SHIFT_ECO_STAGE).log; exit 1; }
$(LAYOUT_DIR)/$(SHIFT_ECO_STAGE).def: $(LAYOUT_DIR)/$(SHIFT_ECO_STAGE).odb

# the new gate in red and the nets routed again in cyan, from the stage's report, for the records
SHIFT_ECO_AREA = $(if $(filter base_eco4,$(REVISION)),1280 470 1450 590,1130 520 1560 1040)
$(LAYOUT_DIR)/reports/$(SHIFT_ECO_STAGE)_objects.txt: $(LAYOUT_DIR)/$(SHIFT_ECO_STAGE).odb
	echo "cell shift_eco_hold" > $@.new
	sed -n 's/^nets routed again: //p' $(LAYOUT_DIR)/reports/$(SHIFT_ECO_STAGE).rpt | tr ',' '\n' | sed 's/^ */net /' >> $@.new
	test $$(grep -c '^net ' $@.new) -eq 4
	mv $@.new $@

$(LAYOUT_DIR)/reports/$(SHIFT_ECO_STAGE).png: $(LAYOUT_DIR)/reports/$(SHIFT_ECO_STAGE)_objects.txt $(LAYOUT_DIR)/6_final.def \
  flow/base_eco1/picture_eco.py
	python3 flow/base_eco1/picture_eco.py $(LAYOUT_DIR)/6_final.def $< $@ $(SHIFT_ECO_AREA) 860 \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(layout_macros),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: eco-picture
eco-picture: $(LAYOUT_DIR)/reports/$(SHIFT_ECO_STAGE).png
endif

ifeq ($(REVISION),base_eco1)
# ECO 1 as a change of the base's routed and filled database, in a folder of its own. The cells come
# from the ECO 1 RTL synthesized again: the cones of its new and changed registers, down to the nets
# that the base's layout already holds. It missed setup on the patch's own paths in three attempts
# (the run record of the base with ECO 1), and with the patch sized after each route it still missed
# setup by 0.126 ns and clock insertion by 0.087 ns (the record of the live count checks), so the
# level is laid out in full on the base's floorplan instead, as the final revision is; this stage
# stays for those records.
BASE_ECO1_IN_PLACE_DIR = build/galium_acq_eco1_in_place
ECO_START_DIR = build/galium_acq
ECO_START = $(ECO_START_DIR)/6_final.odb
ECO_START_NETLIST = $(ECO_START_DIR)/6_final.v
ECO_START_SPEF = $(ECO_START_DIR)/6_final.spef
ECO_START_CHAINS = $(ECO_START_DIR)/reports/3_2_scan_chains.rpt
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(BASE_ECO1_IN_PLACE_DIR)/patch_cells.tcl: $(call stamps,$(BASE_ECO1_PATCH_NETLIST) $(ECO_START_NETLIST) flow/base_eco1/patch_cells.py)
	@mkdir -p $(BASE_ECO1_IN_PLACE_DIR)/logs
	python3 flow/base_eco1/patch_cells.py $(BASE_ECO1_PATCH_NETLIST) $(ECO_START_NETLIST) $(ECO_LIBERTY) $@ \
	  | tee $(BASE_ECO1_IN_PLACE_DIR)/logs/patch_cells.log

# clock arrivals of the base, in a session of its own, to compare the ECO's with
$(BASE_ECO1_IN_PLACE_DIR)/base_clock_arrivals.txt: $(call stamps,$(ECO_START) $(ECO_START_SPEF) flow/base_eco1/base_arrivals.tcl \
  flow/base_eco1/clock_arrivals.tcl $(tree_timed))
	@mkdir -p $(BASE_ECO1_IN_PLACE_DIR)/logs
	$(layout_env) RESULTS_DIR=$(BASE_ECO1_IN_PLACE_DIR) START_DB=$(ECO_START) START_SPEF=$(ECO_START_SPEF) ARRIVALS=$@ \
	  $(PNR) -exit flow/base_eco1/base_arrivals.tcl > $(BASE_ECO1_IN_PLACE_DIR)/logs/base_arrivals.log 2>&1 \
	  || { tail -20 $(BASE_ECO1_IN_PLACE_DIR)/logs/base_arrivals.log; exit 1; }

$(BASE_ECO1_IN_PLACE_DIR)/5_4_fill.odb: $(call stamps,flow/base_eco1/5_5_eco.tcl flow/base_eco1/clock_arrivals.tcl flow/setup.tcl \
  flow/global_route.tcl $(tree_timed) $(ECO_START) $(ECO_START_CHAINS) $(BASE_ECO1_IN_PLACE_DIR)/patch_cells.tcl $(BASE_ECO1_IN_PLACE_DIR)/base_clock_arrivals.txt)
	@mkdir -p $(BASE_ECO1_IN_PLACE_DIR)/logs $(BASE_ECO1_IN_PLACE_DIR)/reports
	$(layout_env) RESULTS_DIR=$(BASE_ECO1_IN_PLACE_DIR) REPORTS_DIR=$(BASE_ECO1_IN_PLACE_DIR)/reports \
	  START_DB=$(ECO_START) START_CHAINS=$(ECO_START_CHAINS) PATCH_CELLS=$(BASE_ECO1_IN_PLACE_DIR)/patch_cells.tcl \
	  BASE_ARRIVALS=$(BASE_ECO1_IN_PLACE_DIR)/base_clock_arrivals.txt \
	  $(PNR) -exit flow/base_eco1/5_5_eco.tcl > $(BASE_ECO1_IN_PLACE_DIR)/logs/5_5_eco.log 2>&1 \
	  || { tail -20 $(BASE_ECO1_IN_PLACE_DIR)/logs/5_5_eco.log; exit 1; }

$(BASE_ECO1_IN_PLACE_DIR)/6_final.odb: $(BASE_ECO1_IN_PLACE_DIR)/5_4_fill.odb flow/6_final.tcl
	$(layout_env) RESULTS_DIR=$(BASE_ECO1_IN_PLACE_DIR) REPORTS_DIR=$(BASE_ECO1_IN_PLACE_DIR)/reports $(PNR) -exit flow/6_final.tcl \
	  > $(BASE_ECO1_IN_PLACE_DIR)/logs/6_final.log 2>&1 || { tail -20 $(BASE_ECO1_IN_PLACE_DIR)/logs/6_final.log; exit 1; }

# the patch's groups and their surroundings, new cells and the nets routed again in colour, for the
# run record
$(BASE_ECO1_IN_PLACE_DIR)/reports/eco_objects.txt: $(BASE_ECO1_IN_PLACE_DIR)/6_final.odb $(ECO_START_NETLIST) flow/base_eco1/eco_objects.py
	python3 flow/base_eco1/eco_objects.py $(ECO_START_NETLIST) $(BASE_ECO1_IN_PLACE_DIR)/6_final.v $@

$(BASE_ECO1_IN_PLACE_DIR)/reports/eco_region.png: $(BASE_ECO1_IN_PLACE_DIR)/reports/eco_objects.txt flow/base_eco1/picture_eco.py
	python3 flow/base_eco1/picture_eco.py $(BASE_ECO1_IN_PLACE_DIR)/6_final.def $< $@ 1150 300 1950 1000 1000 \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(layout_macros),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: base-eco1-in-place
base-eco1-in-place: $(BASE_ECO1_IN_PLACE_DIR)/6_final.odb $(BASE_ECO1_IN_PLACE_DIR)/reports/eco_region.png
	head -4 $(BASE_ECO1_IN_PLACE_DIR)/reports/6_final_timing.rpt
endif


ifeq ($(REVISION),eco1)
# ECO 1 as a change of the final revision's routed and filled database, in a folder of its own. It
# routes clean but misses setup (the ECO 1 run record), so the ECO level is laid out in full on the
# base's floorplan instead, as the final revision is; this stage stays for that record.
IN_PLACE_DIR = build/galium_acq_final_eco1_in_place
ECO_START = build/galium_acq_final/6_final.odb
ECO_START_CHAINS = build/galium_acq_final/reports/3_2_scan_chains.rpt

$(IN_PLACE_DIR)/patch_cells.tcl: $(ECO_PATCH_NETLIST) $(SYNTH_NETLIST) flow/eco1/patch_cells.py
	python3 flow/eco1/patch_cells.py $(ECO_PATCH_NETLIST) $(SYNTH_NETLIST) $@

$(IN_PLACE_DIR)/5_4_fill.odb: $(call stamps,flow/eco1/5_5_eco.tcl flow/setup.tcl flow/global_route.tcl $(ECO_START) \
  $(ECO_START_CHAINS) $(IN_PLACE_DIR)/patch_cells.tcl)
	@mkdir -p $(IN_PLACE_DIR)/logs $(IN_PLACE_DIR)/reports
	$(layout_env) RESULTS_DIR=$(IN_PLACE_DIR) REPORTS_DIR=$(IN_PLACE_DIR)/reports START_DB=$(ECO_START) START_CHAINS=$(ECO_START_CHAINS) PATCH_CELLS=$(IN_PLACE_DIR)/patch_cells.tcl \
	  $(PNR) -exit flow/eco1/5_5_eco.tcl > $(IN_PLACE_DIR)/logs/5_5_eco.log 2>&1 \
	  || { tail -20 $(IN_PLACE_DIR)/logs/5_5_eco.log; exit 1; }

$(IN_PLACE_DIR)/6_final.odb: $(IN_PLACE_DIR)/5_4_fill.odb flow/6_final.tcl
	$(layout_env) RESULTS_DIR=$(IN_PLACE_DIR) REPORTS_DIR=$(IN_PLACE_DIR)/reports $(PNR) -exit flow/6_final.tcl \
	  > $(IN_PLACE_DIR)/logs/6_final.log 2>&1 || { tail -20 $(IN_PLACE_DIR)/logs/6_final.log; exit 1; }

# the patch's predictor group and its surroundings, for the run record
$(IN_PLACE_DIR)/reports/eco_region.png: $(IN_PLACE_DIR)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) PICTURE_DEF=$(IN_PLACE_DIR)/6_final.def \
	  PICTURE=$@ PICTURE_AREA="1850 380 2250 780" PICTURE_WIDTH=600 \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(IN_PLACE_DIR)/logs/picture_zoom.log 2>&1 \
	  || { tail -20 $(IN_PLACE_DIR)/logs/picture_zoom.log; exit 1; }

.PHONY: eco1-in-place
eco1-in-place: $(IN_PLACE_DIR)/6_final.odb $(IN_PLACE_DIR)/reports/eco_region.png
	head -4 $(IN_PLACE_DIR)/reports/6_final_timing.rpt
endif

layout_stages = 2_1_floorplan 2_2_scan_swap 2_3_macro_place 2_4_pin_place 2_5_pdn 3_1_global_place 3_2_scan_stitch 3_3_detail_place \
  4_1_cts 4_2_repair 4_3_hold 5_1_grt 5_2_antenna 5_3_route 5_4_fill 6_final
layout_inputs = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(wildcard flow/*.tcl flow/*.py scripts/*.tcl) \
  $(foreach stage,$(layout_stages),$(LAYOUT_DIR)/$(stage).odb) \
  $(LAYOUT_DIR)/3_3_detail_place.def $(LAYOUT_DIR)/6_final.def
ifeq ($(REVISION),eco1)
layout_inputs += flow/eco1/5_5_eco.tcl $(ECO_START) $(ECO_START_CHAINS) $(IN_PLACE_DIR)/patch_cells.tcl
endif
ifeq ($(REVISION),base_eco1)
layout_inputs += $(BASE_ECO1_PATCH_NETLIST) $(wildcard flow/base_eco1/*) $(ECO_START) $(ECO_START_NETLIST) $(ECO_START_SPEF) \
  $(ECO_START_CHAINS) $(BASE_ECO1_IN_PLACE_DIR)/patch_cells.tcl $(BASE_ECO1_IN_PLACE_DIR)/base_clock_arrivals.txt
endif
ifneq ($(filter final eco1 base_eco1 base_eco2 base_eco4 final_eco4,$(REVISION)),)
layout_inputs += $(wildcard flow/final/*.tcl) scripts/compare_floorplan.py \
  $(BASE_FLOORPLAN) $(BASE_FLOORPLAN_DEF) $(LAYOUT_DIR)/base_floorplan.tcl
endif
ifneq ($(filter base_eco2 base_eco4,$(REVISION)),)
layout_inputs += $(spare_cells) $(PLACE_BLOCKAGES) $(wildcard flow/base_eco2/*.tcl) flow/views_spef.tcl flow/wire_rc.tcl \
  $(foreach stage,5_5_clock_eco 5_6_hold_eco,$(LAYOUT_DIR)/$(stage).odb $(LAYOUT_DIR)/$(stage).def $(call eco_spef,$(stage)))
endif
ifneq ($(filter base_eco4 final_eco4,$(REVISION)),)
layout_inputs += flow/eco4/shift_eco.tcl $(SHIFT_ECO_START) $(final_start)
endif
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

# the base with ECOs 1 and 2 also holds each lane channel to at most 78 % placed, and so does the
# base with ECOs 1 to 3, whose cells are that level's
CHANNEL_DENSITY_LIMIT ?= $(if $(filter base_eco2 base_eco4,$(REVISION)),0.78)

.PHONY: floorplan global-place place place-report place-picture check-floorplan FORCE
floorplan: $(LAYOUT_DIR)/2_5_pdn.odb
global-place: $(LAYOUT_DIR)/3_1_global_place.odb
place: $(LAYOUT_DIR)/3_3_detail_place.odb
place-report: $(LAYOUT_DIR)/reports/3_4_timing.rpt
place-picture: $(LAYOUT_DIR)/reports/3_3_detail_place.png
check-floorplan: $(CHECK_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CHECK_DEF=$(CHECK_DEF) \
	  $(if $(CHANNEL_DENSITY_LIMIT),CHANNEL_DENSITY_LIMIT=$(CHANNEL_DENSITY_LIMIT)) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
FORCE:

# outline, rows, macros, pins and grid of a DEF against the base's floorplan
.PHONY: compare-floorplan
compare-floorplan: $(CHECK_DEF)
	python3 scripts/compare_floorplan.py $(BASE_FLOORPLAN_DEF) $(CHECK_DEF)

# final database, DEF, netlist, constraints and parasitics, from the fill stage or the last ECO stage
$(LAYOUT_DIR)/6_final.odb: $(call stamps,flow/6_final.tcl flow/setup.tcl $(tree_timed) $(or $(final_start),$(LAYOUT_DIR)/5_4_fill.odb)) \
  $(final_checks)
	$(layout_env) $(if $(final_start),FINAL_START=$(final_start)) $(PNR) -exit flow/6_final.tcl > $(LAYOUT_DIR)/logs/6_final.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/6_final.log; exit 1; }
$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.sdc $(LAYOUT_DIR)/6_final.spef: $(LAYOUT_DIR)/6_final.odb

# GDS merged from the DEF and the cells' layouts
KLAYOUT ?= klayout
layout_macros = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
gds_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(layout_macros),$(SRAM_DIR)/lef/$(macro).lef)
gds_cells = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(layout_macros),$(SRAM_DIR)/gds/$(macro).gds)

$(LAYOUT_DIR)/6_final.gds: $(call stamps,flow/6_gds.py $(LAYOUT_DIR)/6_final.def)
	$(KLAYOUT) -zz -rd design=$(TOP) -rd def_file=$(LAYOUT_DIR)/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(gds_lefs)" -rd gds_files="$(gds_cells)" -rd allow_empty='RM_IHPSG13_.*BITKIT.*' \
	  -rd out_file=$@ -r flow/6_gds.py > $(LAYOUT_DIR)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/6_gds.log; exit 1; }

# picture of the routed layout, drawn from the DEF
$(LAYOUT_DIR)/reports/6_final.png: $(call stamps,flow/picture.tcl $(LAYOUT_DIR)/6_final.def)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	  PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE=$@ \
	  $(OPENROAD) -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/logs/6_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/6_picture.log; exit 1; }

.PHONY: cts grt route final gds final-picture
cts: $(LAYOUT_DIR)/4_3_hold.odb
grt: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_3_route.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
final-picture: $(LAYOUT_DIR)/reports/6_final.png

# insertion delay, macro lead and port register skew of the routed layout, on the parasitics that
# sign-off extracts, which the views give for each corner
CLOCKS_DEF ?= $(LAYOUT_DIR)/6_final.def
CLOCKS_SPEF ?= $(LAYOUT_DIR)/views/$(TOP)_slow.spef
CLOCKS_FAST_SPEF ?= $(LAYOUT_DIR)/views/$(TOP)_fast.spef
.PHONY: check-clocks
check-clocks: $(CLOCKS_DEF) $(CLOCKS_SPEF) $(CLOCKS_FAST_SPEF)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) FUNC_SDC=$(LAYOUT_SDC) \
	  CHECK_DEF=$(CLOCKS_DEF) CHECK_SPEF=$(CLOCKS_SPEF) CHECK_FAST_SPEF=$(CLOCKS_FAST_SPEF) \
	  CHECK_REPORT=$(LAYOUT_DIR)/reports/clocks.rpt \
	  $(PNR) -exit scripts/check_clocks.tcl

# five worst setup and hold paths of the routed layout, for the run records
.PHONY: worst-paths
worst-paths: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef
	$(layout_env) PATHS_REPORT=$(LAYOUT_DIR)/reports/worst_paths.rpt $(PNR) -exit scripts/worst_paths.tcl \
	  > $(LAYOUT_DIR)/logs/worst_paths.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/worst_paths.log; exit 1; }
	cat $(LAYOUT_DIR)/reports/worst_paths.rpt

# IR feed points where the chip's TopMetal2 straps cross the block's TopMetal1 stripes
POWER_TOML = signoff/$(TOP).power.toml
.PHONY: power-sources
power-sources: $(LAYOUT_DIR)/6_final.def scripts/power_sources.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) POWER_DEF=$(LAYOUT_DIR)/6_final.def POWER_TOML=$(POWER_TOML) \
	  $(OPENROAD) -exit -no_init scripts/power_sources.tcl
