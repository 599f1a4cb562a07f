# ECO round on the routed base variant, written as a variant of its own and
# finished by ORFS. Included by the top Makefile after flow.mk.

ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_FROM_RESULTS = $(FLOW_BUILD)/results/asap7/rxeq_slice/$(ECO_FROM)
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/rxeq_slice/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/rxeq_slice/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_BUILD)/logs/asap7/rxeq_slice/$(ECO_VARIANT)
ECO_OBJECTS = $(FLOW_BUILD)/objects/asap7/rxeq_slice/$(ECO_VARIANT)

# Synthesis results and scan chains, which the sign-off and the scan shift
# simulation read from the variant's own folder
ECO_COPIES = 1_2_yosys.v 1_2_yosys.sdc scan_chains.txt scan_excluded.txt

ECO_OPENROAD = ECO_INPUT=$(ECO_FROM_RESULTS) ECO_OUTPUT=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_DONT_USE="$(FLOW_DONT_USE)" FLOW_HOME=$(FLOW_HOME) \
	$(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_CORES) flow/eco.tcl

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds

# Report, repair and report again, each in a session of its own
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_FROM_RESULTS)/6_1_fill.odb $(ECO_FROM_RESULTS)/6_1_fill.sdc flow/eco.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_OBJECTS)
	cp $(addprefix $(ECO_FROM_RESULTS)/,$(ECO_COPIES)) $(ECO_RESULTS)/
	rm -f $@ $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.*
	for step in before repair after; do \
	  echo "ECO $$step: $(ECO_LOGS)/6_0_eco_$$step.log"; \
	  ECO_STEP=$$step $(ECO_OPENROAD) > $(ECO_LOGS)/6_0_eco_$$step.log 2>&1 \
	    || { grep -E '^(\[ERROR|Error)' $(ECO_LOGS)/6_0_eco_$$step.log; rm -f $@; exit 1; }; \
	  grep -E '^(ECO step|before|after) ' $(ECO_LOGS)/6_0_eco_$$step.log; \
	done

# The later FLOW_VARIANT on the command line wins over the one in ORFS.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
