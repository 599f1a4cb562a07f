# rxeq_slice: cases, bench, flow and sign-off

SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/rxeq_slice.toml
JOBS ?= 8

# Runs repeat exactly only at a fixed thread count. Release 1.0 and 1.1 were
# built with 10.
FLOW_CORES ?= 10

.PHONY: all cases check benches test test-control early signoff own-checks unit checks clean

all: cases finish eco control views

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# What CI runs on every landing: the benches of both configurations, one
# after the other, beside the placement. Side by side, the two mutant checks
# stopped once in the sign-off command (mutated.json not found).
check: benches place early check-floorplan

benches: control-src
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test -j $(JOBS)
	$(SIGNOFF) run $(CONTROL_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test_control -j $(JOBS)

check-floorplan: place

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test -j $(JOBS)

test-control: control-src
	$(SIGNOFF) run $(CONTROL_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test_control -j $(JOBS)

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(JOBS)

# Sign-off from a clean checkout: the 1.0 flow to GDS with its ECO round, the
# release 1.1 ECO on that database, the hand-off views of the ECO database,
# the sign-off command on both configurations and the project's own checks on
# the ECO database. The figures go to runs/signoff.csv. Every step runs, and
# the target fails if any of them failed. No recipe line calls make, so a dry
# run runs nothing.
signoff: finish eco control views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record || status=1; \
	$(SIGNOFF) run $(CONTROL_CONFIG) -j $(JOBS) --record || status=1; \
	$(OWN_CHECKS) $(FINAL_RESULTS) || status=1; \
	exit $$status

# Release 1.0's routed database after its ECO round, and release 1.1's
BASE_RESULTS = $(ECO_RESULTS)
FINAL_RESULTS = $(CONTROL_RESULTS)
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef

OWN_CHECKS = FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) FLOW_CORES=$(FLOW_CORES) \
	XCHECK_DESIGN=eco/design.json bash scripts/own_checks.sh

own-checks: control-src
	$(OWN_CHECKS) $(FINAL_RESULTS)

unit:
	bash tests/unit/fft/run.sh
	$(PYTHON) tests/unit/eq/eq_bench.py
	bash tests/unit/io/run.sh
	bash tests/unit/cfg/run.sh

checks:
	bash scripts/occ_sim.sh $(FINAL_NETLIST)
	bash scripts/xcheck_sim.sh

clean:
	rm -rf build/*

include flow/flow.mk

# ORFS's makefile is not safe under make -j, so below a parallel make it runs
# serially
ORFS += -j1

include flow/eco.mk
include eco/control.mk

VIEWS_ODB = $(FINAL_ODB)
VIEWS_GDS = $(FINAL_RESULTS)/6_final.gds
include flow/views.mk
