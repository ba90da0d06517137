# Scan shift through every chain of each level's netlist

.PHONY: scan-shift-tile scan-shift-top scan-shift-bad

BUILD ?= build
PYTHON ?= python3
NETLIST_TILE ?= $(BUILD)/grk_tile/final.v
NETLIST_TOP ?= $(BUILD)/grk_top/final.v
CHAIN_FILE_TILE ?= $(BUILD)/grk_tile/scan_chains.txt
CHAIN_FILE_TOP ?= $(BUILD)/grk_top/scan_chains.txt
SCAN_SHIFT_FLAGS ?=
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_FLAGS)

scan-shift-tile:
	$(SCAN_SHIFT) --level grk_tile --netlist $(NETLIST_TILE) --chains $(CHAIN_FILE_TILE) \
	  --out $(BUILD)/scan/tile

scan-shift-top:
	$(SCAN_SHIFT) --level grk_top --netlist $(NETLIST_TOP) --chains $(CHAIN_FILE_TOP) \
	  --tile-netlist $(NETLIST_TILE) --tile-chains $(CHAIN_FILE_TILE) --out $(BUILD)/scan/top

# Copies of the tile's netlist with an inverter added in chain 1, with the two chains
# crossed, and with one SI pin of chain 0 left open under Icarus, which must show X.
# Each copy must fail on its fault alone, with exit status 1 (2 is an error).
scan-shift-bad:
	mkdir -p $(BUILD)/scan
	status=0; $(SCAN_SHIFT) --level grk_tile --netlist $(NETLIST_TILE) --chains $(CHAIN_FILE_TILE) \
	  --inject invert --inject-chain 1 --out $(BUILD)/scan/bad_invert > $(BUILD)/scan/bad_invert.log || status=$$?; \
	  cat $(BUILD)/scan/bad_invert.log; test $$status -eq 1
	grep -Eq "^ +1 .* FAIL inverted$$" $(BUILD)/scan/bad_invert.log
	grep -Eq "^ +0 .* pass$$" $(BUILD)/scan/bad_invert.log
	status=0; $(SCAN_SHIFT) --level grk_tile --netlist $(NETLIST_TILE) --chains $(CHAIN_FILE_TILE) \
	  --inject swap --inject-chain 0 --out $(BUILD)/scan/bad_swap > $(BUILD)/scan/bad_swap.log || status=$$?; \
	  cat $(BUILD)/scan/bad_swap.log; test $$status -eq 1
	grep -Eq "^ +0 .* FAIL carries chain 1 at " $(BUILD)/scan/bad_swap.log
	grep -Eq "^ +1 .* FAIL carries chain 0 at " $(BUILD)/scan/bad_swap.log
	status=0; $(SCAN_SHIFT) --level grk_tile --netlist $(NETLIST_TILE) --chains $(CHAIN_FILE_TILE) \
	  --simulator icarus --inject open --inject-chain 0 --out $(BUILD)/scan/bad_open > $(BUILD)/scan/bad_open.log || status=$$?; \
	  cat $(BUILD)/scan/bad_open.log; test $$status -eq 1
	grep -Eq "^ +0 .* FAIL X or Z in " $(BUILD)/scan/bad_open.log
	grep -Eq "^ +1 .* pass$$" $(BUILD)/scan/bad_open.log
