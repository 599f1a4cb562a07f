# rxeq_slice: cases, bench, flow and sign-off

SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/rxeq_slice.toml
JOBS ?= 8

.PHONY: all cases check test early signoff own-checks unit checks clean

all: cases finish eco views

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# What CI runs on every landing
check: test place early check-floorplan

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test -j $(JOBS)

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(JOBS)

# Sign-off from a clean checkout: the flow to GDS, the ECO round, the hand-off
# views, the sign-off command and the project's own checks on the routed
# design. The run's figures go to runs/signoff.csv. Every step runs, and the
# target fails if any of them failed.
signoff: finish eco views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D results=$(FINAL_RESULTS) -j $(JOBS) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The routed design after the ECO round
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef

own-checks:
	@status=0; mkdir -p build/checks; \
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_CORES) scripts/clock_insertion.tcl || status=1; \
	for corner in SS FF; do \
	  BALANCE_ODB=$(FINAL_ODB) BALANCE_SPEF=$(FINAL_SPEF) BALANCE_CORNER=$$corner \
	    BALANCE_REPORT=build/checks/clock_balance_$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_CORES) scripts/clock_balance.tcl || status=1; \
	done; \
	CAPTURE_DB=$(FINAL_ODB) CAPTURE_SPEF=$(FINAL_SPEF) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_CORES) scripts/capture_timing.tcl || status=1; \
	LAYOUT_ODB=$(FINAL_ODB) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_CORES) scripts/check_layout.tcl || status=1; \
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift_sim.sh $(FINAL_NETLIST) $(FINAL_RESULTS)/scan_chains.txt || status=1; \
	FLOW_HOME=$(FLOW_HOME) bash scripts/occ_sim.sh $(FINAL_NETLIST) || status=1; \
	bash scripts/xcheck_sim.sh || status=1; \
	FLOW_HOME=$(FLOW_HOME) bash scripts/xcheck_sim.sh $(FINAL_NETLIST) || status=1; \
	test $$status = 0 && echo "OWN CHECKS PASS" || echo "OWN CHECKS FAIL"; \
	exit $$status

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
include flow/eco.mk
include eco/control.mk

VIEWS_ODB = $(FINAL_ODB)
VIEWS_GDS = $(FINAL_RESULTS)/6_final.gds
include flow/views.mk
