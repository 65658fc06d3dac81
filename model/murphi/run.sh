#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MURPHI_BUILD:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-4}
limit=${MURPHI_TIMEOUT:-300}
mkdir -p "$build"
export TMPDIR=/tmp

if ! command -v rumur >/dev/null || ! command -v gcc >/dev/null; then
  echo "FAIL rumur or gcc not found"
  exit 1
fi

# name, model, bug switch, depth bound (0 is exhaustive), expected result
runs=(
  "group_protocol       group_protocol 0 GP_BOUND pass"
  "group_protocol_bug1  group_protocol 1 GP_BOUND fail"
  "group_protocol_bug2  group_protocol 2 GP_BOUND fail"
  "group_protocol_bug3  group_protocol 3 GP_BOUND fail"
  "slice_pipeline       slice_pipeline 0 SP_BOUND pass"
  "slice_pipeline_bug1  slice_pipeline 1 SP_BOUND fail"
  "slice_pipeline_bug2  slice_pipeline 2 SP_BOUND fail"
  "slice_pipeline_bug3  slice_pipeline 3 SP_BOUND fail"
  "slice_pipeline_bug4  slice_pipeline 4 SP_BOUND fail"
)
GP_BOUND=${GP_BOUND:-40}
SP_BOUND=${SP_BOUND:-18}

status=0
printf '%-22s %-6s %-8s %12s %8s  %s\n' run expect result states seconds detail
for line in "${runs[@]}"; do
  read -r name model bug bound_name expect <<<"$line"
  if [ $# -gt 0 ] && [[ "$name" != $1 ]]; then
    continue
  fi
  bound=${!bound_name}
  source_file="$build/$name.m"
  # a depth bound leaves states unexpanded, so the liveness property is removed from bounded runs
  if [ "$bound" != 0 ]; then
    sed -e "s/^  BUG: 0;/  BUG: $bug;/" -e '/^liveness/,$d' "$here/$model.m" > "$source_file"
  else
    sed "s/^  BUG: 0;/  BUG: $bug;/" "$here/$model.m" > "$source_file"
  fi
  if ! grep -q "^  BUG: $bug;" "$source_file"; then
    echo "FAIL $name: bug switch not found in $model.m"
    status=1
    continue
  fi

  bound_option=()
  if [ "$bound" != 0 ]; then
    bound_option=(--bound "$bound")
  fi
  if ! rumur --quiet --threads "$threads" "${bound_option[@]}" --output "$build/$name.c" "$source_file" \
       || ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: build"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1 | cut -d' ' -f1)
  detail=$(grep -A2 'The following is the error trace for the error' "$build/$name.log" | sed -n 3p | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')

  if [ "$code" = 124 ]; then
    result=timeout
  elif [ "$code" = 0 ] && grep -q 'No error found' "$build/$name.log"; then
    result=pass
  elif [ -n "$detail" ]; then
    result=fail
  else
    result=broken
  fi
  printf '%-22s %-6s %-8s %12s %8s  %s\n' "$name" "$expect" "$result" "${states:--}" "$seconds" "$detail"
  if [ "$result" != "$expect" ]; then
    status=1
  fi
done

if [ "$status" != 0 ]; then
  echo "FAIL model checks"
else
  echo "PASS model checks"
fi
exit $status
