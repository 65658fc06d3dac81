#!/bin/sh
# Each check of the hand-off views must fail on a view broken on purpose, for the
# reason that the broken view gives. The broken views are copies of the slice's, made
# here from the last `make views`.
views=$VIEWS/stlf_slice
faults=$VIEWS/faults
cores=${VIEWS_CPUS:-8-9}
status=0

for file in stlf_slice.lef stlf_slice.gds stlf_slice.v stlf_slice_slow.lib stlf_slice_func.sdc; do
  if [ ! -f "$views/$file" ]; then
    echo "cannot make the faults: $views/$file missing (make views first)"
    exit 1
  fi
done

# expect NAME PATTERN COMMAND...: the command must fail with PATTERN in its log
expect() {
  name=$1
  pattern=$2
  shift 2
  if flow/views/run_check.sh "$faults/$name.log" "$@" > "$faults/$name.out" 2>&1; then
    echo "FAULT NOT SHOWN: $name passed"
    status=1
  elif ! grep -qE "$pattern" "$faults/$name.log" "$faults/$name.out"; then
    echo "FAULT NOT SHOWN: $name failed without '$pattern'"
    status=1
  else
    echo "as expected: $name: $(grep -hE "$pattern" "$faults/$name.log" "$faults/$name.out" | head -1)"
  fi
}

abstract() {
  name=$1
  pattern=$2
  lef=$3
  gds=${4:-$views/stlf_slice.gds}
  expect "$name" "$pattern" taskset -c "$cores" $STLF_ABSTRACT_CHECK --lef "$lef" --gds "$gds" \
    --level slice --supply-layer M8
}

# abstract: a statement the check does not know
sed '/^  SIZE /a\  FOREIGN_PROPERTY grid ;' "$views/stlf_slice.lef" > "$faults/statement.lef"
abstract abstract_unparsed "unparsed: +FOREIGN_PROPERTY" "$faults/statement.lef"

# abstract: one M6 track wider than the GDS
sed 's/^  SIZE \([0-9.]*\) BY/  SIZE 130.592 BY/' "$views/stlf_slice.lef" > "$faults/size.lef"
abstract abstract_size "MISS size:" "$faults/size.lef"

# abstract: the pin frag_valid left out
awk '/^  PIN frag_valid$/ {skip = 1} !skip {print} /^  END frag_valid$/ {skip = 0}' \
  "$views/stlf_slice.lef" > "$faults/pin.lef"
abstract abstract_pin "MISS pins: .*frag_valid" "$faults/pin.lef"

# abstract: an M7 obstruction over the first reserved track
awk '{print} /^    LAYER M7 DESIGNRULEWIDTH/ {print "      RECT 0.000 10.000 0.032 20.000 ;"}' \
  "$views/stlf_slice.lef" > "$faults/reserved.lef"
abstract abstract_reserved "MISS reserved tracks: .* M7" "$faults/reserved.lef"

# abstract: M3 no longer obstructed
awk '/^    LAYER M3 ;$/ {getline; next} {print}' "$views/stlf_slice.lef" > "$faults/layer.lef"
abstract abstract_layer "MISS layers: .* M3 " "$faults/layer.lef"

abstract abstract_missing "missing file" "$views/stlf_slice.lef" "$faults/none.gds"

liberty() {
  name=$1
  pattern=$2
  lib=$3
  expect "$name" "$pattern" env STLF_CHECK_LIBS="$STLF_SLOW_LIBS" STLF_VIEW_LIB="$lib" \
    STLF_NETLIST="$views/stlf_slice.v" STLF_DESIGN=stlf_slice STLF_SUPPLIES="VDD VSS" \
    taskset -c "$cores" sta -no_init -exit flow/views/check_liberty.tcl
}

# Liberty: a pin renamed, and a line that is no Liberty
mkdir -p "$faults/port" "$faults/syntax"
sed 's/pin("frag_valid")/pin("frag_valud")/' "$views/stlf_slice_slow.lib" > "$faults/port/stlf_slice_slow.lib"
liberty liberty_port "missing from the model" "$faults/port/stlf_slice_slow.lib"
sed '/^  nom_voltage/a\  this line is no liberty' "$views/stlf_slice_slow.lib" > "$faults/syntax/stlf_slice_slow.lib"
liberty liberty_syntax "syntax error" "$faults/syntax/stlf_slice_slow.lib"
liberty liberty_missing "cannot read file" "$faults/none/stlf_slice_slow.lib"

sdc() {
  name=$1
  pattern=$2
  file=$3
  expect "$name" "$pattern" env STLF_CHECK_LIBS="$STLF_SLOW_LIBS" STLF_SDC="$file" \
    STLF_NETLIST="$views/stlf_slice.v" STLF_DESIGN=stlf_slice \
    taskset -c "$cores" sta -no_init -exit flow/views/check_sdc.tcl
}

# SDC: a port that the netlist does not have
cp "$views/stlf_slice_func.sdc" "$faults/port.sdc"
echo "set_input_delay 100 -clock [get_clocks {clk}] [get_ports {frag_valud}]" >> "$faults/port.sdc"
sdc sdc_port "Warning.*frag_valud" "$faults/port.sdc"
# SDC: times stated in ns against libraries in ps
sed 's/^set_units -time ps/set_units -time ns/' "$views/stlf_slice_func.sdc" > "$faults/units.sdc"
sdc sdc_units "Warning.*time scale" "$faults/units.sdc"
sdc sdc_missing "cannot open" "$faults/none.sdc"

exit $status
