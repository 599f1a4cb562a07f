# Release 1.1: block-aligned CONTROL as a functional ECO on the 1.0 routed
# database. Included by the top Makefile after eco.mk.

CONTROL_SRC = build/eco/src
CONTROL_PATCH = eco/control.patch
CONTROL_CONFIG = signoff/rxeq_slice_control.toml

.PHONY: control-src

# Patched copy of the frozen RTL and bench
control-src: $(CONTROL_SRC)/.patched

$(CONTROL_SRC)/.patched: $(CONTROL_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	rm -rf $(CONTROL_SRC)
	mkdir -p $(CONTROL_SRC)
	cp -r rtl tb $(CONTROL_SRC)/
	patch -p1 -s -d $(CONTROL_SRC) --no-backup-if-mismatch < $(CONTROL_PATCH)
	touch $@

# Synthesis of the patched copy, the same way as 1.0. Equivalence compares the
# ECO's netlist with it.
CONTROL_VARIANT = control
CONTROL_RESULTS = $(FLOW_BUILD)/results/asap7/rxeq_slice/$(CONTROL_VARIANT)
CONTROL_REPORTS = $(FLOW_BUILD)/reports/asap7/rxeq_slice/$(CONTROL_VARIANT)
CONTROL_LOGS = $(FLOW_BUILD)/logs/asap7/rxeq_slice/$(CONTROL_VARIANT)

.PHONY: control-synth

control-synth: $(CONTROL_RESULTS)/1_2_yosys.v

$(CONTROL_RESULTS)/1_2_yosys.v: $(CONTROL_SRC)/.patched
	$(ORFS) FLOW_VARIANT=$(CONTROL_VARIANT) RTL_FILES="$(addprefix $(CONTROL_SRC)/,$(RTL_FILES))" synth

# The ECO on the 1.0 routed database: edit and place, route, time by mode,
# Vt repair, then ORFS's final report and GDS as the variant control
CONTROL_FROM = $(ECO_RESULTS)
CONTROL_OPENROAD = FLOW_HOME=$(FLOW_HOME) CONTROL_INPUT=$(CONTROL_FROM) CONTROL_OUTPUT=$(CONTROL_RESULTS) \
	$(OPENROAD_EXE) -exit -no_splash -threads $(FLOW_CORES)
CONTROL_MODES = func shift capture

.PHONY: control control-edit control-route control-timing

control: $(CONTROL_RESULTS)/1_2_yosys.v $(CONTROL_RESULTS)/6_final.gds

control-edit: $(CONTROL_RESULTS)/6_0_edit.odb

control-route: $(CONTROL_RESULTS)/6_0_route.odb

$(CONTROL_RESULTS)/6_0_edit.odb: $(CONTROL_FROM)/6_final.odb eco/control_edit.tcl eco/control_lib.tcl flow/scan_lib.tcl
	mkdir -p $(CONTROL_RESULTS) $(CONTROL_REPORTS) $(CONTROL_LOGS)
	$(CONTROL_OPENROAD) eco/control_edit.tcl > $(CONTROL_LOGS)/6_0_edit.log 2>&1 \
	  || { grep -E '^(\[ERROR|Error|control)' $(CONTROL_LOGS)/6_0_edit.log; exit 1; }
	grep -E '^control: [0-9]' $(CONTROL_LOGS)/6_0_edit.log

# Up to twenty rounds: the first from the edited database, each later one
# from the database of the round before, whose check in a session of its own
# found markers between rerouted and held nets (eco/control_route.tcl and
# eco/control_route_check.tcl have the rules). At the limit the last round's
# database is taken with the markers that its check lists, and sign-off's
# routing check judges them (run control_signoff: ten rounds without the rule
# for returning markers left two).
$(CONTROL_RESULTS)/6_0_route.odb: $(CONTROL_RESULTS)/6_0_edit.odb $(CONTROL_FROM)/6_1_fill.sdc eco/control_route.tcl \
    eco/control_route_check.tcl
	rm -f $@ $(addprefix $(CONTROL_RESULTS)/,6_0_route_candidate.odb 6_0_route_previous.odb control_route_checked \
	  control_release.txt control_repair_nets.txt control_round_nets.txt control_rerouted.txt control_check_history.txt) \
	  $(CONTROL_LOGS)/6_0_route_*.log
	for round in $$(seq 1 20); do \
	  log=$(CONTROL_LOGS)/6_0_route_$$round.log; \
	  rm -f $(CONTROL_RESULTS)/6_0_route_candidate.odb; \
	  CONTROL_LOG=$$log $(CONTROL_OPENROAD) eco/control_route.tcl > $$log 2>&1 \
	    || { grep -E '^(\[ERROR|Error|control)' $$log; exit 1; }; \
	  grep -E '^control' $$log | sed "s/^/round $$round: /"; \
	  test -f $(CONTROL_RESULTS)/6_0_route_candidate.odb || continue; \
	  log=$(CONTROL_LOGS)/6_0_route_check_$$round.log; \
	  $(CONTROL_OPENROAD) eco/control_route_check.tcl > $$log 2>&1 \
	    || { grep -E '^(\[ERROR|Error|control)' $$log; exit 1; }; \
	  grep -E '^control' $$log | sed "s/^/round $$round check: /"; \
	  if test -f $(CONTROL_RESULTS)/control_route_checked; then \
	    mv $(CONTROL_RESULTS)/6_0_route_candidate.odb $@; break; \
	  fi; \
	  mv $(CONTROL_RESULTS)/6_0_route_candidate.odb $(CONTROL_RESULTS)/6_0_route_previous.odb; \
	done; \
	if test ! -f $@ && test -f $(CONTROL_RESULTS)/6_0_route_previous.odb; then \
	  echo "round limit: the last round's database is taken; its check's markers between rerouted and held nets remain"; \
	  echo "(build/.../control_route_check.rpt, control_repair_nets.txt), for sign-off's routing check to judge"; \
	  mv $(CONTROL_RESULTS)/6_0_route_previous.odb $@; \
	fi; test -f $@

# A SPEF line that names an instance or net missing from the database leaves
# that net without parasitics (STA-1648, STA-1650): such a log fails the step
CONTROL_ANNOTATED = ! grep -l -E 'STA-16(48|50)'

# Slack in every mode at SS and FF, from one extraction, one corner a session
CONTROL_CORNERS = SS FF
CONTROL_PAIRS = $(foreach mode,$(CONTROL_MODES),$(foreach corner,$(CONTROL_CORNERS),$(mode)_$(corner)))

control-timing: $(CONTROL_RESULTS)/6_0_route.odb eco/control_timing.tcl
	CONTROL_DB=$< CONTROL_SPEF=$(CONTROL_REPORTS)/control_route.spef CONTROL_MODE=extract CONTROL_REPORT=/dev/null \
	  $(CONTROL_OPENROAD) eco/control_timing.tcl > $(CONTROL_LOGS)/6_0_extract.log 2>&1
	for pair in $(CONTROL_PAIRS); do \
	  CONTROL_DB=$< CONTROL_SPEF=$(CONTROL_REPORTS)/control_route.spef CONTROL_MODE=$${pair%_*} CONTROL_CORNER=$${pair#*_} \
	    CONTROL_REPORT=$(CONTROL_REPORTS)/control_route_$$pair.rpt \
	    $(CONTROL_OPENROAD) eco/control_timing.tcl > $(CONTROL_LOGS)/6_0_timing_$$pair.log 2>&1 & \
	done; wait
	$(CONTROL_ANNOTATED) $(addprefix $(CONTROL_LOGS)/6_0_timing_,$(addsuffix .log,$(CONTROL_PAIRS)))
	head -q -n 8 $(addprefix $(CONTROL_REPORTS)/control_route_,$(addsuffix .rpt,$(CONTROL_PAIRS)))

# Vt repair: hold candidates in every mode at SS and FF, their setup slack at
# SS in func and capture, then the swaps
CONTROL_SPEF = $(CONTROL_REPORTS)/control_route.spef
CONTROL_LIST = $(CONTROL_REPORTS)/control_hold

$(CONTROL_RESULTS)/6_1_fill.odb: $(CONTROL_RESULTS)/6_0_route.odb $(CONTROL_FROM)/6_1_fill.sdc eco/control_repair.tcl eco/control_timing.tcl
	rm -f $@ $(CONTROL_LIST)*
	CONTROL_DB=$< CONTROL_SPEF=$(CONTROL_SPEF) CONTROL_MODE=extract CONTROL_REPORT=/dev/null \
	  $(CONTROL_OPENROAD) eco/control_timing.tcl > $(CONTROL_LOGS)/6_1_extract.log 2>&1
	for pair in $(CONTROL_PAIRS); do \
	  CONTROL_STEP=hold CONTROL_MODE=$${pair%_*} CONTROL_CORNER=$${pair#*_} CONTROL_DB=$< CONTROL_SPEF=$(CONTROL_SPEF) \
	    CONTROL_LIST=$(CONTROL_LIST)_$$pair.txt \
	    $(CONTROL_OPENROAD) eco/control_repair.tcl > $(CONTROL_LOGS)/6_1_hold_$$pair.log 2>&1 & \
	done; wait
	$(CONTROL_ANNOTATED) $(addprefix $(CONTROL_LOGS)/6_1_hold_,$(addsuffix .log,$(CONTROL_PAIRS)))
	cat $(addprefix $(CONTROL_LIST)_,$(addsuffix .txt,$(CONTROL_PAIRS))) > $(CONTROL_LIST).txt
	grep -h '^control' $(addprefix $(CONTROL_LOGS)/6_1_hold_,$(addsuffix .log,$(CONTROL_PAIRS)))
	for mode in func capture; do \
	  CONTROL_STEP=setup CONTROL_MODE=$$mode CONTROL_CORNER=SS CONTROL_DB=$< CONTROL_SPEF=$(CONTROL_SPEF) \
	    CONTROL_LIST=$(CONTROL_LIST).txt \
	    $(CONTROL_OPENROAD) eco/control_repair.tcl > $(CONTROL_LOGS)/6_1_setup_$$mode.log 2>&1 & \
	done; wait
	$(CONTROL_ANNOTATED) $(CONTROL_LOGS)/6_1_setup_func.log $(CONTROL_LOGS)/6_1_setup_capture.log
	test -f $(CONTROL_LIST).txt.func && test -f $(CONTROL_LIST).txt.capture
	cat $(CONTROL_LIST).txt.func $(CONTROL_LIST).txt.capture \
	  | awk '!($$1 in worst) || $$2 < worst[$$1] {worst[$$1] = $$2} END {for (name in worst) print name, worst[name]}' \
	  | sort > $(CONTROL_LIST)_setup.txt
	CONTROL_STEP=swap CONTROL_DB=$< CONTROL_LIST=$(CONTROL_LIST)_setup.txt \
	  $(CONTROL_OPENROAD) eco/control_repair.tcl > $(CONTROL_LOGS)/6_1_swap.log 2>&1 \
	  || { grep -E '^(\[ERROR|Error)' $(CONTROL_LOGS)/6_1_swap.log; exit 1; }
	cp $(CONTROL_FROM)/6_1_fill.sdc $(CONTROL_RESULTS)/6_1_fill.sdc
	grep -E '^control' $(CONTROL_LOGS)/6_1_swap.log

# The stock final report and GDS, with the synthesis of the patched copy and
# the chains as the edit left them
$(CONTROL_RESULTS)/6_final.gds: $(CONTROL_RESULTS)/6_1_fill.odb
	cp $(CONTROL_FROM)/scan_excluded.txt $(CONTROL_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(CONTROL_VARIANT) do-6_report do-gds

# Picture of the ECO for its run record: release 1.0's cells, the added cells
# and the wires of the nets that the route rerouted
.PHONY: control-picture

control-picture: $(CONTROL_REPORTS)/control_routed.png

$(CONTROL_REPORTS)/control_routed.png: $(CONTROL_RESULTS)/6_final.gds eco/control_picture.py
	$(PYTHON_EXE) eco/control_picture.py $(CONTROL_RESULTS)/6_final.def $(CONTROL_RESULTS)/control_cells.txt \
	  $(CONTROL_RESULTS)/control_rerouted.txt $@
