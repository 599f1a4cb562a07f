# ECO stage on the routed base variant, written as a variant of its own and
# finished by ORFS. Included by the top Makefile after flow.mk.
#
# Every step is a threshold-voltage swap, which keeps footprints, pins and
# wires, so one extraction serves the whole stage and nothing is rerouted:
# the cfg root's delay chain is balanced against the dsp registers, setup is
# repaired at SS, then registers that launch thin hold paths at FF in any mode
# become RVT where their setup allows. Each timing session holds one corner.

ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_FROM_RESULTS = $(FLOW_BUILD)/results/asap7/rxeq_slice/$(ECO_FROM)
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/rxeq_slice/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/rxeq_slice/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_BUILD)/logs/asap7/rxeq_slice/$(ECO_VARIANT)
ECO_OBJECTS = $(FLOW_BUILD)/objects/asap7/rxeq_slice/$(ECO_VARIANT)

# Synthesis results, chains and spares, which the sign-off and the own checks
# read from the variant's own folder
ECO_COPIES = 1_2_yosys.v 1_2_yosys.sdc scan_chains.txt scan_excluded.txt spare_cells.txt 6_1_fill.sdc

ECO_OPENROAD = FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_CORES)
ECO_SPEF = $(ECO_REPORTS)/eco.spef
ECO_WORK = $(ECO_RESULTS)/eco_work

# A step's log with an error, a FAIL line or a SPEF mismatch fails the stage
ECO_CHECK = ! grep -l -E '^(\[ERROR|FAIL|Error)|STA-16(48|50|51)'

.PHONY: eco eco-timing

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_FROM_RESULTS)/6_1_fill.odb $(ECO_FROM_RESULTS)/6_1_fill.sdc flow/eco_repair.tcl \
    flow/grade_timing.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_OBJECTS) $(ECO_WORK)
	rm -f $@ $(ECO_RESULTS)/6_final.* $(ECO_WORK)/*
	cp $(addprefix $(ECO_FROM_RESULTS)/,$(ECO_COPIES)) $(ECO_RESULTS)/
	TIMING_DB=$< TIMING_SPEF=$(ECO_SPEF) TIMING_MODE=extract \
	  $(ECO_OPENROAD) flow/grade_timing.tcl > $(ECO_LOGS)/6_0_extract.log 2>&1
	$(ECO_CHECK) $(ECO_LOGS)/6_0_extract.log
	ECO_STEP=balance ECO_MODE=func ECO_CORNER=SS ECO_DB=$< ECO_SPEF=$(ECO_SPEF) ECO_LIST=$(ECO_WORK)/balance.txt \
	  $(ECO_OPENROAD) flow/eco_repair.tcl > $(ECO_LOGS)/6_0_balance.log 2>&1
	$(ECO_CHECK) $(ECO_LOGS)/6_0_balance.log
	grep -E '^ECO balance: [0-9]' $(ECO_LOGS)/6_0_balance.log
	ECO_STEP=swap ECO_DB=$< ECO_LIST=$(ECO_WORK)/balance.txt ECO_OUTPUT=$(ECO_WORK)/balanced.odb \
	  $(ECO_OPENROAD) flow/eco_repair.tcl > $(ECO_LOGS)/6_0_balance_swap.log 2>&1
	$(ECO_CHECK) $(ECO_LOGS)/6_0_balance_swap.log
	ECO_STEP=setup ECO_MODE=func ECO_CORNER=SS ECO_DB=$(ECO_WORK)/balanced.odb ECO_SPEF=$(ECO_SPEF) \
	  ECO_LIST=$(ECO_WORK)/setup.txt ECO_OUTPUT=$(ECO_WORK)/setup.odb \
	  $(ECO_OPENROAD) flow/eco_repair.tcl > $(ECO_LOGS)/6_0_setup.log 2>&1
	$(ECO_CHECK) $(ECO_LOGS)/6_0_setup.log
	grep -E '^ECO setup' $(ECO_LOGS)/6_0_setup.log
	for mode in func shift capture; do \
	  ECO_STEP=hold ECO_MODE=$$mode ECO_CORNER=FF ECO_DB=$(ECO_WORK)/setup.odb ECO_SPEF=$(ECO_SPEF) \
	    ECO_LIST=$(ECO_WORK)/hold_$$mode.txt \
	    $(ECO_OPENROAD) flow/eco_repair.tcl > $(ECO_LOGS)/6_0_hold_$$mode.log 2>&1 & \
	done; wait
	$(ECO_CHECK) $(ECO_LOGS)/6_0_hold_func.log $(ECO_LOGS)/6_0_hold_shift.log $(ECO_LOGS)/6_0_hold_capture.log
	grep -h -E '^ECO hold: [0-9]' $(ECO_LOGS)/6_0_hold_*.log
	cat $(ECO_WORK)/hold_func.txt $(ECO_WORK)/hold_shift.txt $(ECO_WORK)/hold_capture.txt \
	  | awk '!($$1 in seen) {seen[$$1] = 1; print $$1, $$2}' > $(ECO_WORK)/hold.txt
	for mode in func capture; do \
	  ECO_STEP=setup_of ECO_MODE=$$mode ECO_CORNER=SS ECO_DB=$(ECO_WORK)/setup.odb ECO_SPEF=$(ECO_SPEF) \
	    ECO_LIST=$(ECO_WORK)/hold.txt \
	    $(ECO_OPENROAD) flow/eco_repair.tcl > $(ECO_LOGS)/6_0_setup_of_$$mode.log 2>&1 & \
	done; wait
	$(ECO_CHECK) $(ECO_LOGS)/6_0_setup_of_func.log $(ECO_LOGS)/6_0_setup_of_capture.log
	test -f $(ECO_WORK)/hold.txt.func && test -f $(ECO_WORK)/hold.txt.capture
	# A hold swap slows its register, so it is taken only with 40 ps of setup to spare
	cat $(ECO_WORK)/hold.txt.func $(ECO_WORK)/hold.txt.capture \
	  | awk '!($$1 in worst) || $$2 < worst[$$1] {worst[$$1] = $$2} END {for (name in worst) print name, worst[name]}' \
	  | sort > $(ECO_WORK)/hold_setup.txt
	awk 'NR == FNR {setup[$$1] = $$2; next} setup[$$1] >= 40 {print $$1, $$2}' \
	  $(ECO_WORK)/hold_setup.txt $(ECO_WORK)/hold.txt > $(ECO_WORK)/hold_swaps.txt
	echo "ECO hold: $$(wc -l < $(ECO_WORK)/hold_swaps.txt) of $$(wc -l < $(ECO_WORK)/hold.txt) registers swapped to RVT"
	ECO_STEP=swap ECO_DB=$(ECO_WORK)/setup.odb ECO_LIST=$(ECO_WORK)/hold_swaps.txt ECO_OUTPUT=$@ \
	  $(ECO_OPENROAD) flow/eco_repair.tcl > $(ECO_LOGS)/6_0_hold_swap.log 2>&1
	$(ECO_CHECK) $(ECO_LOGS)/6_0_hold_swap.log
	cat $(ECO_WORK)/balance.txt $(ECO_WORK)/setup.txt $(ECO_WORK)/hold_swaps.txt > $(ECO_RESULTS)/eco_swaps.txt

# Slack of the ECO's database in every mode at SS and FF, one corner a session
ECO_PAIRS = func_SS capture_SS func_FF shift_FF capture_FF

eco-timing: $(ECO_RESULTS)/6_1_fill.odb
	for pair in $(ECO_PAIRS); do \
	  TIMING_DB=$< TIMING_SPEF=$(ECO_SPEF) TIMING_MODE=$${pair%_*} TIMING_CORNER=$${pair#*_} \
	    TIMING_REPORT=$(ECO_REPORTS)/eco_$$pair.rpt \
	    $(ECO_OPENROAD) flow/grade_timing.tcl > $(ECO_LOGS)/6_0_timing_$$pair.log 2>&1 & \
	done; wait
	$(ECO_CHECK) $(addprefix $(ECO_LOGS)/6_0_timing_,$(addsuffix .log,$(ECO_PAIRS)))
	head -q -n 4 $(addprefix $(ECO_REPORTS)/eco_,$(addsuffix .rpt,$(ECO_PAIRS)))

# The later FLOW_VARIANT on the command line wins over the one in ORFS.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
