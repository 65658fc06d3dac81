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

![top level after placement](runs/top_place.png)

The design is **not signed off**. The RTL, testbench, models and the flow through
placement exist at full size for both levels; clock tree, routing and the full
sign-off run are the next stage. Placement figures come from commit b503d37 (the top was placed from the RTL of
efca2cc, which differs only by a drain rewrite of equal function), bench figures
from b503d37, and
the runs listed in [runs/index.rst](runs/index.rst). The top outline is an L in a
414.7 x 276.5 um box. The slices were placed at 130.3 x 93.0 um; after the last RTL
changes shrank the slice, its core was cut to 320 rows (130.3 x 88.9 um) to start
placement at 52% again, and the placement figures below predate that cut.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS 0.63 V 100 C | flows set to 0.909 ns | all |
| Load throughput, single pass, drain idle | 4 sectors a cycle | 4.00 | bench test=workload |
| Load latency, single pass, uncontended | at most 9 cycles | 8 | bench test=workload |
| One-beat store groups | one group every two cycles | 0.515 groups a cycle | bench test=onebeat |
| Slice placed setup slack, func, SS | no worse than -45 ps | +11.1 ps (hold +7.5 ps SS, +0.3 ps FF) | slice placement, final |
| Top placed setup slack, func, SS | no worse than -45 ps | **-365.8 ps**, TNS -283 ns (open) | top placement, final |
| SLVT share | at most 28% of cells | 5.8% (slice) | slice placement, final |
| Slice starting utilization | 52% | 49.7% at the start of placement on 130.3 x 93.0 um, so the core was cut to 320 rows for 52% (CI global placement) | slice placement, final |
| Cells, slice | about 26,000 (ceiling 52,000) | 28,773 synthesized, 31,876 placed | slice placement, final |
| Cells, top | about 16,000 (ceiling 32,000) | **45,634** mapped (Yosys, SS libraries), 15,699 flops (open) | top synthesis |
| Clock insertion, skew | at most 595 ps, 100 ps | not measured (no clock tree yet) | |
| Static IR drop | 1.2% slice, 0.8% top | not measured | |
| Rules reports (trunks, padding, reserved tracks) | zero at each level | padding and reserved tracks clean on the placed slice; trunks not judged before routing | slice-rules, trial |
| Sign-off | SIGNOFF PASS at both levels | lock, design and bench pass at both levels; early PARTIAL at both | CI |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's tests, the four-state check, `signoff run --only
lock,design,bench` at both levels, the slice flow through global placement with its
floorplan check, and `signoff run --early` on the placed slice and the synthesized top.
Other targets: `make model` (Murphi models, outside CI), `make slice-place`,
`make top-place`, `make slice-rules`, `make slice-faults`, `make check-floorplan-top`,
`make top-timing`.

Tools the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur (Debian package) for `make model`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| macros/ | simulation models of fakeregfile_32x46 and fakeram7_128x64, written from their LEF pins |
| tb/ | self-checking top-level testbench (twelve runs) and the four-state check |
| model/ | Python reference model; Murphi models of the group protocol and the slice pipeline |
| doc/ | specification, interface specification, integration notes, design review |
| flow/ | constraints by mode, product-rule set-up and reports, ORFS configurations and hooks of both levels |
| signoff/ | sign-off configurations and the locked limits |
| runs/ | run table, run records and layout pictures |
| tests/ | model test cases and the fault inputs that the project's own checks must fail on |

## Open items

Each is also a row of signoff/pending.

- Top timing after placement: func WNS -365.8 ps at SS. The worst paths run from the
  slices' written reports (`rep_*`, from S2 and S3 over about 300 um) straight into the
  group table's one-hot select logic, then slice outputs to the hub and the west
  registers, and the spine link FIFO. The report inputs need a register at the hub.
- The hub-to-S2 cut: about 1,900 nets below S2 against about 1,460 free M4 and M6
  tracks; global routing has not been run at the top.
- Cell counts above the plan: top 45,634 mapped cells against 16,000 (within the size
  bar of 48,000 logic cells), slice 28,773 against 26,000.
- Clock trunk rule: the router holds every clock net to the trunk layers, and a trial
  global route of the slice overflowed; the trunk report has not yet judged a routed tree.
- Not yet built: clock trees, routing, GDS and views, the full sign-off run, the scan
  shift simulation, flat timing, IR drop, clock insertion and skew measurement.
- ENTRIES is still the planned 24 (slice 28,773 cells); setting it to come nearest
  26,000 cells has not been done.
- Four surviving mutants (a builder group bit, a ring synchronizer stage, two reset
  stuck-at faults) need better tests.
- A slice skid holding two waiting words of squashed groups before the squash mark is
  on its port can still deadlock (found by reasoning, not reached by any run).
- Figures rest on typical-only SRAM models and, at the top, on a boundary model of the
  slice written from its port budgets, so top slack through a slice is an estimate.
