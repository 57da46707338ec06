# Project checks outside the sign-off command

PYTHON ?= python3

.PHONY: check-tile four-state

# Floorplan, layer and scan targets of the placed tile
check-tile: build/qra_tile/3_place.odb
	openroad -python -exit tools/check_tile.py build/qra_tile/3_place.odb

# Control outputs of the top known after reset
four-state:
	$(PYTHON) tools/four_state.py

# Read-during-write check of the bank model on a copy of the top without the sequencer's word rule, on RTL
# and on the top's netlist, with the model's arming and with the earlier arming at the read clock edge.
# It builds two Verilator benches in about 12 minutes on two cores and 5 GB, so it stays out of make test.
.PHONY: word-rule-demonstration bank-model-arming

word-rule-demonstration:
	$(PYTHON) tools/word_rule_demonstration.py

# The committed RTL through every bench test and several starts: every bank model armed, none reporting
bank-model-arming:
	$(PYTHON) tools/word_rule_demonstration.py --committed

# Top mutant survivors proved invisible at the tile ports the top reads, and bank clock-gate mutants
# proved to leave the macro's reads and writes as they are. Each proof runs on one thread, two at a
# time, for about 15 minutes in all, so it stays out of make test. Use make -j 2.
.PHONY: mutant-proofs mutant-proofs-demonstration

MUTANT_PROOFS := mutant-2 mutant-94 direction-chain direction-read mutant-104 mutant-28 loop-read loop-chain loop-launch
MUTANT_PROOFS += bank-read-open bank-write-open bank-test-open bank-read-bypass bank-write-bypass

mutant-proofs: $(addprefix build/mutant_proofs/,$(addsuffix .done,$(MUTANT_PROOFS)))
	cat $^

build/mutant_proofs/%.done: $(wildcard rtl/*.sv) tools/mutant_proofs.py $(wildcard tools/mutant_proofs/*.v tools/mutant_proofs/*.sv)
	@mkdir -p build/mutant_proofs
	$(PYTHON) tools/mutant_proofs.py $* > $@.log || { cat $@.log; exit 1; }
	head -1 $@.log > $@

# Miters that must rise: a mutant that the bench catches, 94, 104 and 28 without the top's rules, and
# bank mutants that change each field of the macro's record
mutant-proofs-demonstration:
	$(PYTHON) tools/mutant_proofs.py --demonstrate

# Hand-off SDCs by corner against the project's constraints
# Each level, mode and corner is timed once with the project's SDC and once with the hand-off's, loaded as
# sign-off loads it: the tile alone, the top with the tile's late view. The top is also timed flat and with the
# early view beside the late one, for information. A flat session takes about 7 GB, so use make -j 2.
.PHONY: handoff-sdc-check handoff-sdc-check-demonstration

HANDOFF_SDC_CHECK_DIR ?= build/handoff_sdc_check
HANDOFF_SDC_CHECK_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_SDC_CHECK_SIGNOFF ?= build/signoff
HANDOFF_SDC_CHECK_CORNERS ?= slow fast

# Sessions are named LEVEL.MODE.CORNER.FORM.LOAD, FORM being project or delivered.
handoff_sdc_load = $(if $(filter qra_top,$(1)),view,level)
HANDOFF_SDC_MAIN := $(foreach level,qra_tile qra_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),\
	$(foreach form,project delivered,$(level).$(mode).$(corner).$(form).$(call handoff_sdc_load,$(level))))))
HANDOFF_SDC_INFORMATION := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),\
	qra_top.$(mode).$(corner).project.flat qra_top.$(mode).$(corner).delivered.flat qra_top.$(mode).$(corner).delivered.early))
HANDOFF_SDC_SESSIONS := $(addprefix $(HANDOFF_SDC_CHECK_DIR)/,$(addsuffix .txt,$(HANDOFF_SDC_MAIN) $(HANDOFF_SDC_INFORMATION)))

# A session that fails leaves its error in its file, and the comparison reports it.
# Arguments: the session's name, its level, mode, corner, form and load.
define handoff_sdc_session
.PHONY: $(HANDOFF_SDC_CHECK_DIR)/$(1).txt
$(HANDOFF_SDC_CHECK_DIR)/$(1).txt:
	@mkdir -p $(HANDOFF_SDC_CHECK_DIR)
	@rm -f $$@
	-$$(TILE_TIME) env CHECK_VIEWS=$(HANDOFF_SDC_CHECK_VIEWS) CHECK_LEVEL=$(2) CHECK_CORNER=$(4) CHECK_LOAD=$(6) CHECK_OUT=$$@ \
		CHECK_SDC=$(if $(filter project,$(5)),constraints/$(2).$(3).sdc,$(HANDOFF_SDC_CHECK_VIEWS)/$(2).$(3)_$(4).sdc) \
		$(if $(filter flat,$(6)),$$(LEVEL_STA),$$(TILE_OPENROAD)) tools/handoff_sdc_timing.tcl > $(HANDOFF_SDC_CHECK_DIR)/$(1).log 2>&1
	@tail -n 1 $(HANDOFF_SDC_CHECK_DIR)/$(1).log
endef

handoff_sdc_word = $(word $(2),$(subst ., ,$(1)))
$(foreach session,$(HANDOFF_SDC_MAIN) $(HANDOFF_SDC_INFORMATION),$(eval $(call handoff_sdc_session,$(session),$(call \
	handoff_sdc_word,$(session),1),$(call handoff_sdc_word,$(session),2),$(call handoff_sdc_word,$(session),3),$(call \
	handoff_sdc_word,$(session),4),$(call handoff_sdc_word,$(session),5))))

handoff-sdc-check: $(HANDOFF_SDC_SESSIONS)
	set -o pipefail; $(PYTHON) tools/handoff_sdc_compare.py --sessions $(HANDOFF_SDC_CHECK_DIR) --delivered $(HANDOFF_SDC_CHECK_VIEWS) \
		--signoff $(HANDOFF_SDC_CHECK_SIGNOFF) --corners "$(HANDOFF_SDC_CHECK_CORNERS)" --information \
		| tee $(HANDOFF_SDC_CHECK_DIR)/comparison.txt

# The same comparison on the top's func SDC at SS with the ingress input budget (-max) 50 ps late. It must fail,
# and name the ingress buses.
HANDOFF_SDC_WRONG := $(HANDOFF_SDC_CHECK_DIR)/demonstration

handoff-sdc-check-demonstration: $(HANDOFF_SDC_CHECK_DIR)/qra_top.func.slow.project.view.txt
	@mkdir -p $(HANDOFF_SDC_WRONG)
	awk '$$1 == "set_input_delay" && $$4 == "-max" && $$6 == "$$ingress_inputs" { $$5 = sprintf("%.3f", $$5 + 50); changed++ } \
		{ print } END { exit changed != 1 }' $(HANDOFF_SDC_CHECK_VIEWS)/qra_top.func_slow.sdc > $(HANDOFF_SDC_WRONG)/qra_top.func_slow.sdc
	diff $(HANDOFF_SDC_CHECK_VIEWS)/qra_top.func_slow.sdc $(HANDOFF_SDC_WRONG)/qra_top.func_slow.sdc || true
	cp $< $(HANDOFF_SDC_WRONG)/
	$(TILE_TIME) env CHECK_VIEWS=$(HANDOFF_SDC_CHECK_VIEWS) CHECK_LEVEL=qra_top CHECK_CORNER=slow CHECK_LOAD=view \
		CHECK_OUT=$(HANDOFF_SDC_WRONG)/qra_top.func.slow.delivered.view.txt CHECK_SDC=$(HANDOFF_SDC_WRONG)/qra_top.func_slow.sdc \
		$(TILE_OPENROAD) tools/handoff_sdc_timing.tcl > $(HANDOFF_SDC_WRONG)/qra_top.func.slow.delivered.view.log 2>&1
	set -o pipefail; if $(PYTHON) tools/handoff_sdc_compare.py --sessions $(HANDOFF_SDC_WRONG) --delivered $(HANDOFF_SDC_WRONG) \
		--signoff $(HANDOFF_SDC_CHECK_SIGNOFF) --cases qra_top.func.slow | tee $(HANDOFF_SDC_WRONG)/comparison.txt; then \
		echo "FAIL: the comparison passed with a wrong ingress budget"; exit 1; fi
	@if grep '^FAIL' $(HANDOFF_SDC_WRONG)/comparison.txt | grep -E 'missing|did not finish|session error|not plain'; then \
		echo "FAIL: the comparison failed for another reason than the budget"; exit 1; fi
	@grep -q '^FAIL: .* bus input s_axis_row_t' $(HANDOFF_SDC_WRONG)/comparison.txt || \
		{ echo "FAIL: the comparison did not name the ingress buses"; exit 1; }
	@echo "PASS: the comparison fails on the ingress buses, as it must"
