# qra_top from RTL to GDS, one database per stage

TOP_DIR := build/qra_top
TOP_LOGS := $(TOP_DIR)/logs
TOP_SETUP := flow/setup_top.tcl flow/common.tcl
TOP_TIME := /usr/bin/time -f 'stage time %e s, peak memory %M KB'
TOP_OPENROAD := openroad -no_init -no_splash -exit
YOSYS ?= yosys

# The tile's abstract and timing views, written from its own database
TILE_VIEWS ?= build/qra_tile
TILE_ABSTRACT := $(TILE_VIEWS)/qra_tile.lef $(TILE_VIEWS)/qra_tile_slow.lib $(TILE_VIEWS)/qra_tile_fast.lib
TOP_VIEWS := TOP_DIR=$(TOP_DIR) TILE_LEF=$(TILE_VIEWS)/qra_tile.lef TILE_LIB_SLOW=$(TILE_VIEWS)/qra_tile_slow.lib \
	TILE_LIB_FAST=$(TILE_VIEWS)/qra_tile_fast.lib TILE_LIB_TYPICAL=$(TILE_VIEWS)/qra_tile_typical.lib

.PHONY: top-synth top-floorplan top-place top-scan top-cts top-groute top-route top-eco top-vt top-report top-gds top-checksums top-signoff bumps-check check-top top-clean

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_4_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-scan: $(TOP_DIR)/3_scan.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-groute: $(TOP_DIR)/5_1_global_route.odb
top-route: $(TOP_DIR)/5_3_route.odb
top-eco: $(TOP_DIR)/6_eco.odb
top-vt: $(TOP_DIR)/final.odb $(TOP_DIR)/final.png
top-gds: $(TOP_DIR)/final.gds

# Final timing in one session a mode and corner, as sign-off reads it
TOP_REPORTS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(TOP_DIR)/8_report_$(mode)_$(corner).rpt))
top-report: $(TOP_REPORTS)
	cat $(TOP_REPORTS)

# Each stage writes its log, and a failed stage prints the end of it.
define top_stage
	@mkdir -p $(TOP_LOGS)
	$(TOP_TIME) env $(TOP_VIEWS) $(1) > $(TOP_LOGS)/$(2).log 2>&1 || (tail -n 30 $(TOP_LOGS)/$(2).log; exit 1)
	@tail -n 1 $(TOP_LOGS)/$(2).log
endef

$(TOP_DIR)/synth.v: flow/synth_top.tcl flow/common.tcl $(wildcard rtl/*.sv)
	$(call top_stage,TMPDIR=/tmp $(YOSYS) -c flow/synth_top.tcl,1_synth)

$(TOP_DIR)/2_1_floorplan.odb: flow/floorplan_top.tcl $(TOP_SETUP) $(TOP_DIR)/synth.v $(TILE_ABSTRACT)
	$(call top_stage,$(TOP_OPENROAD) flow/floorplan_top.tcl,2_1_floorplan)

$(TOP_DIR)/2_2_macros.odb: flow/macros_top.tcl $(TOP_SETUP) $(TOP_DIR)/2_1_floorplan.odb
	$(call top_stage,$(TOP_OPENROAD) flow/macros_top.tcl,2_2_macros)

$(TOP_DIR)/2_3_pins.odb: flow/pins_top.tcl $(TOP_SETUP) $(TOP_DIR)/2_2_macros.odb
	$(call top_stage,$(TOP_OPENROAD) flow/pins_top.tcl,2_3_pins)

$(TOP_DIR)/2_4_pdn.odb $(TOP_DIR)/bumps.toml &: flow/pdn_top.tcl $(TOP_SETUP) $(TOP_DIR)/2_3_pins.odb
	$(call top_stage,$(TOP_OPENROAD) flow/pdn_top.tcl,2_4_pdn)

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: flow/place_top.tcl $(TOP_SETUP) constraints/qra_top.func.sdc $(TOP_DIR)/2_4_pdn.odb
	$(call top_stage,$(TOP_OPENROAD) flow/place_top.tcl,3_place)

# The scan stage also writes scan_chains.txt.
$(TOP_DIR)/3_scan.odb $(TOP_DIR)/scan_chains.txt &: flow/scan_top.tcl $(TOP_SETUP) $(TOP_DIR)/3_place.odb
	$(call top_stage,$(TOP_OPENROAD) flow/scan_top.tcl,3_scan)

$(TOP_DIR)/4_cts.odb: flow/cts_top.tcl $(TOP_SETUP) constraints/qra_top.func.sdc $(TOP_DIR)/3_scan.odb
	$(call top_stage,$(TOP_OPENROAD) flow/cts_top.tcl,4_cts)

$(TOP_DIR)/5_1_global_route.odb: flow/groute_top.tcl $(TOP_SETUP) constraints/qra_top.func.sdc $(TOP_DIR)/4_cts.odb
	$(call top_stage,$(TOP_OPENROAD) flow/groute_top.tcl,5_1_global_route)

# The route stage also writes the SPEF that the ECO stage starts from.
$(TOP_DIR)/5_3_route.odb: flow/route_top.tcl $(TOP_SETUP) constraints/qra_top.func.sdc $(TOP_DIR)/5_1_global_route.odb
	$(call top_stage,$(TOP_OPENROAD) flow/route_top.tcl,5_route)

# The ECO's repairs end on a database with guides and the list of hops held straight, which its route reads.
# The finishing stage also writes the SPEF that the Vt swap reads.
$(TOP_DIR)/6_eco_guided.odb $(TOP_DIR)/6_eco_held_hops.txt &: flow/eco_top.tcl $(TOP_SETUP) constraints/qra_top.func.sdc $(TOP_DIR)/5_3_route.odb
	$(call top_stage,$(TOP_OPENROAD) flow/eco_top.tcl,6_eco)

# The route ends on a database with the router's wires and its marker report; the finishing stage reads both in
# a session of its own, clears the markers and writes the ECO's database.
TOP_ECO_SESSION := flow/eco_session_top.tcl $(TOP_SETUP) constraints/qra_top.func.sdc $(TOP_DIR)/6_eco_held_hops.txt
$(TOP_DIR)/6_eco_routed.odb $(TOP_DIR)/6_eco_route_drc.rpt &: flow/eco_route_top.tcl $(TOP_ECO_SESSION) $(TOP_DIR)/6_eco_guided.odb
	$(call top_stage,$(TOP_OPENROAD) flow/eco_route_top.tcl,6_eco_route)

$(TOP_DIR)/6_eco.odb: flow/eco_finish_top.tcl $(TOP_ECO_SESSION) $(TOP_DIR)/6_eco_routed.odb $(TOP_DIR)/6_eco_route_drc.rpt
	$(call top_stage,$(TOP_OPENROAD) flow/eco_finish_top.tcl,6_eco_finish)

# The Vt swap writes the final database with final.def, final.v and final.spef.
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: flow/vt_top.tcl $(TOP_SETUP) constraints/qra_top.func.sdc $(TOP_DIR)/6_eco.odb
	$(call top_stage,$(TOP_OPENROAD) flow/vt_top.tcl,7_vt)

$(TOP_DIR)/8_report_%.rpt: flow/report_top.tcl $(TOP_SETUP) constraints/qra_top.func.sdc constraints/qra_top.shift.sdc $(TOP_DIR)/final.odb
	$(call top_stage,env REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) $(TOP_OPENROAD) flow/report_top.tcl,8_report_$*)

$(TOP_DIR)/final.png: flow/picture.py $(TOP_DIR)/final.def
	$(PYTHON_EXE) flow/picture.py $(TOP_DIR)/final.def $@

# The tiles' own layout is merged into the top's GDS, and the banks stay black boxes.
$(TOP_DIR)/final.gds: flow/stream_top.py $(TOP_DIR)/final.def $(TILE_VIEWS)/final.gds
	$(call top_stage,$(PYTHON_EXE) flow/stream_top.py $(TOP_DIR)/final.def $(TILE_VIEWS)/final.gds $@,8_stream)

# Checksums of the top's placement, chains and final views, so that two builds compare by diff
TOP_CHECKED := 3_place.def scan_chains.txt final.def final.v final.gds
top-checksums: $(addprefix $(TOP_DIR)/,$(TOP_CHECKED))
	cd $(TOP_DIR) && sha256sum $(TOP_CHECKED) > checksums.txt
	cat $(TOP_DIR)/checksums.txt

# The sign-off configuration reads the bump feed points from a committed copy of the grid stage's table.
bumps-check: $(TOP_DIR)/bumps.toml
	diff <(grep -v '^#' signoff/qra_top.bumps.toml) $(TOP_DIR)/bumps.toml

top-signoff: $(TOP_DIR)/final.gds bumps-check
	signoff run signoff/qra_top.toml -j $(THREADS)

check-top: $(TOP_DIR)/3_place.odb
	openroad -python -exit tools/check_floorplan.py $(TOP_DIR)/3_place.odb

top-clean:
	rm -rf $(TOP_DIR)
