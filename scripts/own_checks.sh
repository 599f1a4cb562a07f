#!/usr/bin/env bash
# The project's own checks on a routed database: every check runs, and the
# script fails if any of them failed.
# usage: FLOW_HOME=dir OPENROAD_EXE=openroad FLOW_CORES=n GRADE=fast [VIEWS_LEF=file] scripts/own_checks.sh RESULTS_DIR
set -u
results=${1:?results folder}
odb=$results/6_final.odb
spef=$results/6_final.spef
netlist=$results/6_final.v
openroad=${OPENROAD_EXE:-openroad}
threads=${FLOW_CORES:-4}
status=0
mkdir -p build/checks
: ${GRADE:?GRADE (mission or fast) not set}
export GRADE

CLOCK_ODB=$odb CLOCK_SPEF=$spef \
  $openroad -exit -no_splash -threads $threads scripts/clock_insertion.tcl || status=1
for corner in SS FF; do
  BALANCE_ODB=$odb BALANCE_SPEF=$spef BALANCE_CORNER=$corner \
    BALANCE_REPORT=build/checks/clock_balance_$corner.txt \
    $openroad -exit -no_splash -threads $threads scripts/clock_balance.tcl || status=1
done
CAPTURE_DB=$odb CAPTURE_SPEF=$spef \
  $openroad -exit -no_splash -threads $threads scripts/capture_timing.tcl || status=1
SCAN_ENABLE_DB=$odb SCAN_ENABLE_SPEF=$spef \
  $openroad -exit -no_splash -threads $threads scripts/scan_enable_timing.tcl || status=1
LAYOUT_ODB=$odb \
  $openroad -exit -no_splash -threads $threads scripts/check_layout.tcl || status=1
bash scripts/scan_shift_sim.sh $netlist $results/scan_chains.txt || status=1
bash scripts/occ_sim.sh $netlist || status=1
bash scripts/xcheck_sim.sh ${XCHECK_DESIGN:-design.json} || status=1
bash scripts/xcheck_sim.sh $netlist || status=1
python3 scripts/lef_pins.py signoff/rxeq_slice_release_1.1.def ${VIEWS_LEF:-build/views/rxeq_slice.lef} || status=1

if [ $status = 0 ]; then
  echo "OWN CHECKS PASS"
else
  echo "OWN CHECKS FAIL"
fi
exit $status
