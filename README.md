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

![top level after placement: slices, descriptor macros in the hub, the notch blocked](runs/top_place.png)

The design is **not signed off**. The slice is routed clean and its sign-off run
fails on setup alone: -16.5 ps at SS on 14 clock gate enables, after a
threshold-voltage ECO on the routed layout; every other check passes, DRC, LVS,
router check, hold, clocks, electrical and IR included. The top has been taken
through placement (setup met with timing repair) and its clock tree, but its global
route does not yet clear its overflow, so it has no detailed route, GDS or sign-off
run. signoff/pending lists every miss. The slice layout comes from the flow of
commit 7dfb303 (later commits change only the top's flow and global-route hooks that
act at the top) with the ECO stage of commit 99f19fc, the top figures from the flow
of commit a44f609, both on the RTL of commit 0edd69b, and the bench, coverage and
mutant figures from the same RTL with the bench of commit 131031b. Each row names the record that gives its figure;
[runs/index.rst](runs/index.rst) has the table of runs.

![slice after detailed routing, wires of M2 to M6](runs/slice_route.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS 0.63 V 100 C | flows and sign-off set to 0.909 ns | all |
| Load throughput, single pass, drain idle | 4 sectors a cycle | 4.00 | bench test=workload |
| Load latency, single pass, uncontended | at most 9 cycles | 8 | bench test=workload |
| One-beat store groups | one group every two cycles | 0.509 groups a cycle | bench test=onebeat |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | `signoff --only coverage`, 5ea377c |
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30, 18 of 20 | `signoff --only mutants`, 131031b |
| Slice setup slack, func, SS | not negative | +11.0 ps placed; -42.4 ps routed, -16.5 ps after the ECO (14 endpoints, open) | runs/slice_pin_access.rst |
| Slice hold slack | not negative | +7.4 ps at FF, routed | runs/slice_pin_access.rst |
| Slice routing, DRC, LVS | no marker, no class beyond a stock block's | 0 router markers, DRC and LVS pass | runs/slice_pin_access.rst |
| Top setup slack, func, SS | not negative | -2.0 ps placed with repair (real slice views); -47.5 ps after the tree (open) | runs/top_second_pass.rst |
| Top hold slack | not negative | -21.9 ps after the tree (open) | runs/top_second_pass.rst |
| Global route overflow | none | slice 0; top about 5,600 after 15 iterations (open) | runs/slice_pin_access.rst, runs/top_second_pass.rst |
| Clock insertion, skew | at most 595 ps, 100 ps | slice 264 ps latency, 36.6 ps skew, 37.8 ps clock slew; top registers at 509 ps with the slices within 15 ps, after the tree, not yet routed | runs/slice_pin_access.rst, runs/top_second_pass.rst |
| SLVT share | at most 28% of cells | slice 5.1% placed; final layout not yet measured by the project's script | runs/slice_pin_access.rst |
| Slice starting utilization | 52% | 52% at placement (296-row core, 130.3 x 82.2 um); 60.6% final | runs/entries.rst, runs/slice_pin_access.rst |
| Cells, slice | about 26,000 (ceiling 52,000) | 26,027 synthesized with ENTRIES 19 | runs/entries.rst |
| Cells, top | about 16,000 (ceiling 32,000) | 65,212 in the flow's mapping, 50,730 without buffers and inverters (open) | runs/top_timing_rtl.rst |
| Static IR drop | 1.2% slice, 0.8% top | slice 1.06% (7.4 mV) at 20.2 mW, with the specification's 1.2 mW for each bank; top not run | runs/slice_pin_access.rst |
| Rules reports (trunks, padding, reserved tracks) | zero at each level | slice: reserved tracks and padding clean, 467 trunk segments below M5 (open); top not routed | runs/slice_pin_access.rst |
| Sign-off | SIGNOFF PASS at both levels | slice OPEN (setup only); top not run | runs/slice_pin_access.rst |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's tests, the four-state check, `signoff run --only
lock,design,bench` at both levels, the mutants at the top, the slice flow through
global placement with its floorplan check, and `signoff run --early` on the placed
slice and the synthesized top.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off
command on each, then the project's own checks (rules reports, scan shift
simulation, flat timing). It takes hours and runs outside CI. The stages can be run
one at a time:

| Target | What it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | slice flow up to each stage |
| `make slice-eco` | threshold-voltage timing ECO on the routed slice, in the flow variant eco, with its final report and GDS |
| `make slice-views` | slice timing views (one corner a session), the hand-off abstract and the top's abstract with its keep-out file, netlist, SPEF and GDS in build/slice/views |
| `make macro-power` | copies of the memories' Liberty without their power, which sign-off reads, so that each memory counts with the specification's power |
| `make top-place`, `top-timing` | top placement with a boundary model of the slice, and its worst paths |
| `make top-final-place`, `top-final-cts`, `top-final-grt`, `top-final` | the top's full pass with the slice's views, up to each stage |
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

## Open items

Each is also a row of signoff/pending, with its figure.

- Slice setup misses by 16.5 ps at SS on 14 enables of the skid head's clock gate
  copies, whose cells are all SLVT after the ECO; the rest needs sizing or buffering
  with a new route, or an earlier enable.
- Top: the global route does not clear its overflow (about 5,600 after 15
  iterations) in the 3.8 um channel between S0 and S1, at the inner corner of the
  notch and in the spine under S2, which is the next floorplan work. The top has no
  detailed route, GDS or sign-off run; setup -47.5 ps and hold -21.9 ps after the
  tree.
- Top cells 65,212 (50,730 without buffers and inverters) against the plan's 16,000;
  the size check of the top cannot read the slice views, which have no typical corner.
- Slice trunk report: 467 trunk segments below M5, pin access jogs on M2 to M4 at the
  clock ports and tree buffers.
- The scan shift simulation passes through all 16 chains of the final slice layout;
  the top's and the flat timing across both levels wait for a routed top. Flat
  timing in mode shift loses the clock at gates held enabled by `scan_en`.
- Four mutant survivors at the top change no output (7, 11, 97, 102); for 11 (slice
  3 drain read error) the top sets `dr_err` from the capacity flag that the same drop
  always sets, and test=capacity now drains such a group through slice 3.
- Figures rest on typical-only SRAM models, so they are estimates where a macro is on
  the path. Power and IR assume the specification's 1.2 mW for each bank and 2.5 mW
  for each descriptor macro: sign-off reads the memories' timing from copies of the
  kit's Liberty without their internal power and leakage (make macro-power).
