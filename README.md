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

![top level after placement, on the floorplan before ENTRIES was set to 19](runs/top_place.png)

The design is **not signed off**. The RTL, testbench, models and the flows of both
levels exist at full size. This landing is the first full pass: the slice was taken
through its clock tree, global routing and a detailed route capped at two
iterations, to GDS and timing views, and the top through placement, its clock tree
and global routing with those views. Neither level has a clean detailed route, so
neither is signed off; signoff/pending lists every miss. The slice's layout comes
from the RTL of commit 74a0621 and the flow as of commit f22797d (with the
final-report hook of the commit after it), the top's first pass from the RTL of
commit 8433562, and the bench, coverage and mutant figures from commits 5ea377c and
0edd69b. Each row names the record that gives its figure;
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
| Mutants caught | 26 of 30, 14 of 20 | top 28 of 30, 18 of 20 | `signoff --only mutants`, 5ea377c and 0edd69b |
| Slice setup slack, func, SS | not negative | +0.1 ps at global route; -37.8 ps signed off on the capped route, -85.9 ps after the bank clock ECO (open) | runs/slice_tree_route.rst |
| Slice hold slack | not negative | +2.6 ps FF before the bank clock ECO; -137.1 ps FF at the bank pins after it, which moved their clocks without a new repair (open) | runs/slice_tree_route.rst |
| Top setup slack, func, SS | not negative | -57.2 ps after placement with repair; -157.7 ps after the tree (open) | runs/top_first_pass.rst |
| Top hold slack | not negative | -35.2 ps after the tree (open) | runs/top_first_pass.rst |
| Global route overflow | none | slice 0; top did not clear its overflow in 30 iterations | runs/slice_tree_route.rst, runs/top_first_pass.rst |
| Clock insertion, skew | at most 595 ps, 100 ps | slice registers 224 to 295 ps after its pin; top registers at 659 ps (open) | runs/top_first_pass.rst |
| SLVT share | at most 28% of cells | 6.7% of the slice's 31,486 cells | runs/slice_tree_route.rst |
| Slice starting utilization | 52% | 51.9% at global placement (296-row core, 130.3 x 82.2 um) | runs/entries.rst |
| Cells, slice | about 26,000 (ceiling 52,000) | 26,035 synthesized with ENTRIES 19 | runs/entries.rst |
| Cells, top | about 16,000 (ceiling 32,000) | 65,212 in the flow's mapping, 50,730 without buffers and inverters (open) | runs/top_timing_rtl.rst |
| Static IR drop | 1.2% slice, 0.8% top | slice 10.8% VDD, 10.4% VSS at the bank supply pins after the bank clock ECO, at 68.3 mW (open); top not run | runs/slice_tree_route.rst |
| Rules reports (trunks, padding, reserved tracks) | zero at each level | slice: reserved tracks clean, 452 trunk segments below M5, 312 padding misses; top not routed | runs/slice_tree_route.rst |
| Sign-off | SIGNOFF PASS at both levels | slice FAIL (routing, drc, lvs, slack, electrical, clocks, ir; equiv, rtl, gatesim and power pass after the bank clock ECO); top not run | runs/slice_tree_route.rst |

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
| `make slice-views` | slice timing views (one corner a session), abstract, netlist, SPEF and GDS in build/slice/views |
| `make top-place`, `top-timing` | top placement with a boundary model of the slice, and its worst paths |
| `make top-final` | the top's full pass with the slice's views |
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

- Slice detailed routing does not converge: 23,758 markers after the first
  iteration, 10,530 after the second and 10,074 after the third. The layout of this
  landing comes from a route capped at two iterations, so routing, DRC and LVS of the
  slice fail and every figure after routing is a first look. Finding the cause (the
  markers are mostly end-of-line keep-out and spacing on M2 to M5) is the next work.
- The slice's tree step joined the bank clock pins to gated leaves, a fault that
  the sign-off equivalence and gate-level runs found. The flow is fixed (only
  ungated leaves now), and flow/slice/eco_bank_clocks.tcl moved the pins on the
  routed layout, after which gate-level simulation, equivalence and power pass,
  but hold at the bank pins fails (-137.1 ps at FF) until timing is repaired.
  Static IR drop is 10.8% on VDD at the bank supply pins against 1.2%.
- The slice misses setup by 37.8 ps at the skid head's clock gate enables, the ring
  configuration registers' scan enables exceed the slew limit, three clock pins
  exceed 60 ps of slew at TT, and 15 scan outputs have no port buffer.
- Top timing: -57.2 ps after placement with repair, -157.7 ps setup and -35.2 ps hold
  after the tree; the top's registers arrive at 659 ps at SS, over the 595 ps limit,
  because the tree builder delays them to match the slices' insertion.
- The top's global route did not clear its overflow in two rounds of 30 extra
  iterations and wrote no congestion report; finding 7 expects the hub-to-S2 cut.
  The top has no detailed route, GDS or sign-off run yet.
- Top cells 65,212 (50,730 without buffers and inverters) against the plan's 16,000;
  the size check of the top cannot read the slice views, which have no typical corner.
- The slice's internal clock skew is 71 ps of the 100 ps budget of the hierarchy.
- Scan shift simulation and flat timing pass or run on the placed databases only;
  flat timing in mode shift loses the clock at gates held enabled by `scan_en`.
- Four mutant survivors at the top change no output (7, 11, 97, 102); for 11 (slice
  3 drain read error) the top sets `dr_err` from the capacity flag that the same drop
  always sets, and test=capacity now drains such a group through slice 3.
- Figures rest on typical-only SRAM models, so they are estimates where a macro is on
  the path.
