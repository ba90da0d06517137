# The repair stage's failing case, on a scratch copy of the tile's detailed route

.PHONY: repair-bad

include tests/cases/bad_repair/settings.mk

repair-bad: REPAIR_HOLD_MARGIN_PS_grk_tile = $(REPAIR_BAD_HOLD_MARGIN_PS)
repair-bad: export REPAIR_ROUTE_END_ITER = $(REPAIR_BAD_ROUTE_END_ITER)
repair-bad: $(BUILD)/grk_tile/9_droute.odb
	rm -rf $(BUILD)/repair_bad
	mkdir -p $(BUILD)/repair_bad
	cp $< $(BUILD)/repair_bad/9_droute.odb
	if ( $(call repair_stage,grk_tile,$(BUILD)/repair_bad,9_droute,10_repair,$(call repair_env,grk_tile)) ) > $(BUILD)/repair_bad/stage.log 2>&1; then \
	  echo "repair-bad: the stage passed a route that was stopped after its first round"; false; fi
	grep "REPAIR\|droute_resume" $(BUILD)/repair_bad/stage.log
	grep -q "REPAIR ROUTE FAIL the detailed route left [1-9][0-9]* violations" $(BUILD)/repair_bad/stage.log
	test ! -f $(BUILD)/repair_bad/10_repair.odb
