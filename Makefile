# Erbachel-GRK build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD ?= build

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Physical flow: ORFS synthesis, then our own OpenROAD stages
# ---------------------------------------------------------------------------

.PHONY: synth-tile place-tile abstract-tile synth-top place-top early check-floorplan ci-flow
.SECONDARY:
.SECONDEXPANSION:

# Every run is pinned to six threads so that results repeat exactly
NUM_CORES := 6
OPENROAD := timeout 7200 openroad -exit -no_init -threads $(NUM_CORES)
OPENROAD_PYTHON := timeout 600 openroad -python -exit -no_init -threads $(NUM_CORES)

RTL_FIRST := rtl/grk_pkg.sv rtl/grk_coeff_pkg.sv
RTL_FILES ?= $(RTL_FIRST) $(filter-out $(RTL_FIRST),$(sort $(wildcard rtl/*.sv)))

# The tile's synthesis reads only its own files, so top-level edits leave it alone
RTL_FILES_grk_top := $(RTL_FILES)
RTL_FILES_grk_tile := $(RTL_FIRST) rtl/grk_clock_gate.sv rtl/grk_mul.sv rtl/grk_poly_eval.sv \
  rtl/grk_tile_mul.sv rtl/grk_tile_normal_index.sv rtl/grk_tile.sv

# The platform's own list, plus DFFHQx4, which has no scan twin. It has to go on
# the command line because the platform's config.mk overwrites the variable.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
ORFS_REPORTS = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base

stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)

synth-tile: $(BUILD)/grk_tile/1_synth.v
place-tile: $(BUILD)/grk_tile/6_dplace.odb
abstract-tile: $(BUILD)/grk_tile/abstract/grk_tile.lef
synth-top: $(BUILD)/grk_top/1_synth.v
place-top: $(BUILD)/grk_top/6_dplace.odb

# Synthesis
# We stop ORFS at its netlist: the top's netlist holds the tile as a black box, which
# ORFS's own database step can't link.
$(BUILD)/%/stamps/1_synth: $$(RTL_FILES_$$*) flow/%/config.mk constraints/%.func.sdc constraints/%.sdc FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --text "$(DONT_USE)"

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/1_synth
	rm -rf $(BUILD)/$*/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$*/config.mk \
	  WORK_HOME=$(abspath $(BUILD)/$*/orfs) NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(RTL_FILES_$*)" DONT_USE_CELLS="$(DONT_USE)" $(abspath $(call ORFS_RESULTS,$*))/1_2_yosys.v
	cp $(call ORFS_RESULTS,$*)/1_2_yosys.v $@
	$(if $(filter grk_top,$*),$(PYTHON) scripts/strip_block_params.py $@ grk_tile)
	cp $(call ORFS_REPORTS,$*)/synth_stat.txt $(BUILD)/$*/1_synth_stat.txt
	$(PYTHON) scripts/count_cells.py --top $* $@ | tee $(BUILD)/$*/1_synth_cells.txt

# Floorplan, power grid, scan swap, global and detailed placement
LEVEL_INPUTS_grk_tile :=
TILE_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/grk_tile/abstract/grk_tile_$(corner).lib)
LEVEL_INPUTS_grk_top := $(BUILD)/grk_tile/abstract/grk_tile.lef $(TILE_VIEWS)
STAGE_COMMON := flow/common.tcl flow/$$*/config.mk constraints/$$*.func.sdc constraints/$$*.sdc

$(BUILD)/%/stamps/2_floorplan: $(BUILD)/%/1_synth.v flow/$$*/floorplan.tcl $(STAGE_COMMON) $$(LEVEL_INPUTS_$$*) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/stamps/3_pdn: $(BUILD)/%/2_floorplan.odb flow/$$*/pdn.tcl $(STAGE_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/stamps/4_scan: $(BUILD)/%/3_pdn.odb flow/scan_swap.tcl $(STAGE_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/stamps/5_gplace: $(BUILD)/%/4_scan.odb flow/global_place.tcl flow/scan_stitch.tcl $(STAGE_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/stamps/6_dplace: $(BUILD)/%/5_gplace.odb flow/detail_place.tcl $(STAGE_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/2_floorplan
	$(call stage_env,$*) $(OPENROAD) flow/$*/floorplan.tcl 2>&1 | tee $(BUILD)/$*/2_floorplan.log

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/stamps/3_pdn
	$(call stage_env,$*) $(OPENROAD) flow/$*/pdn.tcl 2>&1 | tee $(BUILD)/$*/3_pdn.log

$(BUILD)/%/4_scan.odb: $(BUILD)/%/stamps/4_scan
	$(call stage_env,$*) $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/$*/4_scan.log

$(BUILD)/%/5_gplace.odb: $(BUILD)/%/stamps/5_gplace
	$(call stage_env,$*) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/$*/5_gplace.log

$(BUILD)/%/6_dplace.odb: $(BUILD)/%/stamps/6_dplace
	$(call stage_env,$*) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(BUILD)/$*/6_dplace.log

# Tile abstract for the top: LEF, and one Liberty view a corner, each in its own session
$(BUILD)/grk_tile/stamps/abstract: $(BUILD)/grk_tile/6_dplace.odb flow/abstract.tcl flow/common.tcl FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/grk_tile/abstract/grk_tile.lef: $(BUILD)/grk_tile/stamps/abstract
	mkdir -p $(@D)
	for view in lef slow typical fast; do \
	  $(call stage_env,grk_tile) ABSTRACT_VIEW=$$view $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/$$view.log; \
	done

$(TILE_VIEWS): $(BUILD)/grk_tile/abstract/grk_tile.lef

# Early sign-off of constraints and taps on the placed databases
early: $(BUILD)/grk_tile/6_dplace.odb $(BUILD)/grk_top/6_dplace.odb
	timeout 1800 signoff run -j $(NUM_CORES) signoff/grk_tile.toml --early $(BUILD)/grk_tile/6_dplace.odb --out $(BUILD)/signoff/grk_tile.early
	timeout 3600 signoff run -j $(NUM_CORES) signoff/grk_top.toml --early $(BUILD)/grk_top/6_dplace.odb --out $(BUILD)/signoff/grk_top.early

# Floorplan and scan targets of both placed levels
# The bad case must fail on its findings; a crash there fails the target too.
check-floorplan: $(BUILD)/grk_tile/6_dplace.odb $(BUILD)/grk_top/6_dplace.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py grk_tile $(BUILD)/grk_tile/6_dplace.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py grk_top $(BUILD)/grk_top/6_dplace.odb
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py grk_tile tests/cases/bad_floorplan/grk_tile.def \
	  --config tests/cases/bad_floorplan/config.mk | tee $(BUILD)/bad_floorplan.log; then false; fi
	grep -q "FLOORPLAN FAIL .* findings in tests/cases/bad_floorplan" $(BUILD)/bad_floorplan.log

# CI: the tile through global placement, held to its constraints, macros and supplies
ci-flow: $(BUILD)/grk_tile/5_gplace.odb
	$(call stage_env,grk_tile) STAGE_DB=$(BUILD)/grk_tile/5_gplace.odb $(OPENROAD) flow/check_stage.tcl 2>&1 | tee $(BUILD)/grk_tile/ci_flow.log

# Placed layout pictures for the run records
.PHONY: layout-pictures
layout-pictures: runs/grk_tile_placed.png runs/grk_top_placed.png

runs/%_placed.png: $(BUILD)/%/6_dplace.odb flow/snapshot.tcl
	$(call stage_env,$*) SNAPSHOT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/snapshot.tcl

# ---------------------------------------------------------------------------
# Tests and CI
# ---------------------------------------------------------------------------

.PHONY: ci test-model test-units xcheck bench mutants early-ci check-floorplan-ci

SIGNOFF := timeout 5400 signoff run -j 8

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

test-units:
	bash tests/tile/run.sh $(abspath $(BUILD)/tile_unit)
	FUNC_BUILD=$(abspath $(BUILD)/func_unit) bash tests/func/run.sh
	bash tests/control/run.sh $(abspath $(BUILD)/control_unit)

xcheck:
	GRK_XCHECK_BUILD=$(abspath $(BUILD)/xcheck) bash tests/xcheck/run.sh

# Each sign-off run gets its own folder, since a run empties it first
bench:
	$(SIGNOFF) signoff/grk_top.toml --only lock,design,bench --out $(BUILD)/signoff/grk_top.bench
	$(SIGNOFF) signoff/grk_tile.toml --only lock,design,bench --out $(BUILD)/signoff/grk_tile.bench

mutants:
	$(SIGNOFF) signoff/grk_top.toml --only mutants --out $(BUILD)/signoff/grk_top.mutants
	$(SIGNOFF) signoff/grk_tile.toml --only mutants --out $(BUILD)/signoff/grk_tile.mutants

# CI places only the tile, so the top's constraints are judged on its netlist
early-ci: $(BUILD)/grk_tile/5_gplace.odb $(BUILD)/grk_top/1_synth.v
	$(SIGNOFF) signoff/grk_tile.toml --early $(BUILD)/grk_tile/5_gplace.odb --out $(BUILD)/signoff/grk_tile.early
	$(SIGNOFF) signoff/grk_top.toml --early $(BUILD)/grk_top/1_synth.v --out $(BUILD)/signoff/grk_top.early

ci: test-model test-units xcheck bench mutants ci-flow early-ci check-floorplan-ci

check-floorplan-ci: $(BUILD)/grk_tile/5_gplace.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py grk_tile $(BUILD)/grk_tile/5_gplace.odb
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py grk_tile tests/cases/bad_floorplan/grk_tile.def \
	  --config tests/cases/bad_floorplan/config.mk | tee $(BUILD)/bad_floorplan.log; then false; fi
	grep -q "FLOORPLAN FAIL .* findings in tests/cases/bad_floorplan" $(BUILD)/bad_floorplan.log

# The README's small picture of the placed top
runs/grk_top_placed_small.png: runs/grk_top_placed.png
	convert $< -resize 400x400 $@
