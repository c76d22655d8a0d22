# galium_acq build and checks
TOP := galium_acq
SIGNOFF := signoff
JOBS ?= 8

# the base revision; the final one, whose sources are the base's with eco/final-*.patch applied;
# the final revision with ECO 1, whose sources add eco/eco1-*.patch and which is laid out on the
# base's floorplan as the final revision is; or the base with ECO 1, whose sources are the base's
# with eco/base-eco1-*.patch applied, laid out in full on the base's floorplan (its in-place stage
# on the base's routed layout, base-eco1-in-place, missed setup and stays for the run record); or
# the base with ECOs 1 and 2, which adds eco/base-eco2-*.patch (memory test) and spare cells, laid
# out in full on the base's floorplan; or the base with ECOs 1 to 4, which adds eco/base-eco3-*.patch
# (no memory test start during a replay) and eco/base-eco4-*.patch (predictor restart, frames without
# a record, STATUS of one stage, window shift held in track) and is laid out in full as the base with
# ECOs 1 and 2 is; or the final revision with ECOs 1 and 4, which adds eco/eco4-*.patch to the final
# revision with ECO 1 and is laid out as that level is; both are laid out without their
# eco/*eco4-shift-*.patch, whose change is then made on the routed database
REVISION ?= base
LEVELS := base final eco1 base_eco1 base_eco2 base_eco4 final_eco4
ifeq ($(REVISION),base)
BUILD_NAME := galium_acq
DESIGN_JSON := design.json
else ifeq ($(REVISION),final)
BUILD_NAME := galium_acq_final
DESIGN_JSON := designs/galium_acq_final.json
else ifeq ($(REVISION),eco1)
BUILD_NAME := galium_acq_final_eco1
DESIGN_JSON := designs/galium_acq_final_eco1.json
else ifeq ($(REVISION),base_eco1)
BUILD_NAME := galium_acq_eco1
DESIGN_JSON := designs/galium_acq_eco1.json
else ifeq ($(REVISION),base_eco2)
BUILD_NAME := galium_acq_eco2
DESIGN_JSON := designs/galium_acq_eco2.json
else ifeq ($(REVISION),base_eco4)
BUILD_NAME := galium_acq_eco4
DESIGN_JSON := designs/galium_acq_eco4.json
else ifeq ($(REVISION),final_eco4)
BUILD_NAME := galium_acq_final_eco4
DESIGN_JSON := designs/galium_acq_final_eco4.json
else
$(error REVISION must be base, final, eco1, base_eco1, base_eco2, base_eco4 or final_eco4)
endif
BUILD := build/$(BUILD_NAME)
CONFIG := signoff/$(BUILD_NAME).toml

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# patched sources, rewritten only where their content changes
FINAL_SRC := build/galium_acq_final/src
ECO1_SRC := build/galium_acq_final_eco1/src
BASE_ECO1_SRC := build/galium_acq_eco1/src
BASE_ECO2_SRC := build/galium_acq_eco2/src
BASE_ECO4_SRC := build/galium_acq_eco4/src
FINAL_ECO4_SRC := build/galium_acq_final_eco4/src
PATCHED_SRC := $(if $(filter final,$(REVISION)),$(FINAL_SRC),$(if $(filter eco1,$(REVISION)),$(ECO1_SRC),$(if $(filter base_eco1,$(REVISION)),$(BASE_ECO1_SRC),$(if $(filter base_eco2,$(REVISION)),$(BASE_ECO2_SRC),$(if $(filter base_eco4,$(REVISION)),$(BASE_ECO4_SRC),$(if $(filter final_eco4,$(REVISION)),$(FINAL_ECO4_SRC)))))))
.PHONY: final-src eco1-src base-eco1-src base-eco2-src base-eco4-src final-eco4-src
final-src:
	scripts/apply_eco.sh $(FINAL_SRC) final
eco1-src:
	scripts/apply_eco.sh $(ECO1_SRC) eco1
base-eco1-src:
	scripts/apply_eco.sh $(BASE_ECO1_SRC) base_eco1
base-eco2-src:
	scripts/apply_eco.sh $(BASE_ECO2_SRC) base_eco2
base-eco4-src:
	scripts/apply_eco.sh $(BASE_ECO4_SRC) base_eco4
final-eco4-src:
	scripts/apply_eco.sh $(FINAL_ECO4_SRC) final_eco4

ifneq ($(PATCHED_SRC),)
$(PATCHED_SRC)/.applied: FORCE
	scripts/apply_eco.sh $(PATCHED_SRC) $(REVISION)
$(RTL): $(PATCHED_SRC)/.applied ;
endif

# The two levels with ECO 4 are laid out from their sources before ECO 4's window shift was held in
# track (START_RTL), and that change is then made in place on the routed database (flow/flow.mk).
# Sign-off and the benches read the sources above.
ifneq ($(filter base_eco4 final_eco4,$(REVISION)),)
START_SRC := $(PATCHED_SRC)_start
START_RTL := $(patsubst $(PATCHED_SRC)/%,$(START_SRC)/%,$(RTL))
$(START_SRC)/.applied: FORCE
	scripts/apply_eco.sh $(START_SRC) $(REVISION)_start
$(START_RTL): $(START_SRC)/.applied ;
endif

.PHONY: all model bench ci signoff signoff-revision prepare-revision signoff-only clean check-placed equiv-placed early

all: model bench

-include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include tools/xcheck.mk
-include tools/scan.mk
-include tools/latency.mk
-include tools/bench.mk
-include flow/utilization.mk

# reference model on its own cases
SOURCE_ROOT := $(or $(PATCHED_SRC),.)
MODEL_DIR := build/model/$(BUILD_NAME)
MODEL_SOURCES := $(SOURCE_ROOT)/model/acq_model_pkg.sv $(SOURCE_ROOT)/model/acq_model_run.sv

model: $(MODEL_DIR)/acq_model_run
	for c in $(SOURCE_ROOT)/tests/cases/*.txt; do $(MODEL_DIR)/acq_model_run +verilator+quiet +case=$$c || exit 1; done

$(MODEL_DIR)/acq_model_run: $(MODEL_SOURCES)
	mkdir -p $(MODEL_DIR)
	verilator --binary --timing -j 2 --top-module acq_model_run -Mdir $(MODEL_DIR) -o acq_model_run $^

ifneq ($(PATCHED_SRC),)
$(MODEL_SOURCES): $(PATCHED_SRC)/.applied ;
endif

# testbench on the RTL, as sign-off runs it
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench_$(BUILD_NAME)

clean:
	rm -rf build/*

# placed database held to the flow's own rules: no constraint that matches nothing,
# legal macros, every supply pin connected; also writes the placed netlist
PLACED_NETLIST := $(BUILD)/3_3_detail_place.v

check-placed: $(BUILD)/3_3_detail_place.odb
	$(layout_env) CHECK_ODB=$(BUILD)/3_3_detail_place.odb CHECK_NETLIST=$(PLACED_NETLIST) \
	  $(PNR) -exit flow/check_placed.tcl > $(BUILD)/logs/check_placed.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/check_placed.log; exit 1; }
	! grep -E 'STA-[0-9]+\].*(not found|does nothing)' $(BUILD)/logs/check_placed.log
	tail -1 $(BUILD)/logs/check_placed.log

# the netlist comes from check-placed, which runs first in ci
equiv-placed:
	test -s $(PLACED_NETLIST)
	$(MAKE) equiv EQUIV_NETLIST=$(PLACED_NETLIST)

early: $(BUILD)/3_3_detail_place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_3_detail_place.def --out build/signoff/early_$(BUILD_NAME)

# everything from a clean checkout to GDS, the project's own checks and the whole sign-off of each
# level; SIGNOFF_FLAGS=--release for a release
# The base's layout and views come first, because the final revisions are laid out on its floorplan
# and the base with ECO 1 is compared with its LEF. Each level is then prepared in turn (model,
# layout, views and the project's own checks), and its whole sign-off starts once it is prepared and
# the previous level's sign-off has ended: one sign-off at a time, since four side by side ran out of
# the machine's 48 GB. The next level's preparation runs beside each sign-off; the layout keeps
# THREADS threads, so each level's layout is the one that a run on its own gives.
signoff:
	$(MAKE) REVISION=base gds final-picture views
	$(MAKE) -j 2 --output-sync=recurse signoff-level-$(lastword $(LEVELS))

# prepare-level-LEVEL and signoff-level-LEVEL, each after the same step of the level before
define level_chain
.PHONY: prepare-level-$(1) signoff-level-$(1)
prepare-level-$(1): $(if $(2),prepare-level-$(2))
	$$(MAKE) REVISION=$(1) prepare-revision
signoff-level-$(1): prepare-level-$(1) $(if $(2),signoff-level-$(2))
	$$(MAKE) REVISION=$(1) signoff-only
endef
$(eval $(call level_chain,base,))
$(eval $(call level_chain,final,base))
$(eval $(call level_chain,eco1,final))
$(eval $(call level_chain,base_eco1,eco1))
$(eval $(call level_chain,base_eco2,base_eco1))
$(eval $(call level_chain,base_eco4,base_eco2))
$(eval $(call level_chain,final_eco4,base_eco4))

# one level: prepared, then signed off
signoff-revision: prepare-revision
	$(MAKE) signoff-only

# a level whose clock check misses goes on only where signoff/pending lists the miss
prepare-revision:
	$(MAKE) model
	$(MAKE) gds final-picture views
	$(MAKE) check-views check-pins
	$(MAKE) check-placed
	$(MAKE) check-floorplan
	$(MAKE) check-clocks || grep -q '^$(BUILD_NAME)_insertion ' signoff/pending
	$(MAKE) xcheck
	$(MAKE) scan-check
	$(MAKE) latency
	$(MAKE) utilization

signoff-only:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

# what every landing runs, in four lanes side by side: the base's bench with mutants and coverage,
# the base's flow through placement with its checks followed by the final's on the base's floorplan,
# and two lanes for the bench and model cases of the later levels
# Placement and the sign-off runs keep their thread and job counts, so their results are those of a
# run on its own, except that the mutants' proofs stop at a CPU time limit and can leave one more
# survivor on a loaded machine. The benches spend most of their time compiling one large file on a
# single core, which keeps the lanes at about 15 busy threads. After a failure make starts nothing
# new, and the lanes already running go on to their end before it exits.
CI_LEVELS := final eco1 base_eco1 base_eco2 base_eco4 final_eco4

ci:
	$(MAKE) -j 4 --output-sync=recurse ci-base-bench ci-final-layout $(addprefix ci-bench-,$(CI_LEVELS))

.PHONY: ci-base-bench ci-base-layout ci-final-layout $(addprefix ci-bench-,$(CI_LEVELS))
ci-base-bench:
	$(SIGNOFF) run signoff/galium_acq.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci_galium_acq

ci-base-layout:
	$(MAKE) model
	$(MAKE) place
	$(MAKE) check-placed
	$(MAKE) check-floorplan
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) xcheck
	$(MAKE) scan-check

ci-final-layout: ci-base-layout final-src
	$(MAKE) REVISION=final place
	$(MAKE) REVISION=final check-placed
	$(MAKE) REVISION=final check-floorplan
	$(MAKE) REVISION=final equiv-placed
	$(MAKE) REVISION=final early
	$(MAKE) REVISION=final xcheck
	$(MAKE) REVISION=final scan-check

# bench and model cases of a later level, once its sources are applied, and the bench again with every
# assertion but seed_on_time kept on through the late windows
define ci_bench
ci-bench-$(1): $(2)
	$$(SIGNOFF) run signoff/$(3).toml --only lock,design,bench -j $$(JOBS) --out build/signoff/ci_$(3)
	$$(MAKE) REVISION=$(1) model
	$$(MAKE) REVISION=$(1) bench-assertions
endef
$(eval $(call ci_bench,final,final-src,galium_acq_final))
$(eval $(call ci_bench,eco1,eco1-src,galium_acq_final_eco1))
$(eval $(call ci_bench,base_eco1,base-eco1-src,galium_acq_eco1))
$(eval $(call ci_bench,base_eco2,base-eco2-src,galium_acq_eco2))
$(eval $(call ci_bench,base_eco4,base-eco4-src,galium_acq_eco4))
$(eval $(call ci_bench,final_eco4,final-eco4-src,galium_acq_final_eco4))
