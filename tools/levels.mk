# Checks across the tile and top levels

.PHONY: levels flat-timing crossings-straight crossings-straight-demonstration level-cells clock-tree view-check

LEVELS_DIR ?= build/levels
LEVEL_STA := sta -no_init -exit

# Views of the flat run; empty means sign-off's final netlists and per-corner SPEF
FLAT_TOP_NETLIST ?=
FLAT_TOP_SPEF ?=
FLAT_TILE_NETLIST ?=
FLAT_TILE_SPEF ?=
FLAT_VIEWS = FLAT_TOP_NETLIST='$(FLAT_TOP_NETLIST)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	FLAT_TILE_NETLIST='$(FLAT_TILE_NETLIST)' FLAT_TILE_SPEF='$(FLAT_TILE_SPEF)'

TOP_ROUTED ?= build/qra_top/final.odb
TILE_ROUTED ?= build/qra_tile/final.odb

levels: flat-timing crossings-straight level-cells clock-tree

# Each flat session holds one mode and one corner, and takes about 7 GB.
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing-%:
	@mkdir -p $(LEVELS_DIR)
	set -o pipefail; env $(FLAT_VIEWS) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
		$(LEVEL_STA) tools/flat_timing.tcl 2>&1 | tee $(LEVELS_DIR)/flat_timing_$*.log | grep -v '^Warning'

# Hops through the tile's hand-off Liberty views (late and early) against the flat run, functional mode at SS and FF
# A hop that reads better through the view than flat fails.
VIEW_LIBS ?= build/handoff
view-check: $(addprefix view-check-,slow fast)

view-check-%: flat-timing-func-% $(VIEW_LIBS)/qra_tile_%.lib $(VIEW_LIBS)/qra_tile_%_early.lib
	set -o pipefail; env $(FLAT_VIEWS) FLAT_TILE_LIB=$(VIEW_LIBS)/qra_tile_$*.lib \
		FLAT_TILE_LIB_EARLY=$(VIEW_LIBS)/qra_tile_$*_early.lib FLAT_MODE=func FLAT_CORNER=$* \
		$(LEVEL_STA) tools/flat_timing.tcl 2>&1 | tee $(LEVELS_DIR)/view_timing_$*.log | grep -v '^Warning'
	$(PYTHON) tools/view_check.py $* $(LEVELS_DIR)/view_timing_$*.log $(LEVELS_DIR)/flat_timing_func-$*.log

clock-tree: $(addprefix clock-tree-,slow typical fast)

clock-tree-%:
	@mkdir -p $(LEVELS_DIR)
	set -o pipefail; env $(FLAT_VIEWS) FLAT_CORNER=$* \
		$(LEVEL_STA) tools/clock_tree.tcl 2>&1 | tee $(LEVELS_DIR)/clock_tree_$*.log | grep -v '^Warning'

crossings-straight:
	openroad -python -exit tools/crossings_straight.py $(TOP_ROUTED)

level-cells:
	openroad -python -exit tools/level_cells.py --tile $(TILE_ROUTED) --top $(TOP_ROUTED)

# The east-turn rule on two bad copies of the routed top: an inverter in place of a buffer on the turn, and a
# second load on a net of the turn. The check must fail on each, naming that fault.
CROSSINGS_BAD_DIR ?= $(LEVELS_DIR)/crossings_bad
crossings-straight-demonstration:
	@mkdir -p $(CROSSINGS_BAD_DIR)
	openroad -python -exit tools/crossings_straight_bad.py $(TOP_ROUTED) $(CROSSINGS_BAD_DIR) \
		2>&1 | tee $(CROSSINGS_BAD_DIR)/bad.log | grep -E '^(inverter|extra load):'
	@for bad in inverter extra_load; do \
		if openroad -python -exit tools/crossings_straight.py $(CROSSINGS_BAD_DIR)/$$bad.odb \
			> $(CROSSINGS_BAD_DIR)/$$bad.log 2>&1; then \
			echo "FAIL: the check passed on $$bad.odb"; exit 1; fi; \
	done
	@grep -E '^FAIL: .* \(INVx3_ASAP7_75t_[RL]S?L?\) on the way is not a buffer' $(CROSSINGS_BAD_DIR)/inverter.log || \
		{ echo "FAIL: the check did not name the inverter on the east turn"; exit 1; }
	@grep -E '^FAIL: .* has 2 loads \(.*crossings_bad_extra_load/A' $(CROSSINGS_BAD_DIR)/extra_load.log || \
		{ echo "FAIL: the check did not name the second load on the east turn"; exit 1; }
	@grep -c '^FAIL' $(CROSSINGS_BAD_DIR)/inverter.log $(CROSSINGS_BAD_DIR)/extra_load.log
	@echo "PASS: the east-turn rule fails on an inverter and on a second load, as it must"
