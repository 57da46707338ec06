# Hand-off views of both levels, gathered from the final databases into one folder

HANDOFF_DIR := build/handoff
HANDOFF_LOGS := build/handoff_logs

# The databases are named by absolute path, so make compares their dates but has no rule to remake them.
# A hand-off therefore never starts a layout stage, and it is run after make all.
HANDOFF_TILE ?= $(abspath $(TILE_DIR))
HANDOFF_TOP ?= $(abspath $(TOP_DIR))
HANDOFF_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

HANDOFF_CORNERS := slow typical fast
HANDOFF_LATE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/qra_tile_$(corner).lib)
HANDOFF_EARLY_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/qra_tile_$(corner)_early.lib)
HANDOFF_LIBS := $(HANDOFF_LATE_LIBS) $(HANDOFF_EARLY_LIBS)
HANDOFF_SPEFS := $(foreach level,qra_tile qra_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef))
HANDOFF_SDCS := $(foreach level,qra_tile qra_top,$(foreach mode,func shift,$(HANDOFF_DIR)/$(level).$(mode).sdc))
HANDOFF_CORNER_SDCS := $(foreach level,qra_tile qra_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/$(level).$(mode)_$(corner).sdc)))
HANDOFF_VIEWS := $(HANDOFF_DIR)/qra_tile.lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/qra_tile.pins \
	$(HANDOFF_DIR)/qra_tile.v $(HANDOFF_DIR)/qra_top.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_CORNER_SDCS) \
	$(HANDOFF_DIR)/qra_top.gds

.PHONY: handoff handoff-clean-checkout

handoff: $(HANDOFF_DIR)/manifest.txt

# Clean checkout
# The manifest names the commit of the checkout, so a view is written only from a clean one. signoff --record
# rewrites runs/signoff.csv only where a figure moved: that file is then committed first, and the manifest names
# the commit that holds it.
handoff-clean-checkout:
	@changed="$$(git status --porcelain --untracked-files=no)"; \
	if [ -n "$$changed" ]; then \
		echo "handoff: the checkout has uncommitted changes"; echo "$$changed"; \
		if [ "$$(echo "$$changed" | awk '{print $$2}')" = runs/signoff.csv ]; then \
			echo "handoff: signoff --record renewed runs/signoff.csv: commit it, then run make handoff again"; \
		fi; \
		exit 1; \
	fi

$(HANDOFF_VIEWS): | handoff-clean-checkout

# Each view leaves its manifest line in the log folder: the file, its corner, the commit of the checkout that
# wrote it and the database or file it came from.
HANDOFF_COMMIT = $(shell git describe --always --dirty 2>/dev/null || echo unknown)
handoff_corner = $(or $(if $(findstring _slow,$(1)),SS),$(if $(findstring _typical,$(1)),TT),$(if $(findstring _fast,$(1)),FF),any)

define handoff_entry
	@mkdir -p $(HANDOFF_LOGS)
	@printf '%-27s %-6s %-14s %s\n' $(notdir $@) $(call handoff_corner,$@) $(HANDOFF_COMMIT) "$(1)" \
		> $(HANDOFF_LOGS)/$(notdir $@).entry
endef

# Copies
# A source that is there but empty stops the hand-off as a missing one does.
define handoff_copy
	@mkdir -p $(HANDOFF_DIR)
	@test -s $< || (echo "handoff: $< is empty"; exit 1)
	cp $< $@
	$(call handoff_entry,$<)
endef

$(HANDOFF_DIR)/qra_tile.lef: $(HANDOFF_TILE)/qra_tile.lef
	$(handoff_copy)

$(HANDOFF_DIR)/qra_tile.pins: $(HANDOFF_TILE)/qra_tile.pins
	$(handoff_copy)

$(HANDOFF_DIR)/qra_tile.v: $(HANDOFF_TILE)/final.v
	$(handoff_copy)

$(HANDOFF_DIR)/qra_top.v: $(HANDOFF_TOP)/final.v
	$(handoff_copy)

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	$(handoff_copy)

# Parasitics by corner
# The kit has one set of extraction rules, which the flow uses at every corner, so each corner's SPEF is the
# level's one extraction. A rules file with more than one model would need an extraction per corner.
define handoff_spef
	@test "$$(grep -c '^DensityModel' $(HANDOFF_RULES))" = 1 || \
		(echo "handoff: $(HANDOFF_RULES) does not hold exactly one extraction model"; exit 1)
	$(handoff_copy)
endef

$(HANDOFF_DIR)/qra_tile_%.spef: $(HANDOFF_TILE)/final.spef $(HANDOFF_RULES)
	$(handoff_spef)

$(HANDOFF_DIR)/qra_top_%.spef: $(HANDOFF_TOP)/final.spef $(HANDOFF_RULES)
	$(handoff_spef)

# Tile timing views, one corner a session, written from the routed tile and moved into the hand-off
$(HANDOFF_LATE_LIBS): $(HANDOFF_DIR)/qra_tile_%.lib: flow/views.tcl $(TILE_COMMON) constraints/qra_tile.func.sdc \
		$(HANDOFF_TILE)/final.odb $(HANDOFF_TILE)/final.spef
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(TILE_TIME) env TILE_BUILD_DIR=$(HANDOFF_TILE) VIEW_DIR=$(abspath $(HANDOFF_LOGS)) VIEW_CORNER=$* \
		$(TILE_OPENROAD) flow/views.tcl > $(HANDOFF_LOGS)/view_$*.log 2>&1 || (tail -n 30 $(HANDOFF_LOGS)/view_$*.log; exit 1)
	@tail -n 1 $(HANDOFF_LOGS)/view_$*.log
	@test -s $(HANDOFF_LOGS)/qra_tile_$*.lib || (echo "handoff: no $* view written"; exit 1)
	mv $(HANDOFF_LOGS)/qra_tile_$*.lib $@
	$(call handoff_entry,$(HANDOFF_TILE)/final.odb with final.spef)

# Early timing views, one corner a session: the view above with each arc to an output at its earliest arrival,
# for a top's hold (read_liberty -min beside the view with -max)
$(HANDOFF_EARLY_LIBS): $(HANDOFF_DIR)/qra_tile_%_early.lib: $(HANDOFF_DIR)/qra_tile_%.lib flow/views.tcl $(TILE_COMMON) \
		constraints/qra_tile.func.sdc $(HANDOFF_TILE)/final.odb $(HANDOFF_TILE)/final.spef
	@mkdir -p $(HANDOFF_LOGS)
	cp $< $(HANDOFF_LOGS)/qra_tile_$*.lib
	$(TILE_TIME) env TILE_BUILD_DIR=$(HANDOFF_TILE) VIEW_DIR=$(abspath $(HANDOFF_LOGS)) VIEW_CORNER=$* VIEW_SIDE=early \
		$(TILE_OPENROAD) flow/views.tcl > $(HANDOFF_LOGS)/view_$*_early.log 2>&1 \
		|| (tail -n 30 $(HANDOFF_LOGS)/view_$*_early.log; exit 1)
	@tail -n 1 $(HANDOFF_LOGS)/view_$*_early.log
	@test -s $(HANDOFF_LOGS)/qra_tile_$*_early.lib || (echo "handoff: no $* early view written"; exit 1)
	mv $(HANDOFF_LOGS)/qra_tile_$*_early.lib $@
	rm $(HANDOFF_LOGS)/qra_tile_$*.lib
	$(call handoff_entry,$(HANDOFF_TILE)/final.odb with final.spef and qra_tile_$*.lib)

# Constraints by corner
# The project's SDCs count each port budget from the register that the sign-off command's at_mean_arrival
# chooses, so a reader without that command cannot take them. Each level, mode and corner gets an SDC of its
# own with the budgets as plain numbers, written from the hand-off views as sign-off loads that level: the
# tile alone, and the top with the tile's late view of the corner.
handoff_sdc_views = $(strip $(if $(filter qra_top,$(1)),$(addprefix $(HANDOFF_DIR)/,qra_top.v qra_top_$(2).spef \
	qra_tile_$(2).lib qra_tile.lef),$(addprefix $(HANDOFF_DIR)/,qra_tile.v qra_tile_$(2).spef)))
handoff_sdc_origin = $(strip $(if $(filter qra_top,$(1)),$(HANDOFF_TOP)/final.v with final.spef and qra_tile_$(2).lib,\
	$(HANDOFF_TILE)/final.v with final.spef))

define handoff_corner_sdc
$(HANDOFF_DIR)/$(1).$(2)_$(3).sdc: flow/handoff_sdc.tcl flow/handoff_session.tcl $(TILE_COMMON) constraints/$(1).$(2).sdc \
		$(call handoff_sdc_views,$(1),$(3))
	@mkdir -p $(HANDOFF_LOGS)
	$(TILE_TIME) env HANDOFF_SDC_LEVEL=$(1) HANDOFF_SDC_MODE=$(2) HANDOFF_SDC_CORNER=$(3) HANDOFF_SDC_VIEWS=$(HANDOFF_DIR) \
		HANDOFF_SDC_OUT=$$@ HANDOFF_SDC_ORIGIN="$(call handoff_sdc_origin,$(1),$(3)), checkout $$(HANDOFF_COMMIT)" \
		$(TILE_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1).$(2)_$(3).log 2>&1 \
		|| (tail -n 30 $(HANDOFF_LOGS)/sdc_$(1).$(2)_$(3).log; exit 1)
	@tail -n 2 $(HANDOFF_LOGS)/sdc_$(1).$(2)_$(3).log
	$$(call handoff_entry,constraints/$(1).$(2).sdc on $(notdir $(call handoff_sdc_views,$(1),$(3))))
endef

$(foreach level,qra_tile qra_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_corner_sdc,$(level),$(mode),$(corner))))))

# Top layout with the tiles merged and the banks drawn as the kit's abstract
HANDOFF_BANK_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

$(HANDOFF_DIR)/qra_top.gds: flow/handoff_gds.py $(HANDOFF_TOP)/final.gds $(HANDOFF_BANK_LEF)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(TILE_TIME) $(PYTHON_EXE) flow/handoff_gds.py $(HANDOFF_TOP)/final.gds $@ > $(HANDOFF_LOGS)/gds.log 2>&1 \
		|| (tail -n 30 $(HANDOFF_LOGS)/gds.log; rm -f $@; exit 1)
	@tail -n 2 $(HANDOFF_LOGS)/gds.log
	$(call handoff_entry,$(HANDOFF_TOP)/final.gds with $(notdir $(HANDOFF_BANK_LEF)))

# Manifest
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	@missing=0; for view in $^; do \
		test -s $$view || { echo "handoff: $$view is missing or empty"; missing=1; }; \
		test -s $(HANDOFF_LOGS)/$$(basename $$view).entry || { echo "handoff: $$view has no manifest line"; missing=1; }; \
		done; test $$missing = 0
	@{ echo "# Camaqua-QRA hand-off views, written by flow/handoff.mk"; \
	   echo "# Corners: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C. Each SPEF is the one extraction with the kit's rcx_patterns.rules."; \
	   echo "# LEVEL.MODE.sdc are the project's constraints, which source the sign-off command's sdc.tcl for the mean clock arrival."; \
	   echo "# LEVEL.MODE_CORNER.sdc hold the same budgets as plain numbers for one corner, for a timer without that command."; \
	   printf '%-27s %-6s %-14s %s\n' "# file" corner commit source; \
	   for view in $^; do cat $(HANDOFF_LOGS)/$$(basename $$view).entry; done; } > $@.new
	mv $@.new $@
	@cat $@
