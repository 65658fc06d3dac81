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
sign-off run are the next stage. Figures below come from commit FIGURES_COMMIT and
the runs listed in [runs/index.rst](runs/index.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS 0.63 V 100 C | flows set to 0.909 ns | all |
| Load throughput, single pass, drain idle | 4 sectors a cycle | 4.00 | bench test=workload |
| Load latency, single pass, uncontended | at most 9 cycles | 8 | bench test=workload |
| One-beat store groups | one group every two cycles | 0.515 groups a cycle | bench test=onebeat |
| Slice placed setup slack, func, SS | within 45 ps of closing | SLICE_WNS | slice placement |
| Top placed setup slack, func, SS | within 45 ps of closing | TOP_WNS | top placement |
| SLVT share | at most 28% of cells | SLICE_SLVT (slice) | slice placement |
| Slice starting utilization | 52% | SLICE_UTIL | slice placement |
| Cells, slice | about 26,000 (ceiling 52,000) | SLICE_CELLS | slice placement |
| Cells, top | about 16,000 (ceiling 32,000) | TOP_CELLS | top synthesis |
| Clock insertion, skew | at most 595 ps, 100 ps | not measured (no clock tree yet) | |
| Static IR drop | 1.2% slice, 0.8% top | not measured | |
| Rules reports (trunks, padding, reserved tracks) | zero at each level | padding and reserved tracks clean on the placed slice; trunks not judged before routing | slice-rules |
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

OPEN_ITEMS
