# Project checks outside the sign-off command

PYTHON ?= python3

.PHONY: check-tile four-state

# Floorplan, layer and scan targets of the placed tile
check-tile: build/qra_tile/3_place.odb
	openroad -python -exit tools/check_tile.py build/qra_tile/3_place.odb

# Control outputs of the top known after reset
four-state:
	$(PYTHON) tools/four_state.py

# Top mutant survivors proved invisible at the tile ports the top reads. Each proof runs on one
# thread, two at a time, for about 15 minutes in all, so it stays out of make test. Use make -j 2.
.PHONY: mutant-proofs mutant-proofs-demonstration

MUTANT_PROOFS := mutant-2 mutant-94 direction-chain direction-read mutant-104 mutant-28 loop-read loop-chain loop-launch

mutant-proofs: $(addprefix build/mutant_proofs/,$(addsuffix .done,$(MUTANT_PROOFS)))
	cat $^

build/mutant_proofs/%.done: $(wildcard rtl/*.sv) tools/mutant_proofs.py $(wildcard tools/mutant_proofs/*.v)
	@mkdir -p build/mutant_proofs
	$(PYTHON) tools/mutant_proofs.py $* > $@.log || { cat $@.log; exit 1; }
	head -1 $@.log > $@

# Miters that must rise: a mutant that the bench catches, and 94, 104 and 28 without the top's rules
mutant-proofs-demonstration:
	$(PYTHON) tools/mutant_proofs.py --demonstrate
