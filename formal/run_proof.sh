#!/bin/bash
# usage: run_proof.sh PROOF VARIANT.json WORK [pass|fail]
set -u
proof=$1
variant=$2
work=$3
expect=${4:-pass}
root=$(pwd)

rm -rf "$work"
mkdir -p "$work"
python3 formal/mutate.py "$variant" "$root" "$work/variant.sv" || exit 1
sed "s#@ROOT@#$root#g; s#@VARIANT@#$work/variant.sv#g" "formal/$proof.sby" > "$work/$proof.sby"

(cd "$work" && sby -f "$proof.sby" > sby.log 2>&1)
status=$?
echo "$proof with $variant: $(tail -n 1 "$work/sby.log")"

# sby gives 2 for a failed assertion, and other codes for errors, time-outs and undecided runs
if [ "$expect" = fail ]; then
  [ $status -eq 2 ]
else
  [ $status -eq 0 ]
fi
