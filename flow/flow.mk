# Physical flow of rxeq_slice through ORFS, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 4
DESIGN_JSON ?= design.json
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad

# RTL list from design.json unless given on the command line
RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin. Scan flops are kept from synthesis only
# (flow/synth.tcl), so that repair may size them and swap their Vt.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	RTL_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/rxeq_slice/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/rxeq_slice/$(FLOW_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

.PHONY: synth floorplan place cts grt cts_trial route finish check-floorplan

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# Global route, where a layout is judged before detailed routing
grt:
	$(ORFS) grt

route:
	$(ORFS) route

# Routed database, final report, netlist and GDS
finish:
	$(ORFS) finish

# A trial clock tree on the placed design, measured against the insertion and
# skew limits
cts_trial: place
	$(ORFS) cts
	CLOCK_ODB=$(FLOW_RESULTS)/4_cts.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_CORES) \
	  -log $(FLOW_REPORTS)/clock_insertion.log scripts/clock_insertion.tcl

check-floorplan:
	CHECK_ODB=$(PLACED_ODB) CHECK_CONFIG=flow/config.mk \
	  $(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_CORES) \
	  -log $(FLOW_REPORTS)/check_floorplan.log scripts/check_floorplan.tcl
