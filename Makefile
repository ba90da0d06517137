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

# Every run is pinned to its thread count so that results repeat exactly: six for the
# tile and eight for the top, so that both fit the machine side by side
NUM_CORES := 6
THREADS_grk_tile := 6
THREADS_grk_top := 8
# The top's detailed route runs alone at the end, so it takes fourteen
DROUTE_THREADS_grk_top := 14
# The top's global route, with hold repair of the shift hops, runs past two hours
STAGE_TIMEOUT_grk_top := 14400
OPENROAD = timeout $(or $(STAGE_TIMEOUT_$*),7200) openroad -exit -no_init -threads $(or $(THREADS_$*),$(NUM_CORES))
openroad_at = timeout $(or $(STAGE_TIMEOUT_$(1)),7200) openroad -exit -no_init -threads $(or $(THREADS_$(1)),$(NUM_CORES))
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
# The top also bars the cells whose pins the detailed router reaches worst
# (POOR_ACCESS_CELLS in its config)
DONT_USE_grk_tile := $(DONT_USE)
DONT_USE_grk_top := $(DONT_USE) $(shell sed -n 's/^export POOR_ACCESS_CELLS = //p' flow/grk_top/config.mk)

ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
ORFS_REPORTS = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base

stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$(THREADS_$(1))

synth-tile: $(BUILD)/grk_tile/1_synth.v
place-tile: $(BUILD)/grk_tile/6_dplace.odb
abstract-tile: $(BUILD)/grk_tile/abstract/grk_tile.lef
synth-top: $(BUILD)/grk_top/1_synth.v
place-top: $(BUILD)/grk_top/6_dplace.odb

# Synthesis
# We stop ORFS at its netlist: the top's netlist holds the tile as a black box, which
# ORFS's own database step can't link.
SYNTH_HOOKS_grk_top := flow/grk_top/keep_names.tcl
$(BUILD)/%/stamps/1_synth: $$(RTL_FILES_$$*) $$(SYNTH_HOOKS_$$*) flow/%/config.mk constraints/%.func.sdc constraints/%.sdc FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --text "$(DONT_USE_$*)"

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/1_synth
	rm -rf $(BUILD)/$*/orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$*/config.mk \
	  WORK_HOME=$(abspath $(BUILD)/$*/orfs) NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(RTL_FILES_$*)" DONT_USE_CELLS="$(DONT_USE_$*)" $(abspath $(call ORFS_RESULTS,$*))/1_2_yosys.v
	cp $(call ORFS_RESULTS,$*)/1_2_yosys.v $@
	$(if $(filter grk_top,$*),$(PYTHON) scripts/strip_block_params.py $@ grk_tile)
	cp $(call ORFS_REPORTS,$*)/synth_stat.txt $(BUILD)/$*/1_synth_stat.txt
	$(PYTHON) scripts/count_cells.py --top $* $@ | tee $(BUILD)/$*/1_synth_cells.txt

# Floorplan, power grid, scan swap, global and detailed placement
LEVEL_INPUTS_grk_tile :=
# The top takes the tile's committed hand-off views (flow/common.tcl), so that the two
# levels build side by side; the tile's sign-off holds them equal to its own build.
TILE_VIEWS := $(foreach corner,ss tt ff,handoff/grk_tile/grk_tile_$(corner).lib)
LEVEL_INPUTS_grk_top := handoff/grk_tile/grk_tile.lef $(TILE_VIEWS)
STAGE_COMMON := flow/common.tcl flow/$$*/config.mk constraints/$$*.func.sdc constraints/$$*.sdc
CLOCKED_COMMON := $(STAGE_COMMON) flow/clocked.tcl flow/$$*/route.mk

# The top's outline takes its die area goal from the limits
FLOORPLAN_INPUTS_grk_top := signoff/grk_top.limits.toml
$(BUILD)/%/stamps/2_floorplan: $(BUILD)/%/1_synth.v flow/$$*/floorplan.tcl $(STAGE_COMMON) $$(LEVEL_INPUTS_$$*) $$(FLOORPLAN_INPUTS_$$*) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/stamps/3_pdn: $(BUILD)/%/2_floorplan.odb flow/$$*/pdn.tcl $(STAGE_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/stamps/4_scan: $(BUILD)/%/3_pdn.odb flow/scan_swap.tcl $(STAGE_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/stamps/5_gplace: $(BUILD)/%/4_scan.odb flow/global_place.tcl flow/$$*/pins.tcl $$(wildcard flow/$$*/seed.tcl) flow/scan_stitch.tcl \
  flow/port_buffers.tcl $(STAGE_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/stamps/6_dplace: $(BUILD)/%/5_gplace.odb flow/detail_place.tcl flow/port_buffers.tcl flow/$$*/route.mk $(STAGE_COMMON) FORCE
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

# Clock tree, global route, detailed route, repair and fill
$(BUILD)/%/stamps/7_cts: $(BUILD)/%/6_dplace.odb flow/cts.tcl $(CLOCKED_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/stamps/8_groute: $(BUILD)/%/7_cts.odb flow/global_route.tcl $(CLOCKED_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

# Both levels route in one session with the router's own rounds. Run top-13 split
# the top's route in two, since its first three rounds took 4.2 hours, and the second
# session had to begin with a round that found the open nets and the violations again
# (73 minutes). Stepping through the router's rounds gains nothing either: on the
# tile's global route the steps took 27.4 minutes to no violation, its own loop 25.7.
$(BUILD)/%/stamps/9_droute: $(BUILD)/%/8_groute.odb flow/detail_route.tcl scripts/droute_resume.py flow/open_pins.tcl $(CLOCKED_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

# Repair after the detailed route (flow/repair.tcl), on extracted parasitics, in two
# rounds with the same settings: 10_repair on the route, and 11_eco on the parasitics of
# 10_repair's route. A round judges each net that it opens on the global router's
# estimate: in run top-20 the single round's setup of 0.0 ps read -53.4 ps once routed
# and extracted, and its hold of +5.0 ps -15.4 ps. The second round repairs on the
# routed parasitics what the first misjudged.
#
# A level is repaired only where it fails, so the signed-off tile, with hold at +3.4 ps
# and setup at +82.4 ps there (run eco-4), goes through both rounds byte for byte.
#
# The top keeps 40 ps of setup margin, against the misjudgment above, and 5 ps of hold,
# since flat timing read its hold at func SS 3.4 ps worse than its own run did (run
# top-13). The tiles' record inputs keep 25 ps of hold, since flat timing read them
# 17.9 ps worse than the tile's view did in run top-20. Slew is repaired to 15% under the
# limit: sign-off read 23 pins over it at SS in run top-20, where the flow read none. The
# global route's hold buffers come out of setup paths, and the early registers on port
# paths get clock delays (flow/port_skew.tcl): run top-20's sign-off read them 62.8 ps
# from their mean at SS, against 50. Hold buffers are BUFx2, about 10 ps each at FF.
REPAIR_SETUP_MARGIN_PS_grk_tile := 0
REPAIR_SETUP_MARGIN_PS_grk_top := 40
REPAIR_HOLD_MARGIN_PS_grk_tile := 0
REPAIR_HOLD_MARGIN_PS_grk_top := 5
REPAIR_OPTIONS_grk_tile :=
REPAIR_OPTIONS_grk_top := REPAIR_HOLD_PIN_MARGINS='u_tile*/rec_data* 25' REPAIR_SLEW_MARGIN_PCT=15 \
  REPAIR_UNBUFFER_HOLD=1 REPAIR_UNBUFFER_MAX_PINS=8 REPAIR_PORT_SKEW_SPAN_PS=60 REPAIR_PORT_SKEW_CELL=BUFx8_ASAP7_75t_L
repair_env = REPAIR_SETUP_MARGIN_PS=$(REPAIR_SETUP_MARGIN_PS_$(1)) REPAIR_HOLD_MARGIN_PS=$(REPAIR_HOLD_MARGIN_PS_$(1)) \
  REPAIR_BUFFER_CELL=BUFx2_ASAP7_75t_L REPAIR_BUFFER_DELAY_PS=10 $(REPAIR_OPTIONS_$(1))
REPAIR_INPUTS = $$(LEVEL_INPUTS_$$*) flow/extract.tcl flow/repair.tcl flow/repair_route.tcl flow/port_skew.tcl \
  scripts/droute_resume.py flow/open_pins.tcl $(CLOCKED_COMMON)
$(BUILD)/%/stamps/10_repair: $(BUILD)/%/9_droute.odb $(REPAIR_INPUTS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --text "$(call repair_env,$*)"

$(BUILD)/%/stamps/11_eco: $(BUILD)/%/10_repair.odb $(REPAIR_INPUTS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --text "$(call repair_env,$*)"

$(BUILD)/%/stamps/final: $(BUILD)/%/11_eco.odb flow/finish.tcl flow/port_buffers.tcl $(CLOCKED_COMMON) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/%/7_cts.odb: $(BUILD)/%/stamps/7_cts
	$(call stage_env,$*) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/$*/7_cts.log

$(BUILD)/%/8_groute.odb: $(BUILD)/%/stamps/8_groute
	$(call stage_env,$*) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/$*/8_groute.log

# A route that stops on a pin without access point (DRT-1231) runs again in a new
# process with that pin's net opened (scripts/droute_resume.py)
$(BUILD)/%/9_droute.odb: $(BUILD)/%/stamps/9_droute
	$(call stage_env,$*) NUM_CORES=$(or $(DROUTE_THREADS_$*),$(THREADS_$*)) $(PYTHON) scripts/droute_resume.py \
	  --build $(BUILD)/$* --input 8_groute --log $(BUILD)/$*/9_droute.log \
	  --open-command "timeout 1800 openroad -exit -no_init -threads 1 flow/open_pins.tcl" \
	  -- timeout 18000 openroad -exit -no_init -threads $(or $(DROUTE_THREADS_$*),$(THREADS_$*)) flow/detail_route.tcl

# A repair stage of level $(1) in folder $(2), from routed stage $(3) to stage $(4), with the
# settings $(5), as one shell command so that a target can expect it to fail.
# Extraction rewrites the wires that it reads, so it runs in a session of its own. Where
# the repair changes nothing it copies $(3) through and no route runs; otherwise the
# opened nets are routed, and the route runs again with the net of each pin that loses
# its access point (DRT-1231) opened too.
define repair_stage
rm -f $(2)/$(4).odb $(2)/$(4)_edit.odb && \
$(call stage_env,$(1)) BUILD_DIR=$(2) EXTRACT_STAGE=$(3) $(call openroad_at,$(1)) flow/extract.tcl 2>&1 | tee $(2)/$(3)_extract.log && \
$(call stage_env,$(1)) BUILD_DIR=$(2) REPAIR_IN=$(3) REPAIR_OUT=$(4) $(5) $(call openroad_at,$(1)) flow/repair.tcl 2>&1 | tee $(2)/$(4).log && \
if [ -f $(2)/$(4)_edit.odb ]; then \
  $(call stage_env,$(1)) BUILD_DIR=$(2) REPAIR_OUT=$(4) NUM_CORES=$(or $(DROUTE_THREADS_$(1)),$(THREADS_$(1))) $(PYTHON) scripts/droute_resume.py \
    --build $(2) --input $(4)_edit --log $(2)/$(4)_route.log \
    --open-command "timeout 1800 openroad -exit -no_init -threads 1 flow/open_pins.tcl" \
    -- timeout 18000 openroad -exit -no_init -threads $(or $(DROUTE_THREADS_$(1)),$(THREADS_$(1))) flow/repair_route.tcl; \
fi && \
test -f $(2)/$(4).odb
endef

$(BUILD)/%/10_repair.odb: $(BUILD)/%/stamps/10_repair
	$(call repair_stage,$*,$(BUILD)/$*,9_droute,10_repair,$(call repair_env,$*))

$(BUILD)/%/11_eco.odb: $(BUILD)/%/stamps/11_eco
	$(call repair_stage,$*,$(BUILD)/$*,10_repair,11_eco,$(call repair_env,$*))

$(BUILD)/%/final.odb: $(BUILD)/%/stamps/final
	$(call stage_env,$*) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/$*/final.log

# GDS: KLayout streams the final DEF with the cells' GDS (and at the top the tile's).
# The SRAM models have no layout, so their cells may stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
MACRO_LEFS_grk_tile :=
MACRO_LEFS_grk_top := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath handoff/grk_tile/grk_tile.lef)
MACRO_GDS_grk_tile :=
MACRO_GDS_grk_top := $(abspath $(BUILD)/grk_tile/final.gds)

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $$(MACRO_GDS_$$*)
	mkdir -p $(BUILD)/$*/gds
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD)/$*/gds/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$*/gds/klayout.lyt --lef-files $(BUILD)/$*/gds/klayout_tech.lef $(CELL_LEFS) $(MACRO_LEFS_$*) \
	  --reference-dir $(BUILD)/$* --map-files $(wildcard $(PLATFORM_DIR)/*map)
	GDS_ALLOW_EMPTY='fakeram.*' timeout 3600 klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/final.def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS_$*)" -rd seal_file="" -rd out_file=$(BUILD)/$*/final.tmp.gds \
	  -rd tech_file=$(BUILD)/$*/gds/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$*/gds.log
	! grep -q "ERROR\|\[WARNING\].*not found" $(BUILD)/$*/gds.log
	mv $(BUILD)/$*/final.tmp.gds $@

.PHONY: route-tile gds-tile route-top gds-top
route-tile: $(BUILD)/grk_tile/final.odb
gds-tile: $(BUILD)/grk_tile/final.gds
route-top: $(BUILD)/grk_top/final.odb
gds-top: $(BUILD)/grk_top/final.gds

# Abstract of a routed level: LEF, and one Liberty view a corner, each in its own session.
# The tile's are committed as its hand-off views (handoff/grk_tile), which the top reads.
$(BUILD)/%/stamps/abstract: $(BUILD)/%/final.odb flow/abstract.tcl flow/write_model.tcl flow/common.tcl FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(BUILD)/grk_tile/abstract/grk_tile.lef: $(BUILD)/grk_tile/stamps/abstract
	mkdir -p $(@D)
	for view in lef slow typical fast; do \
	  $(call stage_env,grk_tile) ABSTRACT_VIEW=$$view $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/$$view.log; \
	done

$(BUILD)/grk_top/abstract/grk_top.lef: $(BUILD)/grk_top/stamps/abstract
	mkdir -p $(@D)
	for view in lef slow typical fast; do \
	  $(call stage_env,grk_top) ABSTRACT_VIEW=$$view $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(@D)/$$view.log; \
	done


# Hand-off views of a routed level: GDS, LEF, the synthesized and final netlists, SPEF,
# SDC by mode with the budgets resolved on the built tree, and Liberty at SS, TT and FF.
# LEVEL_ss.lib, LEVEL_tt.lib and LEVEL_ff.lib are the abstract's, written with the clocks alone, so
# they hold the arcs of both modes at once; LEVEL.MODE_ss.lib and LEVEL.MODE_ff.lib
# hold one mode's, each written in a session of its own (flow/mode_model.tcl).
.PHONY: views views-tile views-top
views: views-tile views-top
views-tile: $(BUILD)/grk_tile/views/done
views-top: $(BUILD)/grk_top/views/done
VIEW_THREADS := 2
VIEW_MODES := func shift
VIEW_CORNERS := slow:ss fast:ff

$(BUILD)/%/views/done: $(BUILD)/%/final.gds $(BUILD)/%/1_synth.v $(BUILD)/%/abstract/$$*.lef flow/write_sdc.tcl \
  flow/mode_model.tcl flow/view_mode.tcl flow/write_model.tcl
	mkdir -p $(@D)
	cp $(BUILD)/$*/final.gds $(@D)/$*.gds
	cp $(BUILD)/$*/abstract/$*.lef $(@D)/$*.lef
	cp $(BUILD)/$*/1_synth.v $(@D)/$*.synth.v
	cp $(BUILD)/$*/final.v $(@D)/$*.v
	cp $(BUILD)/$*/final.spef $(@D)/$*.spef
	cp $(BUILD)/$*/abstract/$*_slow.lib $(@D)/$*_ss.lib
	cp $(BUILD)/$*/abstract/$*_typical.lib $(@D)/$*_tt.lib
	cp $(BUILD)/$*/abstract/$*_fast.lib $(@D)/$*_ff.lib
	for mode in $(VIEW_MODES); do \
	  $(call stage_env,$*) NUM_CORES=$(VIEW_THREADS) SDC_MODE=$$mode SDC_OUT=$(@D)/$*.$$mode.sdc \
	    timeout 3600 openroad -exit -no_init -threads $(VIEW_THREADS) flow/write_sdc.tcl 2>&1 | tee $(@D)/sdc_$$mode.log; \
	done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(call stage_env,$*) NUM_CORES=$(VIEW_THREADS) VIEW_MODE=$$mode VIEW_CORNER=$${corner%:*} \
	    VIEW_OUT=$(@D)/$*.$$mode\_$${corner#*:}.lib timeout 3600 openroad -exit -no_init -threads $(VIEW_THREADS) \
	    flow/mode_model.tcl 2>&1 | tee $(@D)/lib_$$mode\_$${corner#*:}.log; \
	done; done
	touch $@

# Each level's ports timed with its Liberty views and with its routed netlist and SPEF,
# by mode and corner (scripts/check_views.tcl). The merged case holds the abstract's view
# against the netlist with the clocks alone.
.PHONY: check-views check-views-tile check-views-top check-views-bad
VIEW_CASES := func.slow func.fast shift.slow shift.fast merged.slow merged.fast
VIEW_CHECK := $(BUILD)/views_check
VIEW_KIT_slow := ss
VIEW_KIT_fast := ff
view_tables = $(foreach case,$(VIEW_CASES),$(VIEW_CHECK)/$(1).$(case).netlist.txt $(VIEW_CHECK)/$(1).$(case).model.txt)
view_word = $(word $(1),$(subst ., ,$*))
view_lib = $(BUILD)/$(call view_word,1)/views/$(call view_word,1)$(if $(filter merged,$(call view_word,2)),_,.$(call view_word,2)_)$(VIEW_KIT_$(call view_word,3)).lib
VIEW_STA = timeout 3600 sta -no_init -exit -threads $(VIEW_THREADS) scripts/check_views.tcl

check-views: check-views-bad check-views-tile check-views-top

check-views-tile: $(call view_tables,grk_tile)
	$(PYTHON) scripts/compare_views.py $^ | tee $(VIEW_CHECK)/grk_tile.txt

check-views-top: $(call view_tables,grk_top)
	$(PYTHON) scripts/compare_views.py $^ | tee $(VIEW_CHECK)/grk_top.txt

$(VIEW_CHECK)/%.txt: $(BUILD)/$$(word 1,$$(subst ., ,$$*))/views/done scripts/check_views.tcl flow/view_mode.tcl
	mkdir -p $(@D)
	$(call stage_env,$(call view_word,1)) NUM_CORES=$(VIEW_THREADS) VIEW_MODE=$(call view_word,2) \
	  VIEW_CORNER=$(call view_word,3) VIEW_SIDE=$(call view_word,4) VIEW_LIB=$(view_lib) VIEW_OUT=$@ \
	  $(VIEW_STA) > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }

# Bad cases: the tile's functional SS view with spot_valid's setup raised by 20 ps and
# res_valid's clock arc taken out, which must fail on these two rows besides those on
# which the real view fails, and a table cut short, which must stop the comparison
check-views-bad: $(VIEW_CHECK)/grk_tile.func.slow.netlist.txt $(VIEW_CHECK)/grk_tile.func.slow.model.txt scripts/plant_view_faults.py
	mkdir -p $(VIEW_CHECK)/bad
	$(PYTHON) scripts/plant_view_faults.py $(BUILD)/grk_tile/views/grk_tile.func_ss.lib $(VIEW_CHECK)/bad/grk_tile.func_ss.lib \
	  --raise-setup spot_valid:20 --drop-arc res_valid
	$(call stage_env,grk_tile) NUM_CORES=$(VIEW_THREADS) VIEW_MODE=func VIEW_CORNER=slow VIEW_SIDE=model \
	  VIEW_LIB=$(VIEW_CHECK)/bad/grk_tile.func_ss.lib VIEW_OUT=$(VIEW_CHECK)/bad/grk_tile.func.slow.model.txt \
	  $(VIEW_STA) > $(VIEW_CHECK)/bad/grk_tile.func.slow.model.log 2>&1
	status=0; $(PYTHON) scripts/compare_views.py $(VIEW_CHECK)/grk_tile.func.slow.netlist.txt \
	  $(VIEW_CHECK)/grk_tile.func.slow.model.txt > $(VIEW_CHECK)/bad/real.log || status=$$?; test $$status -le 1
	status=0; $(PYTHON) scripts/compare_views.py $(VIEW_CHECK)/grk_tile.func.slow.netlist.txt \
	  $(VIEW_CHECK)/bad/grk_tile.func.slow.model.txt > $(VIEW_CHECK)/bad/faults.log || status=$$?; \
	  grep "^VIEWS" $(VIEW_CHECK)/bad/faults.log; test $$status -eq 1
	grep -qx "VIEWS FAIL grk_tile func SS spot_valid clk_core setup +20.0 ps (pessimistic)" $(VIEW_CHECK)/bad/faults.log
	grep -qx "VIEWS FAIL grk_tile func SS res_valid clk_core clock_to_output_max: no arc in the view" $(VIEW_CHECK)/bad/faults.log
	diff <(grep "^VIEWS FAIL" $(VIEW_CHECK)/bad/real.log || true) \
	  <(grep "^VIEWS FAIL" $(VIEW_CHECK)/bad/faults.log | grep -v " spot_valid \| res_valid ")
	head -n 100 $(VIEW_CHECK)/grk_tile.func.slow.model.txt > $(VIEW_CHECK)/bad/short.model.txt
	status=0; $(PYTHON) scripts/compare_views.py $(VIEW_CHECK)/grk_tile.func.slow.netlist.txt \
	  $(VIEW_CHECK)/bad/short.model.txt > $(VIEW_CHECK)/bad/short.log || status=$$?; \
	  cat $(VIEW_CHECK)/bad/short.log; test $$status -eq 2
	grep -q "^VIEWS ERROR .*short.model.txt has no end line" $(VIEW_CHECK)/bad/short.log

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
	grep -q "FLOORPLAN FAIL vt: " $(BUILD)/bad_floorplan.log
	grep -q "FLOORPLAN FAIL routing: stage uses M6" $(BUILD)/bad_floorplan.log
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py grk_top tests/cases/bad_channels/grk_top.def \
	  --config tests/cases/bad_floorplan/config.mk --lef tests/cases/bad_channels/grk_tile.lef | tee $(BUILD)/bad_channels.log; then false; fi
	grep -q "FLOORPLAN FAIL channels: 20.0 um north" $(BUILD)/bad_channels.log

# Sign-off of both routed levels, the tile first, since the top's check of levels reads
# the tile's run. RECORD=--record renews runs/signoff.csv.
# The tile's run takes 6 jobs, since the top's stages (8 threads) run beside it in
# `make signoff`; the top's runs alone and takes 12.
.PHONY: signoff signoff-tile signoff-top flat-timing bumps
SIGNOFF_FULL = timeout 14400 signoff run -j $(SIGNOFF_JOBS_$(1))
SIGNOFF_JOBS_grk_tile := 6
SIGNOFF_JOBS_grk_top := 12

signoff-tile: $(BUILD)/grk_tile/final.gds $(BUILD)/grk_tile/views/done
	$(call SIGNOFF_FULL,grk_tile) signoff/grk_tile.toml $(RECORD) --out $(BUILD)/signoff/grk_tile

signoff-top: $(BUILD)/grk_top/final.gds $(BUILD)/grk_top/views/done
	$(call SIGNOFF_FULL,grk_top) signoff/grk_top.toml $(RECORD) --out $(BUILD)/signoff/grk_top

# Flat timing of the whole block from both runs' netlists and parasitics
FLAT_CASES := func.slow func.fast shift.slow shift.fast
# The four cases run side by side (about 4 GB and ten minutes each on the routed top).
# The levels' sign-off folders are the default inputs; a copy can stand in while a
# level's sign-off runs again, since a run empties its folder first.
FLAT_TOP_RUN ?= $(BUILD)/signoff/grk_top
FLAT_TILE_RUN ?= $(BUILD)/signoff/grk_tile
flat-timing:
	mkdir -p $(BUILD)/flat
	for case in $(FLAT_CASES); do \
	  FLAT_MODE=$${case%.*} FLAT_CORNER=$${case#*.} FLAT_TOP=$(FLAT_TOP_RUN) FLAT_TILE=$(FLAT_TILE_RUN) \
	  FLAT_OUT=$(BUILD)/flat/$$case.figures sh -c 'timeout 5400 sta -no_init -exit scripts/flat_timing.tcl; echo $$? > $(BUILD)/flat/'$$case'.status' \
	  > $(BUILD)/flat/$$case.log 2>&1 & \
	done; wait
	for case in $(FLAT_CASES); do \
	  grep "^FLAT " $(BUILD)/flat/$$case.log || { echo "flat timing: no figure from $$case"; exit 1; }; \
	  if grep "^Error" $(BUILD)/flat/$$case.log; then echo "flat timing: $$case stopped on an error"; exit 1; fi; \
	  test "$$(cat $(BUILD)/flat/$$case.status)" = 0 || { echo "flat timing: $$case ended with status $$(cat $(BUILD)/flat/$$case.status)"; exit 1; }; \
	done
	if $(PYTHON) scripts/compare_flat.py tests/cases/flat_timing tests/cases/flat_timing/report.json \
	  | tee $(BUILD)/flat/bad_case.log; then false; fi
	grep -q "FLAT TIMING FAIL func.fast hold -3.1 ps" $(BUILD)/flat/bad_case.log
	$(PYTHON) scripts/compare_flat.py $(BUILD)/flat $(FLAT_TOP_RUN)/report.json

# The top's supply feed points, from the routed grid
bumps: $(BUILD)/grk_top/final.odb
	$(OPENROAD_PYTHON) scripts/bump_sources.py $< signoff/grk_top.bumps.toml
	if $(OPENROAD_PYTHON) scripts/bump_sources.py tests/cases/bad_bumps/grk_top.def $(BUILD)/bad_bumps.toml \
	  > $(BUILD)/bad_bumps.log 2>&1; then echo "bumps: the bad case ran through"; false; fi
	grep -q "VDD has no M9 straps" $(BUILD)/bad_bumps.log

# Every level from a clean checkout to GDS, both sign-off runs and the project's own checks.
# The top reads the tile's committed views, so the tile's whole run and the top's stages
# up to its views go side by side; then the top's sign-off, the checks on both routed
# levels, and flat timing, which reads both sign-off runs. Every step runs even where
# an earlier one failed, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-tile views-top || status=1; \
	$(MAKE) -k signoff-top check-final scan-shift-tile scan-shift-top scan-shift-bad || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

# The same targets on both routed levels, with SLVT share, channels and routing layers
.PHONY: check-final
check-final: $(BUILD)/grk_tile/final.odb $(BUILD)/grk_top/final.odb
	mkdir -p $(BUILD)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py grk_tile $(BUILD)/grk_tile/final.odb --chains $(BUILD)/grk_tile/scan_chains.txt
	$(OPENROAD_PYTHON) scripts/check_floorplan.py grk_top $(BUILD)/grk_top/final.odb --chains $(BUILD)/grk_top/scan_chains.txt
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py grk_top tests/cases/bad_keepout/grk_top.def \
	  --config tests/cases/bad_floorplan/config.mk | tee $(BUILD)/bad_keepout.log; then false; fi
	grep -q "FLOORPLAN FAIL keep-out: stray_net is routed through it" $(BUILD)/bad_keepout.log
	if grep -q "clear_net" $(BUILD)/bad_keepout.log; then false; fi

# CI: the tile through global placement, held to its constraints, macros and supplies
ci-flow: $(BUILD)/grk_tile/5_gplace.odb
	$(call stage_env,grk_tile) STAGE_DB=$(BUILD)/grk_tile/5_gplace.odb $(OPENROAD) flow/check_stage.tcl 2>&1 | tee $(BUILD)/grk_tile/ci_flow.log

# Placed layout pictures for the run records
.PHONY: layout-pictures
layout-pictures: runs/grk_tile_placed.png runs/grk_top_placed.png runs/grk_tile_routed.png runs/grk_top_routed.png

runs/%_placed.png: $(BUILD)/%/6_dplace.odb flow/snapshot.tcl
	$(call stage_env,$*) SNAPSHOT=$@ SNAPSHOT_STAGE=6_dplace QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/snapshot.tcl

runs/%_routed.png: $(BUILD)/%/final.odb flow/snapshot.tcl
	$(call stage_env,$*) SNAPSHOT=$@ SNAPSHOT_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/snapshot.tcl

# ---------------------------------------------------------------------------
# Tests and CI
# ---------------------------------------------------------------------------

.PHONY: ci test-model test-units tb xcheck bench coverage mutants early-ci check-floorplan-ci

SIGNOFF := timeout 5400 signoff run -j 8

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

test-units:
	bash tests/tile/run.sh $(abspath $(BUILD)/tile_unit)
	FUNC_BUILD=$(abspath $(BUILD)/func_unit) bash tests/func/run.sh
	bash tests/control/run.sh $(abspath $(BUILD)/control_unit)
	bash tests/counters/run.sh $(abspath $(BUILD)/counters_unit)

# Every run of the top's bench, the queue replay among them, which sign-off's bench
# leaves out since it needs the model's traces
tb:
	GRK_TB_BUILD=$(abspath $(BUILD)/tb) bash tb/run.sh

xcheck:
	GRK_XCHECK_BUILD=$(abspath $(BUILD)/xcheck) bash tests/xcheck/run.sh

# Each sign-off run gets its own folder, since a run empties it first
bench:
	$(SIGNOFF) signoff/grk_top.toml --only lock,design,bench --out $(BUILD)/signoff/grk_top.bench
	$(SIGNOFF) signoff/grk_tile.toml --only lock,design,bench --out $(BUILD)/signoff/grk_tile.bench

# Coverage, from RTL freeze on
coverage:
	$(SIGNOFF) signoff/grk_top.toml --only coverage --out $(BUILD)/signoff/grk_top.coverage
	$(SIGNOFF) signoff/grk_tile.toml --only coverage --out $(BUILD)/signoff/grk_tile.coverage

mutants:
	$(SIGNOFF) signoff/grk_top.toml --only mutants --out $(BUILD)/signoff/grk_top.mutants
	$(SIGNOFF) signoff/grk_tile.toml --only mutants --out $(BUILD)/signoff/grk_tile.mutants

# CI places only the tile, so the top's constraints are judged on its netlist
early-ci: $(BUILD)/grk_tile/5_gplace.odb $(BUILD)/grk_top/1_synth.v
	$(SIGNOFF) signoff/grk_tile.toml --early $(BUILD)/grk_tile/5_gplace.odb --out $(BUILD)/signoff/grk_tile.early
	$(SIGNOFF) signoff/grk_top.toml --early $(BUILD)/grk_top/1_synth.v --out $(BUILD)/signoff/grk_top.early

# Mutants first: make -j starts these in the order listed, and the mutant runs are the
# longest target
ci: mutants early-ci ci-flow check-floorplan-ci bench coverage test-units tb xcheck test-model

check-floorplan-ci: $(BUILD)/grk_tile/5_gplace.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py grk_tile $(BUILD)/grk_tile/5_gplace.odb
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py grk_tile tests/cases/bad_floorplan/grk_tile.def \
	  --config tests/cases/bad_floorplan/config.mk | tee $(BUILD)/bad_floorplan.log; then false; fi
	grep -q "FLOORPLAN FAIL .* findings in tests/cases/bad_floorplan" $(BUILD)/bad_floorplan.log
	grep -q "FLOORPLAN FAIL vt: " $(BUILD)/bad_floorplan.log
	grep -q "FLOORPLAN FAIL routing: stage uses M6" $(BUILD)/bad_floorplan.log
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py grk_top tests/cases/bad_channels/grk_top.def \
	  --config tests/cases/bad_floorplan/config.mk --lef tests/cases/bad_channels/grk_tile.lef | tee $(BUILD)/bad_channels.log; then false; fi
	grep -q "FLOORPLAN FAIL channels: 20.0 um north" $(BUILD)/bad_channels.log
	if $(OPENROAD_PYTHON) scripts/check_floorplan.py grk_top tests/cases/bad_keepout/grk_top.def \
	  --config tests/cases/bad_floorplan/config.mk | tee $(BUILD)/bad_keepout.log; then false; fi
	grep -q "FLOORPLAN FAIL keep-out: stray_net is routed through it" $(BUILD)/bad_keepout.log
	if grep -q "clear_net" $(BUILD)/bad_keepout.log; then false; fi

# The README's small picture of the placed top
runs/grk_top_placed_small.png: runs/grk_top_placed.png
	convert $< -resize 400x400 $@

runs/grk_%_routed_small.png: runs/grk_%_routed.png
	convert $< -resize 400x400 $@

# Own checks kept in files of their own
-include $(sort $(wildcard mk/*.mk))
