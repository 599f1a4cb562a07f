# Hand-off views of the routed block, included by the top Makefile after flow.mk

VIEWS_DIR ?= build/views
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_CORNERS ?= SS FF
VIEWS_MODES ?= func shift capture
VIEWS_OPENROAD = FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_CORES)

VIEWS_LAYOUT = $(addprefix $(VIEWS_DIR)/rxeq_slice,.spef .v .lef)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rxeq_slice_$(corner).lib)
VIEWS_GRADES ?= fast mission
VIEWS_SDC = $(foreach grade,$(VIEWS_GRADES),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/rxeq_slice_$(grade)_$(mode).sdc))
VIEWS_CONSTRAINTS = $(wildcard constraints/*.sdc)
VIEWS_SCAN_CHAINS ?= $(dir $(VIEWS_ODB))scan_chains.txt

# Each session runs on FLOW_CORES threads, so the views are made one at a time.
.NOTPARALLEL: $(VIEWS_DIR)/views_check.log
.PHONY: views

views: $(VIEWS_DIR)/views_check.log

# Inputs have no rule here: a missing routed result stops make.
$(VIEWS_DIR)/rxeq_slice.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_LAYOUT) &: $(VIEWS_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEWS_ODB=$< VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_DIR)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/layout.log; rm -f $(VIEWS_LAYOUT); exit 1; }

# Timing models from the functional mode without port drivers
$(VIEWS_DIR)/rxeq_slice_%.lib: $(VIEWS_ODB) $(VIEWS_DIR)/rxeq_slice.spef $(VIEWS_CONSTRAINTS) \
    flow/views_timing.tcl flow/views_liberty.tcl
	VIEWS_ODB=$< VIEWS_SPEF=$(VIEWS_DIR)/rxeq_slice.spef VIEWS_CORNER=$* \
	  VIEWS_SDC=constraints/handoff.sdc VIEWS_LIBERTY=$@ \
	  $(VIEWS_OPENROAD) flow/views_timing.tcl > $(VIEWS_DIR)/model_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/model_$*.log; rm -f $@; exit 1; }

# Sign-off constraints of each grade as read at SS, where the port budgets bind
define views_sdc
$$(VIEWS_DIR)/rxeq_slice_$(1)_%.sdc: $$(VIEWS_ODB) $$(VIEWS_DIR)/rxeq_slice.spef $$(VIEWS_CONSTRAINTS) \
    flow/views_timing.tcl flow/views_liberty.tcl
	GRADE=$(1) VIEWS_ODB=$$< VIEWS_SPEF=$$(VIEWS_DIR)/rxeq_slice.spef VIEWS_CORNER=SS \
	  VIEWS_SDC=constraints/$$*.sdc VIEWS_SDC_OUT=$$@ \
	  $$(VIEWS_OPENROAD) flow/views_timing.tcl > $$(VIEWS_DIR)/sdc_$(1)_$$*.log 2>&1 \
	  || { tail -20 $$(VIEWS_DIR)/sdc_$(1)_$$*.log; rm -f $$@; exit 1; }
endef
$(foreach grade,$(VIEWS_GRADES),$(eval $(call views_sdc,$(grade))))

# Scan chain description for the test team, kept only once it reads back
# against the database, the stitch record and the constraints
.NOTPARALLEL: views
views: $(VIEWS_DIR)/scan_chains.rst

$(VIEWS_DIR)/scan_chains.rst: $(VIEWS_ODB) $(VIEWS_SCAN_CHAINS) $(VIEWS_CONSTRAINTS) flow/views_scan.tcl flow/scan_lib.tcl
	mkdir -p $(@D)
	rm -f $@ $@.part
	VIEWS_ODB=$< VIEWS_SCAN_CHAINS=$(VIEWS_SCAN_CHAINS) VIEWS_SCAN_OUT=$@.part \
	  $(VIEWS_OPENROAD) flow/views_scan.tcl > $(VIEWS_DIR)/scan_chains.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(VIEWS_DIR)/scan_chains.log; rm -f $@.part; exit 1; }
	VIEWS_ODB=$< VIEWS_SCAN_CHAINS=$(VIEWS_SCAN_CHAINS) VIEWS_SCAN_CHECK=$@.part \
	  $(VIEWS_OPENROAD) flow/views_scan.tcl >> $(VIEWS_DIR)/scan_chains.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(VIEWS_DIR)/scan_chains.log; rm -f $@.part; exit 1; }
	grep -E '^(SCAN VIEW|PASS (written|file))' $(VIEWS_DIR)/scan_chains.log
	mv $@.part $@

# Read-back of every view, one session for each SDC
$(VIEWS_DIR)/views_check.log: $(VIEWS_DIR)/rxeq_slice.gds $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_SDC) \
    flow/views_check.tcl flow/views_liberty.tcl
	rm -f $@ $@.part
	VIEWS_NETLIST=$(VIEWS_DIR)/rxeq_slice.v VIEWS_LEF=$(VIEWS_DIR)/rxeq_slice.lef \
	  VIEWS_LIBERTY="$(VIEWS_LIBERTY)" VIEWS_SPEF=$(VIEWS_DIR)/rxeq_slice.spef \
	  VIEWS_SDC=$(firstword $(VIEWS_SDC)) $(VIEWS_OPENROAD) flow/views_check.tcl >> $@.part 2>&1 \
	  || { grep -E '^(FAIL|Error)' $@.part; exit 1; }
	for sdc in $(wordlist 2,$(words $(VIEWS_SDC)),$(VIEWS_SDC)); do \
	  VIEWS_NETLIST=$(VIEWS_DIR)/rxeq_slice.v VIEWS_SDC=$$sdc \
	    $(VIEWS_OPENROAD) flow/views_check.tcl >> $@.part 2>&1 \
	    || { grep -E '^(FAIL|Error)' $@.part; exit 1; }; \
	done
	grep -E '^(PASS|FAIL|VIEWS CHECK)' $@.part
	mv $@.part $@
