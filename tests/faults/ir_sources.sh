#!/bin/sh
# The feed point generator must refuse a top layout whose M9 straps (here 1 um east of
# the pitch that flow/top/pdn.tcl sets) do not lie where it computes the crossings.
if python3 flow/slice/ir_sources.py --top-def tests/cases/ir_sources_shifted.def \
    --slice-lef tests/cases/ir_sources_slice.lef > /dev/null; then
  echo "FAULT NOT SHOWN: ir_sources_shifted"
  exit 1
fi
echo "as expected: ir_sources_shifted"
