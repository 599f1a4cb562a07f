# rxeq_slice: cases, bench, flow and sign-off

SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/rxeq_slice.toml
JOBS ?= 8

.PHONY: all cases check test early signoff unit checks clean

all: cases place

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

# What CI runs on every landing
check: test place early check-floorplan

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test -j $(JOBS)

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(JOBS)

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

unit:
	bash tests/unit/fft/run.sh
	$(PYTHON) tests/unit/eq/eq_bench.py
	bash tests/unit/io/run.sh
	bash tests/unit/cfg/run.sh

checks:
	bash scripts/occ_sim.sh
	bash scripts/xcheck_sim.sh

clean:
	rm -rf build/*

include flow/flow.mk
