# Sign-off levels, one for each grade of the block. Each level names its own files exactly, since
# sse_core is a prefix of the others' names: flow/LEVEL, constraints/LEVEL, designs/LEVEL.json,
# build/LEVEL and signoff/LEVEL.toml. The two first-outline levels share flow/first_outline.
#   sse_core          the specification's grade, 1.125 GHz on the first outline
#   sse_core_1g25     1.25 GHz on the first outline
#   sse_core_compact  1.125 GHz on the compact outline
# make signoff builds and signs off every level unless LEVEL names one; every other target works
# on one level, sse_core unless LEVEL says otherwise.
LEVELS      := sse_core sse_core_1g25 sse_core_compact
SIGNOFF_LEVELS := $(if $(filter undefined,$(origin LEVEL)),$(LEVELS),$(LEVEL))
LEVEL       ?= sse_core
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is one of $(LEVELS))
endif
DESIGN      := sse_core
LEVEL_DIR   := flow/$(LEVEL)
DESIGN_JSON := designs/$(LEVEL).json
BUILD       := build/$(LEVEL)
SETUP       := $(LEVEL_DIR)/setup.tcl
SHARED_DIR  := flow/first_outline
FLOW        := flow/lib
OPENROAD    := openroad -no_init -no_splash -exit
PYTHON_EXE  ?= python3
export LEVEL SETUP DESIGN_JSON BUILD

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC := constraints/$(LEVEL)/sse_core_func.sdc constraints/$(LEVEL)/sse_core_shift.sdc
# A level's own script, and the shared one that it sources
level_files = $(LEVEL_DIR)/$(1) $(wildcard $(SHARED_DIR)/$(1))
COMMON := $(SETUP) $(SHARED_DIR)/setup.tcl $(FLOW)/common.tcl $(SDC)

.PHONY: synth floorplan place cts route final eco image image-final flow-ci check-floorplan signoff-early clean FORCE

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/6_dplace.odb
cts:       $(BUILD)/7_cts.odb
route:     $(BUILD)/8_route.odb
eco:       $(BUILD)/9_eco.odb
final:     $(BUILD)/10_final.gds

# Each stage depends on a hash of its inputs' content. The hash file is rewritten only when the
# hash changes, so a touched but unchanged input redoes nothing.
define content_hash
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define stage
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) $(1) 2>&1 | tee $(BUILD)/logs/$(2).log
endef

# Slow and fast views of the SRAM, estimated from the kit's typical view (scripts/sram_views.py)
SRAM_VIEWS := $(BUILD)/sram_views
.PHONY: sram-views
sram-views: $(SRAM_VIEWS)/factors.txt
$(SRAM_VIEWS)/factors.txt: scripts/sram_views.py
	python3 scripts/sram_views.py --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(SRAM_VIEWS)

$(BUILD)/hash/synth: $(RTL) $(DESIGN_JSON) $(SETUP) $(SHARED_DIR)/setup.tcl $(FLOW)/synth.tcl $(SRAM_VIEWS)/factors.txt FORCE
	$(content_hash)
$(BUILD)/1_synth.v: $(BUILD)/hash/synth
	@mkdir -p $(BUILD)/logs
	YOSYS_MAX_THREADS=1 yosys -c $(FLOW)/synth.tcl 2>&1 | tee $(BUILD)/logs/1_synth.log

$(BUILD)/hash/floorplan: $(BUILD)/1_synth.v $(COMMON) $(FLOW)/floorplan.tcl $(call level_files,floorplan.tcl) FORCE
	$(content_hash)
$(BUILD)/2_floorplan.odb: $(BUILD)/hash/floorplan
	$(call stage,$(FLOW)/floorplan.tcl,2_floorplan)

$(BUILD)/hash/scan: $(BUILD)/2_floorplan.odb $(COMMON) $(FLOW)/scan_replace.tcl FORCE
	$(content_hash)
$(BUILD)/3_scan.odb: $(BUILD)/hash/scan
	$(call stage,$(FLOW)/scan_replace.tcl,3_scan)

$(BUILD)/hash/gplace: $(BUILD)/3_scan.odb $(COMMON) $(FLOW)/global_place.tcl $(FLOW)/scan_stitch.tcl $(call level_files,preplace.tcl) FORCE
	$(content_hash)
$(BUILD)/4_gplace.odb: $(BUILD)/hash/gplace
	$(call stage,$(FLOW)/global_place.tcl,4_gplace)

$(BUILD)/hash/resize: $(BUILD)/4_gplace.odb $(COMMON) $(FLOW)/resize.tcl FORCE
	$(content_hash)
$(BUILD)/5_resize.odb: $(BUILD)/hash/resize
	$(call stage,$(FLOW)/resize.tcl,5_resize)

$(BUILD)/hash/dplace: $(BUILD)/5_resize.odb $(COMMON) $(FLOW)/detail_place.tcl $(FLOW)/spare_cells.tcl $(call level_files,spares.tcl) FORCE
	$(content_hash)
$(BUILD)/6_dplace.odb: $(BUILD)/hash/dplace
	$(call stage,$(FLOW)/detail_place.tcl,6_dplace)

$(BUILD)/hash/cts: $(BUILD)/6_dplace.odb $(COMMON) $(FLOW)/cts.tcl $(FLOW)/spare_clocks.tcl $(call level_files,spares.tcl) $(FLOW)/scan_restitch.tcl $(FLOW)/clock_balance.tcl $(call level_files,clock.tcl) $(wildcard $(LEVEL_DIR)/clock_edits.tcl) FORCE
	$(content_hash)
$(BUILD)/7_cts.odb: $(BUILD)/hash/cts
	$(call stage,$(FLOW)/cts.tcl,7_cts)

$(BUILD)/hash/route: $(BUILD)/7_cts.odb $(COMMON) $(FLOW)/route.tcl FORCE
	$(content_hash)
$(BUILD)/8_route.odb: $(BUILD)/hash/route
	$(call stage,$(FLOW)/route.tcl,8_route)

$(BUILD)/hash/eco: $(BUILD)/8_route.odb $(COMMON) $(FLOW)/eco.tcl $(FLOW)/eco_apply.tcl $(call level_files,eco.tcl) $(call level_files,mac_stages.tcl) FORCE
	$(content_hash)
$(BUILD)/9_eco.odb: $(BUILD)/hash/eco
	$(call stage,$(FLOW)/eco.tcl,9_eco)
	$(call stage,$(FLOW)/eco_apply.tcl,9_eco_apply)

$(BUILD)/hash/final: $(BUILD)/9_eco.odb $(COMMON) $(FLOW)/final.tcl $(FLOW)/stream_gds.py FORCE
	$(content_hash)
$(BUILD)/10_final.odb: $(BUILD)/hash/final
	$(call stage,$(FLOW)/final.tcl,10_final)
$(BUILD)/10_final.gds: $(BUILD)/10_final.odb
	$(PYTHON_EXE) $(FLOW)/stream_gds.py $(BUILD)/10_final.def $@ 2>&1 | tee $(BUILD)/logs/10_gds.log

image: $(BUILD)/reports/6_dplace.png
$(BUILD)/reports/6_dplace.png: $(BUILD)/6_dplace.odb $(FLOW)/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW)/image.tcl
image-final: $(BUILD)/10_final.odb $(FLOW)/image.tcl
	IMAGE_STAGE=10_final QT_QPA_PLATFORM=offscreen $(OPENROAD) $(FLOW)/image.tcl

# CI: the flow through global placement, the floorplan check and the early sign-off run
flow-ci: check-floorplan signoff-early

check-floorplan: $(BUILD)/4_gplace.odb
	scripts/own_check.sh floorplan_placed env DB=$(BUILD)/4_gplace.odb $(OPENROAD) scripts/check_floorplan.tcl

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_NAME   := $(basename $(notdir $(SIGNOFF_CONFIG)))

signoff-early: $(BUILD)/4_gplace.odb
	signoff run -j 4 $(SIGNOFF_CONFIG) --early $(BUILD)/4_gplace.odb --out build/signoff-early/$(LEVEL)

clean:
	rm -rf $(BUILD)

# Routed base of a release, rebuilt from its commit as the start of a metal-only ECO:
# make base BASE_COMMIT=<commit> [LEVEL=<level>] gives build/base-<commit>-<level>/<level>/10_final.odb
# and .def, with their hashes. The thread count is pinned in the setup, so two builds give the
# same layout.
BASE_COMMIT ?=

.PHONY: base
base:
	@test -n "$(BASE_COMMIT)" || { echo "make base: give BASE_COMMIT, a release's commit from the README"; exit 1; }
	scripts/base.sh $(BASE_COMMIT) $(if $(filter command line,$(origin LEVEL)),$(LEVEL))

# Tests: the model, the lane and round units, the bench through signoff, the flow through placement and the
# project's own checks. This is the README's test command and what CI runs.
.PHONY: test model-check unit-check bench-check four-state placed-checks signoff own-checks views

test: model-check unit-check four-state bench-check flow-ci placed-checks levels-self-test levels-early

# Each level's floorplan check must fail with another outline's targets, and its spare check on a
# copy without one group.
OTHER_TARGETS_sse_core         := flow/sse_core_compact/targets.tcl
OTHER_TARGETS_sse_core_1g25    := flow/sse_core_compact/targets.tcl
OTHER_TARGETS_sse_core_compact := flow/sse_core/targets.tcl
.PHONY: levels-self-test
levels-self-test: $(BUILD)/6_dplace.odb
	bash tests/levels/floorplan_targets.sh $(BUILD)/4_gplace.odb $(SETUP) $(OTHER_TARGETS_$(LEVEL))
	bash tests/levels/spare_group.sh $(BUILD)/6_dplace.odb $(SETUP)

# The other levels' constraints against their limits, on each one's synthesized netlist
EARLY_LEVELS := $(filter-out $(LEVEL),$(LEVELS))
.PHONY: levels-early
levels-early: $(addprefix levels-early-,$(EARLY_LEVELS))
levels-early-%:
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL -u SETUP -u DESIGN_JSON -u BUILD -u FINAL \
	  make --no-print-directory LEVEL=$* SETUP=flow/$*/setup.tcl DESIGN_JSON=designs/$*.json BUILD=build/$* build/$*/1_synth.v
	signoff run -j 4 signoff/$*.toml --early build/$*/1_synth.v --out build/signoff-early/$*

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

unit-check:
	bash tests/unit/run_mac_lane.sh
	bash tests/unit/run_round_sat.sh

four-state:
	scripts/own_check.sh four_state bash scripts/four_state.sh .

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-bench/$(LEVEL)

placed-checks: $(BUILD)/6_dplace.odb
	scripts/own_check.sh stage_balance_placed env DB=$(BUILD)/6_dplace.odb $(OPENROAD) scripts/stage_balance.tcl
	scripts/own_check.sh vt_share_placed env DB=$(BUILD)/6_dplace.odb $(OPENROAD) scripts/vt_share.tcl
	scripts/own_check.sh scan_shift_placed bash scripts/scan_shift.sh $(BUILD)/6_dplace.odb
	scripts/own_check.sh spare_cells_placed env DB=$(BUILD)/6_dplace.odb $(OPENROAD) scripts/spare_cells.tcl

# Sign-off: every stage to GDS, the whole signoff run and the project's own checks on the final
# database. Every check runs even after a failure, and the target fails at the end if sign-off
# ends in FAIL or ERROR or an own check fails that signoff/pending does not list.
FINAL := $(BUILD)

ifeq ($(words $(SIGNOFF_LEVELS)),1)
signoff: $(FINAL)/10_final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_RUN) || status=1; \
	$(MAKE) own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL $(LEVEL)"; fi; \
	exit $$status
else
signoff:
	bash scripts/signoff_levels.sh $(SIGNOFF_LEVELS)
endif

own-checks: $(FINAL)/10_final.gds
	failed=""; \
	scripts/own_check.sh four_state bash scripts/four_state.sh . || failed="$$failed four_state"; \
	scripts/own_check.sh scan_shift bash scripts/scan_shift.sh $(FINAL)/10_final.odb || failed="$$failed scan_shift"; \
	scripts/own_check.sh stage_balance env DB=$(FINAL)/10_final.odb $(OPENROAD) scripts/stage_balance.tcl || failed="$$failed stage_balance"; \
	scripts/own_check.sh register_fanout env DB=$(FINAL)/10_final.odb $(OPENROAD) scripts/register_fanout.tcl || failed="$$failed register_fanout"; \
	scripts/own_check.sh vt_share env DB=$(FINAL)/10_final.odb $(OPENROAD) scripts/vt_share.tcl || failed="$$failed vt_share"; \
	scripts/own_check.sh clock_report env DB=$(FINAL)/10_final.odb $(OPENROAD) scripts/clock_report.tcl || failed="$$failed clock_report"; \
	scripts/own_check.sh spare_cells env DB=$(FINAL)/10_final.odb SIGNOFF_POWER=$(SIGNOFF_RUN)/power/instances.tsv $(OPENROAD) scripts/spare_cells.tcl || failed="$$failed spare_cells"; \
	scripts/own_check.sh hold_buffers env DB=$(FINAL)/10_final.odb SIGNOFF_POWER=$(SIGNOFF_RUN)/power/instances.tsv $(OPENROAD) scripts/hold_buffers.tcl || failed="$$failed hold_buffers"; \
	scripts/own_check.sh floorplan_routed env DB=$(FINAL)/10_final.odb $(OPENROAD) scripts/check_floorplan.tcl || failed="$$failed floorplan_routed"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# Hand-off views: GDS, LEF, maximum and minimum Liberty and SPEF by corner, netlist and SDC
views: $(FINAL)/10_final.gds
	BUILD=$(FINAL) VIEW_CORNER=slow $(OPENROAD) $(FLOW)/views.tcl 2>&1 | tee $(FINAL)/logs/11_views_slow.log
	BUILD=$(FINAL) VIEW_CORNER=fast $(OPENROAD) $(FLOW)/views.tcl 2>&1 | tee $(FINAL)/logs/11_views_fast.log
	BUILD=$(FINAL) VIEW_CORNER=slow VIEW_DIR=$(FINAL)/views $(OPENROAD) scripts/views/min_model.tcl 2>&1 | tee $(FINAL)/logs/11_views_slow_min.log
	BUILD=$(FINAL) VIEW_CORNER=fast VIEW_DIR=$(FINAL)/views $(OPENROAD) scripts/views/min_model.tcl 2>&1 | tee $(FINAL)/logs/11_views_fast_min.log
	cp $(FINAL)/10_final.gds $(FINAL)/views/$(DESIGN).gds
	scripts/views/copy_reports.sh $(SIGNOFF_RUN) $(FINAL)/views/reports

# Hand-off views read back against the final database and the sign-off run. Every comparison
# runs, and the target fails at the end if any of them failed.
VIEW_DIR    ?= $(FINAL)/views
SIGNOFF_RUN := build/signoff/$(SIGNOFF_NAME)
VIEW_CHECKS ?= $(FINAL)/view_checks
# Pins of release 1.3's abstract LEF, which every grade keeps. The derivative respaces its north
# pins over the shorter edge, so there only their order, layers and shapes are compared.
LEF_PINS    := tests/cases/views/release_1_3_pins.tsv
LEF_RESPACED_sse_core_compact := north

.PHONY: view-checks view-checks-self-test

view-checks:
	failed=""; \
	openroad -python -no_splash -exit scripts/views/check_lef.py --design $(DESIGN) --lef $(VIEW_DIR)/$(DESIGN).lef --db $(FINAL)/10_final.odb || failed="$$failed lef"; \
	python3 scripts/views/lef_pins.py --design $(DESIGN) --lef $(VIEW_DIR)/$(DESIGN).lef --reference $(LEF_PINS) --respaced-edges $(LEF_RESPACED_$(LEVEL)) || failed="$$failed lef_pins"; \
	$(PYTHON_EXE) scripts/views/check_gds.py --design $(DESIGN) --gds $(VIEW_DIR)/$(DESIGN).gds --lef $(VIEW_DIR)/$(DESIGN).lef --db $(FINAL)/10_final.odb || failed="$$failed gds"; \
	BUILD=$(FINAL) python3 scripts/views/check_timing.py --design $(DESIGN) --views $(VIEW_DIR) --signoff $(SIGNOFF_RUN) --out $(VIEW_CHECKS) --jobs 2 || failed="$$failed timing"; \
	BUILD=$(FINAL) python3 scripts/views/check_liberty.py --design $(DESIGN) --views $(VIEW_DIR) --out $(VIEW_CHECKS) --jobs 2 || failed="$$failed liberty"; \
	if [ -n "$$failed" ]; then echo "view checks failed:$$failed"; exit 1; fi

# Each view check must pass the views as written and fail a spoiled copy.
view-checks-self-test:
	openroad -python -no_splash -exit scripts/views/check_lef.py --self-test --design $(DESIGN) --lef $(VIEW_DIR)/$(DESIGN).lef --db $(FINAL)/10_final.odb
	python3 scripts/views/lef_pins.py --self-test --design $(DESIGN) --lef $(VIEW_DIR)/$(DESIGN).lef --reference $(LEF_PINS) --respaced-edges $(LEF_RESPACED_$(LEVEL))
	$(PYTHON_EXE) scripts/views/check_gds.py --self-test --design $(DESIGN) --gds $(VIEW_DIR)/$(DESIGN).gds --lef $(VIEW_DIR)/$(DESIGN).lef --db $(FINAL)/10_final.odb
	BUILD=$(FINAL) python3 scripts/views/check_timing.py --self-test --design $(DESIGN) --views $(VIEW_DIR) --signoff $(SIGNOFF_RUN) --out $(VIEW_CHECKS)
	BUILD=$(FINAL) python3 scripts/views/check_liberty.py --self-test --design $(DESIGN) --views $(VIEW_DIR) --out $(VIEW_CHECKS)
	scripts/views/copy_reports.sh --self-test

# The flow's estimates at the clock tree stage, after global routing and routed, against the
# sign-off run, endpoint by endpoint. The tree stage's estimate is taken on the final database as
# well as its own, so that only the parasitics differ.
CORRELATION ?= $(BUILD)/correlation
STAGE_TIMING = env DB=$(1) ESTIMATE=$(2) OUT=$(CORRELATION)/$(3) FLOW_THREADS=3 $(4) $(OPENROAD) scripts/correlation/stage_timing.tcl > $(CORRELATION)/$(3).log 2>&1

.PHONY: correlation
correlation: $(BUILD)/10_final.odb
	@mkdir -p $(CORRELATION)
	$(call STAGE_TIMING,$(BUILD)/10_final.odb,placement,tree_stage) & \
	$(call STAGE_TIMING,$(BUILD)/7_cts.odb,placement,tree_stage_own) & \
	$(call STAGE_TIMING,$(BUILD)/8_groute.odb,global_route,global_route) & \
	$(call STAGE_TIMING,$(BUILD)/10_final.odb,extracted,routed,SPEF=$(BUILD)/9_eco.spef) & \
	wait
	for session in tree_stage tree_stage_own global_route routed; do \
	  tail -n 1 $(CORRELATION)/$$session.log | grep -qx PASS || { echo "$$session: no closing PASS"; exit 1; }; \
	done
	for session in tree_stage global_route routed tree_stage_own; do \
	  echo "== $$session"; \
	  python3 scripts/correlation/compare.py --estimate $(CORRELATION)/$$session --signoff $(SIGNOFF_RUN) --routed $(CORRELATION)/routed || exit 1; \
	done | tee $(CORRELATION)/table.txt
