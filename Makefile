# rxeq_slice: cases, bench, flow and sign-off

SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/rxeq_slice.toml
FAST_CONFIG := signoff/rxeq_slice_fast.toml
JOBS ?= 8

# Runs repeat exactly only at a fixed thread count, 10 for every release.
FLOW_CORES ?= 10

# The flow builds the layout at the fast grade, and the own checks judge it there
export GRADE ?= fast

.PHONY: all cases check test test-fast early signoff own-checks unit checks clean spare-places

all: cases finish eco views

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# What CI runs on every landing: the function checks once on the mission's
# configuration, the bench again at the fast grade, beside the placement.
check: test test-fast place early check-floorplan

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test -j $(JOBS)

test-fast:
	$(SIGNOFF) run $(FAST_CONFIG) --only bench --out build/signoff/test_fast -j $(JOBS)

check-floorplan: place

early: place
	$(SIGNOFF) run $(FAST_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(JOBS)

# Sign-off from a clean checkout: the flow to GDS with its ECO stage, the
# hand-off views, the sign-off command on both grades' configurations and the
# project's own checks. The figures go to runs/signoff.csv. Every step runs,
# and the target fails if any of them failed.
signoff: finish eco views
	@status=0; \
	$(SIGNOFF) run $(FAST_CONFIG) -j $(JOBS) --record || status=1; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record || status=1; \
	$(OWN_CHECKS) $(FINAL_RESULTS) || status=1; \
	exit $$status

FINAL_RESULTS = $(ECO_RESULTS)
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef

OWN_CHECKS = FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) FLOW_CORES=$(FLOW_CORES) bash scripts/own_checks.sh

own-checks:
	$(OWN_CHECKS) $(FINAL_RESULTS)

unit:
	bash tests/unit/fft/run.sh
	$(PYTHON) tests/unit/eq/eq_bench.py
	bash tests/unit/io/run.sh
	bash tests/unit/cfg/run.sh

checks:
	bash scripts/occ_sim.sh $(FINAL_NETLIST)
	bash scripts/xcheck_sim.sh

# The spare cells' places for the integration notes, generated from the final DEF
spare-places:
	$(PYTHON) scripts/spare_places.py $(FINAL_RESULTS)/6_final.def doc/spare_cells.inc

clean:
	rm -rf build/*

include flow/flow.mk

# ORFS's makefile is not safe under make -j, so below a parallel make it runs
# serially
ORFS += -j1

include flow/eco.mk

VIEWS_ODB = $(FINAL_ODB)
VIEWS_GDS = $(FINAL_RESULTS)/6_final.gds
include flow/views.mk
