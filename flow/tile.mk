# qra_tile from RTL to GDS and views, one database per stage

TILE_DIR := build/qra_tile
TILE_LOGS := $(TILE_DIR)/logs
TILE_COMMON := flow/common.tcl
TILE_SUMMARY := flow/summary.tcl
TILE_VIEWS_OUT := $(TILE_DIR)/final.gds $(TILE_DIR)/qra_tile.lef $(TILE_DIR)/qra_tile.pins \
	$(TILE_DIR)/qra_tile_slow.lib $(TILE_DIR)/qra_tile_fast.lib $(TILE_DIR)/qra_tile_typical.lib
TILE_TIME := /usr/bin/time -f 'stage time %e s, peak memory %M KB'
TILE_OPENROAD := openroad -no_init -no_splash -exit
YOSYS ?= yosys
PYTHON_EXE ?= python3

.PHONY: tile-synth tile-scan tile-floorplan tile-place tile-stitch tile-cts tile-route tile-finish tile-clean

tile-synth: $(TILE_DIR)/synth.v
tile-scan: $(TILE_DIR)/1_scan.odb
tile-floorplan: $(TILE_DIR)/2_3_pdn.odb
tile-place: $(TILE_DIR)/3_place.odb $(TILE_DIR)/3_place.png
tile-stitch: $(TILE_DIR)/3_stitch.odb
tile-cts: $(TILE_DIR)/4_cts.odb
tile-route: $(TILE_DIR)/final.odb $(TILE_DIR)/final.png
tile-finish: $(TILE_VIEWS_OUT)

# Each stage writes its log, and a failed stage prints the end of it.
define tile_stage
	@mkdir -p $(TILE_LOGS)
	$(TILE_TIME) $(1) > $(TILE_LOGS)/$(2).log 2>&1 || (tail -n 30 $(TILE_LOGS)/$(2).log; exit 1)
	@tail -n 1 $(TILE_LOGS)/$(2).log
endef

# synth.d adds every RTL file that the last synthesis read.
-include $(TILE_DIR)/synth.d

$(TILE_DIR)/synth.v: flow/synth.tcl $(TILE_COMMON) rtl/qra_pkg.sv rtl/qra_tile.sv
	$(call tile_stage,env TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl,1_synth)

$(TILE_DIR)/1_scan.odb: flow/scan_swap.tcl $(TILE_COMMON) $(TILE_DIR)/synth.v
	$(call tile_stage,$(TILE_OPENROAD) flow/scan_swap.tcl,1_scan)

$(TILE_DIR)/2_1_floorplan.odb: flow/floorplan_tile.tcl $(TILE_COMMON) $(TILE_DIR)/1_scan.odb
	$(call tile_stage,$(TILE_OPENROAD) flow/floorplan_tile.tcl,2_1_floorplan)

$(TILE_DIR)/2_2_pins.odb: flow/pins_tile.tcl $(TILE_COMMON) $(TILE_DIR)/2_1_floorplan.odb
	$(call tile_stage,$(TILE_OPENROAD) flow/pins_tile.tcl,2_2_pins)

$(TILE_DIR)/2_3_pdn.odb: flow/pdn_tile.tcl $(TILE_COMMON) $(TILE_DIR)/2_2_pins.odb
	$(call tile_stage,$(TILE_OPENROAD) flow/pdn_tile.tcl,2_3_pdn)

$(TILE_DIR)/3_place.odb $(TILE_DIR)/3_place.def &: flow/place.tcl $(TILE_COMMON) constraints/qra_tile.func.sdc $(TILE_DIR)/2_3_pdn.odb
	$(call tile_stage,$(TILE_OPENROAD) flow/place.tcl,3_place)

$(TILE_DIR)/3_place.png: flow/picture.py $(TILE_DIR)/3_place.def
	$(PYTHON_EXE) flow/picture.py $(TILE_DIR)/3_place.def $@

$(TILE_DIR)/3_stitch.odb: flow/scan_stitch.tcl $(TILE_COMMON) $(TILE_DIR)/3_place.odb
	$(call tile_stage,$(TILE_OPENROAD) flow/scan_stitch.tcl,3_stitch)

$(TILE_DIR)/4_cts.odb: flow/cts.tcl $(TILE_COMMON) $(TILE_SUMMARY) constraints/qra_tile.func.sdc $(TILE_DIR)/3_stitch.odb
	$(call tile_stage,$(TILE_OPENROAD) flow/cts.tcl,4_cts)

$(TILE_DIR)/5_route.odb: flow/route.tcl $(TILE_COMMON) $(TILE_SUMMARY) constraints/qra_tile.func.sdc $(TILE_DIR)/4_cts.odb
	$(call tile_stage,$(TILE_OPENROAD) flow/route.tcl,5_route)

$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.spef &: flow/fill.tcl $(TILE_COMMON) $(TILE_SUMMARY) constraints/qra_tile.func.sdc $(TILE_DIR)/5_route.odb
	$(call tile_stage,$(TILE_OPENROAD) flow/fill.tcl,5_fill)

$(TILE_DIR)/final.png: flow/picture.py $(TILE_DIR)/final.def
	$(PYTHON_EXE) flow/picture.py $(TILE_DIR)/final.def $@

$(TILE_DIR)/final.gds: flow/stream.py $(TILE_DIR)/final.def
	$(call tile_stage,$(PYTHON_EXE) flow/stream.py $(TILE_DIR)/final.def qra_tile $@,6_stream)

$(TILE_DIR)/qra_tile.lef $(TILE_DIR)/qra_tile.pins $(TILE_DIR)/scan_chains.txt &: flow/finish.tcl $(TILE_COMMON) $(TILE_DIR)/final.odb
	$(call tile_stage,$(TILE_OPENROAD) flow/finish.tcl,6_finish)

$(TILE_DIR)/qra_tile_%.lib: flow/views.tcl $(TILE_COMMON) constraints/qra_tile.func.sdc $(TILE_DIR)/final.spef
	$(call tile_stage,env VIEW_CORNER=$* $(TILE_OPENROAD) flow/views.tcl,6_view_$*)

tile-clean:
	rm -rf $(TILE_DIR)
