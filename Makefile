# Camaqua-QRA build and checks

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
PYTHON ?= python3

.PHONY: all signoff signoff-tile signoff-top release own-checks test ci cases check-cases model-test schedule bench function early-tile early-top clean

all: tile-finish top-gds

-include flow/tile.mk
-include flow/top.mk
include flow/handoff.mk
include tools/checks.mk
include tools/scan.mk
include tools/levels.mk

# Reference model and bench inputs
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) model/qra_model.py --selftest

schedule:
	$(PYTHON) model/schedule.py

# Testbench, coverage and mutants through the sign-off command
function:
	signoff run signoff/qra_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

bench:
	signoff run signoff/qra_top.toml --only lock,design,bench --out build/signoff/bench -j $(THREADS)

# Constraints and taps before routing
early-tile: build/qra_tile/3_place.odb
	signoff run signoff/qra_tile.toml --early build/qra_tile/3_place.odb --out build/signoff/early-tile -j $(THREADS)

early-top: build/qra_top/synth.v
	signoff run signoff/qra_top.toml --early build/qra_top/synth.v --out build/signoff/early-top -j $(THREADS)

# Full sign-off of both levels from a clean checkout, the tile first
# Run as make -k signoff, so that every check runs and each failure is reported. Each run writes its figures
# to runs/signoff.csv, which CI and the release runs compare with.
signoff-tile: tile-finish
	signoff run signoff/qra_tile.toml --record -j $(THREADS)

signoff-top: top-gds bumps-check top-report
	signoff run signoff/qra_top.toml --record -j $(THREADS)

# Release bars on the databases of make signoff, each level in a folder of its own
release:
	signoff run signoff/qra_tile.toml --release --out build/signoff/release-qra_tile -j $(THREADS)
	signoff run signoff/qra_top.toml --release --out build/signoff/release-qra_top -j $(THREADS)

own-checks: tile-finish top-gds
	$(MAKE) -k scan-shift-tile scan-shift-top scan-paths-tile scan-paths-top scan-paths-selftest four-state levels \
		crossings-straight-demonstration

# The checks across the levels read the netlists and parasitics that the sign-off runs write, so they run
# after both, whatever their verdicts.
signoff:
	status=0; $(MAKE) -k signoff-tile signoff-top || status=1; $(MAKE) -k own-checks || status=1; exit $$status

# Everything that CI runs
# The sign-off run of the bench, coverage and mutants shares no file with the tile and top
# flows, so make -j 4 runs them side by side, each at THREADS. It is listed first because it
# takes longest.
test: function check-cases model-test four-state tile-place early-tile check-tile early-top

ci: test

clean:
	rm -rf build/*
