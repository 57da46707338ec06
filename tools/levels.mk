# Checks across the tile and top levels

.PHONY: levels flat-timing crossings-straight level-cells clock-tree view-check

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
