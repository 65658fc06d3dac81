# stlf: vector store-to-load forwarding buffer

`stlf` holds vector store data that has not yet been written to L2 and merges it,
byte by byte, into load sectors that return from memory. One instance sits in each
core of an eight-core long-vector processor. Store beats of 256 bits are cut into
32-byte sector fragments and routed by address bits [6:5] to four hardened copies of
`stlf_slice`, which match every load sector against their entries, take each byte
from the youngest older store group and send the merged sector out. Committed groups
drain to L2. The block is built in ASAP7 for 1.1 GHz with 34 SRAM macros (two
fakeram7_128x64 at the top, eight fakeregfile_32x46 in each slice), on an L-shaped
outline whose north-east third belongs to the core's scalar unit.

![top level after detailed routing: wires of M2 to M7, the slices as boxes over which only M7 runs](runs/top_route.png)

The design is **not signed off**. The slice passes its sign-off run (SIGNOFF PASS
stlf_slice, setup +1.3 ps at SS and hold +3.5 ps at FF after a timing ECO on the
routed layout); its own trunk report still lists 467 segments below M5. The top's
fifth pass is routed without a router marker, filled, written to GDS with the slices
as drawn, taken through the threshold-voltage ECO, and judged by a whole sign-off run
(SIGNOFF OPEN stlf, 25 checks passed, DRC, LVS, IR drop and the clock checks among them). Setup
-50.7 ps at SS, hold -18.8 ps at FF, scan enable slew at the clock gate copies, the
size bar and the RTL comparison are open. signoff/pending lists every miss. The RTL
is frozen at commit 0edd69b (see below).
The slice layout comes from the flow of commit 7dfb303 with the ECO stage of commit
de1a70f. The top figures come from the fifth pass (runs/top_fifth_pass.rst), built
with the flow of commit 70a35ee from the fourth pass's synthesized netlist, and with
the net renaming of commit f4f835d applied to its ECO database. Commits c0f9b44
(synthesis hook) and f4f835d (scan enable repair after the tree) change the top's
flow and have not been through layout. The bench, coverage and mutant figures come
from the frozen RTL with the bench of commit 131031b. Each row names the record that
gives its figure; [runs/index.rst](runs/index.rst) has the table of runs.

![slice after detailed routing, wires of M2 to M6](runs/slice_route.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS 0.63 V 100 C | flows and sign-off set to 0.909 ns | all |
| Load throughput, single pass, drain idle | 4 sectors a cycle | 4.00 | bench test=workload |
| Load latency, single pass, uncontended | at most 9 cycles | 8 | bench test=workload |
| One-beat store groups | one group every two cycles | 0.509 groups a cycle | bench test=onebeat |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | `signoff --only coverage`, 0edd69b |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30, 18 of 20; slice 28 of 30, 19 of 20 | `signoff --only mutants`, 131031b; slice sign-off run, de1a70f |
| Slice setup slack, func, SS | not negative | +1.3 ps routed, after the ECO (-42.4 ps before it) | runs/slice_eco.rst |
| Slice hold slack | not negative | +3.5 ps at FF, +12.6 ps at SS, routed | runs/slice_eco.rst |
| Slice routing, DRC, LVS | no marker, no class beyond a stock block's | 0 router markers, DRC and LVS pass | runs/slice_pin_access.rst, runs/slice_eco.rst |
| Top setup slack, func, SS | not negative | -50.7 ps at 1 endpoint after the ECO, -86.8 ps before it in the flow's view; output setup -25.4 ps at 9 endpoints (open) | runs/top_fifth_pass.rst |
| Top hold slack | not negative | -18.8 ps at FF at 66 endpoints, -9.9 ps at TT at 3 (open) | runs/top_fifth_pass.rst |
| Global route overflow | none | slice 0; top 0 | runs/slice_pin_access.rst, runs/top_fifth_pass.rst |
| Clock insertion, skew | at most 595 ps, 100 ps | slice 264 ps latency, port skew 21.1 ps, clock slew 37.8 ps; flat through the top's final layout: clk 399.3 to 483.7 ps, skew 84.4 ps at SS; top clock pin slew 36.2 ps at TT in sign-off | runs/slice_eco.rst, runs/top_fifth_pass.rst |
| SLVT share | at most 28% of cells | slice 7.2%, top 7.1% of the final layouts | `make slice-rules`, `make top-rules`, runs/top_fifth_pass.rst |
| Slice starting utilization | 52% | 52% at placement (296-row core, 130.3 x 82.2 um); 58.3% of the rows on the final layout | runs/entries.rst, `make slice-rules` |
| Cells, slice | about 26,000 (ceiling 52,000) | 26,027 synthesized with ENTRIES 19 | runs/entries.rst |
| Cells, top | about 16,000 (ceiling 32,000) | 60,898 logic cells in sign-off's count against its bar of 48,000 (open) | runs/top_fourth_pass.rst |
| Static IR drop | 1.2% slice, 0.8% top | slice 1.05% (VDD) and 1.06% (VSS) at 20.0 mW, with the specification's 1.2 mW for each bank; top 0.62% (VDD) and 0.71% (VSS) | runs/slice_eco.rst, runs/top_fifth_pass.rst |
| Rules reports (trunks, padding, reserved tracks) | zero at each level | padding and reserved tracks clean at both levels; trunk segments below the trunk layers: slice 467, top 897 (open) | `make slice-rules`, `make top-rules`, runs/top_fifth_pass.rst |
| Sign-off | SIGNOFF PASS at both levels | slice PASS; top SIGNOFF OPEN, 25 passed, open: size, rtl, slack, electrical (signoff/pending) | runs/slice_eco.rst, runs/top_fifth_pass.rst |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's tests, the four-state check, `signoff run --only
lock,design,bench` at both levels, the mutants at the top, the slice flow through
global placement with its floorplan check, and `signoff run --early` on the placed
slice and the synthesized top.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off
command on each, then the project's own checks (rules reports, scan shift
simulation, flat timing). The slice's sign-off runs beside the top's flow. It takes
about six hours on 15 cores and 47 GB and runs outside CI; detailed routing takes
fourteen threads at both levels (the top's about 30 GB). The stages can be run one at
a time:

| Target | What it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | slice flow up to each stage |
| `make slice-eco` | threshold-voltage timing ECO on the routed slice, in the flow variant eco, with its final report and GDS |
| `make slice-views` | slice timing views (slow, fast and typical, one corner a session), the hand-off abstract and the top's abstract with its keep-out file, netlist, SPEF and GDS in build/slice/views |
| `make macro-power` | copies of the memories' Liberty without their power, which sign-off reads, so that each memory counts with the specification's power |
| `make top-place`, `top-timing` | top placement with a boundary model of the slice, and its worst paths |
| `make top-final-place`, `top-final-cts`, `top-final-grt`, `top-final` | the top's full pass with the slice's views, up to each stage |
| `make top-eco`, `top-route-image` | threshold-voltage timing ECO on the routed top (flow variant eco, the final layout): setup first, then hold by slower flavours of the same footprint where setup keeps 10 ps; and its routed picture |
| `make top-eco-hold` | hold buffers on the routed ECO layout, with a whole detailed route (not part of `make signoff`) |
| `make slice-rules`, `top-rules` | trunk, padding and reserved-track reports |
| `make scan-shift-slice`, `scan-shift-top`, `scan-shift-fault` | a pattern through every chain; the fault run must fail |
| `make flat-timing` | timing across the hierarchy with clock insertion, skew and clock-pin slew |
| `make model` | Murphi models (outside CI) |

Tools the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur (Debian package) for `make model`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| macros/ | simulation models of fakeregfile_32x46 and fakeram7_128x64, written from their LEF pins |
| tb/ | self-checking top-level testbench (twelve runs), the four-state check and the scan shift testbench |
| model/ | Python reference model; Murphi models of the group protocol and the slice pipeline |
| doc/ | specification, interface specification, integration notes, design review |
| flow/ | constraints by mode, product-rule set-up and reports, ORFS configurations and hooks of both levels, scan and timing scripts |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| runs/ | run table, run records and layout pictures |
| tests/ | model test cases and the fault inputs that the project's own checks must fail on |

## RTL freeze

The RTL of both levels is frozen at commit 0edd69b. The bench passes on it, line
and branch coverage are 100% at both levels, and CI runs the coverage check with the
bench from the freeze on. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with it.

## Open items

Each is also a row of signoff/pending, with its figure.

- Top timing after the ECO: setup -50.7 ps (one spine builder stage word at the end
  of a 14-gate OR chain), output setup -25.4 ps on `fw3_data`, hold -18.8 ps at FF and
  -9.9 ps at TT, worst from the hub's ring node scan outputs. Flat timing: setup
  -52.1 ps at SS, hold -14.7 ps at FF. The hold stage on the routed layout (`make
  top-eco-hold`) costs a whole detailed route and has not been run to the end.
- Scan enable slew at 559 clock gate copy pins (worst 1.6 ns at SS). The flow now
  repairs those nets after the clock tree, not yet through layout.
- Top size 60,898 logic cells against the bar of 48,000 and the plan's 16,000.
- The final top netlist does not match the RTL register by register (4,248 of
  17,017), because memory sharing folded the builders' beat arrays into wide rows whose
  flops reuse RTL names for other bits. The synthesis hook of commit c0f9b44 passes
  this comparison on a fresh synthesis, not yet through layout.
- Trunk reports: 897 segments below M6 at the top and 467 below M5 in the slice.
- Four mutant survivors at the top change no output (7, 11, 97, 102); for 11 (slice
  3 drain read error) the top sets `dr_err` from the capacity flag that the same drop
  always sets, and test=capacity now drains such a group through slice 3.
- `make signoff` has not been run from a clean checkout. The fifth pass ran every top
  stage from the committed flow (route step included), starting from the fourth pass's
  synthesized netlist.
- Figures rest on typical-only SRAM models, so they are estimates where a macro is on
  the path. Power and IR assume the specification's 1.2 mW for each bank and 2.5 mW
  for each descriptor macro: sign-off reads the memories' timing from copies of the
  kit's Liberty without their internal power and leakage (make macro-power).
