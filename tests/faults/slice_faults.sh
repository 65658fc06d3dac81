#!/bin/sh
# Each product rule report and the floorplan check must fail on a database broken on
# purpose. The trunk report must also pass when the same segment lies on M5.
run="taskset -c ${STLF_CORES:-0-5} openroad -threads 6 -no_init -exit"
faults=tests/faults
status=0

expect() {
  expected=$1
  shift
  if env "$@" $run flow/common/$script > "$STLF_FAULTS/$name.log" 2>&1; then
    result=0
  else
    result=1
  fi
  grep -E "MISS|CANNOT|clean|misses" "$STLF_FAULTS/$name.log" | head -5
  if [ "$result" != "$expected" ]; then
    echo "FAULT NOT SHOWN: $name"
    status=1
  else
    echo "as expected: $name"
  fi
}

for fault in padding reserved_tracks cells; do
  $run $faults/$fault.tcl > "$STLF_FAULTS/make_$fault.log" 2>&1 || { echo "cannot make fault $fault"; exit 1; }
  name=$fault script=report_rules.tcl
  expect 1 STLF_DB="$STLF_FAULTS/$fault.odb" STLF_REPORTS="$STLF_FAULTS" STLF_REPORTS_RUN=$fault
done

for layer in M3 M5; do
  STLF_FAULT_LAYER=$layer $run $faults/trunks.tcl > "$STLF_FAULTS/make_trunks_$layer.log" 2>&1 || { echo "cannot make fault trunks"; exit 1; }
done
name=trunks_M3 script=report_rules.tcl
expect 1 STLF_DB="$STLF_FAULTS/trunks_M3.odb" STLF_REPORTS="$STLF_FAULTS" STLF_REPORTS_RUN=trunks
name=trunks_M5 script=report_rules.tcl
expect 0 STLF_DB="$STLF_FAULTS/trunks_M5.odb" STLF_REPORTS="$STLF_FAULTS" STLF_REPORTS_RUN=trunks

$run $faults/floorplan.tcl > "$STLF_FAULTS/make_floorplan.log" 2>&1 || { echo "cannot make fault floorplan"; exit 1; }
name=floorplan script=check_floorplan.tcl
expect 1 STLF_DB="$STLF_FAULTS/floorplan.odb"

exit $status
