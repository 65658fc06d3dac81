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

![the block on the seventeenth pass's final layouts of the present RTL, from a clean build: standard cells in gray, the 34 memories in orange, the four slices S0 and S1 in the west column and S2 and S3 in the south arm, the hub with its two descriptor memories at the south-west corner and the spine under S2 and S3 (make block-image)](runs/block.png)

The present RTL (commit d1d49ec) has five changes since the layouts signed off before
it, each with a test that fails without it (see RTL freeze): the intake takes one
beat a cycle, acknowledges that ride on one waiting load no longer hold E2, each ring
node's status capture waits after `rst_n`, the slice compares a waiting fragment with
each E1 slot in parallel (runs/twelfth_pass.rst), and a squash no longer waits for a
place in the group table's list (runs/fourteenth_pass.rst). A clean `make signoff`
of commit d0f17f3, both levels built from an empty build folder, gives SIGNOFF PASS
stlf_slice (29 passed) and SIGNOFF PASS stlf (30 passed), with the top's `clk`
port-register skew at 37.0 ps at SS against 45.45 ps; flat timing through both levels
of those layouts fails on `clk` skew, 104.1 ps against 100 ps at SS
(runs/seventeenth_pass.rst).

The flow hangs each of the slice's bank clock copies on the tree level nearest its
registers' mean, pads the top's `ring_clk` leaves to the latest leaf
(runs/thirteenth_pass.rst), and lets every slice clock gate drive its registers
itself as an SLVT ICGx5, in groups of at most 24 registers within 35 um, with delay
buffers ahead of its clock pin and without the tree's double-spacing rule on its
output net (runs/fourteenth_pass.rst, runs/fifteenth_pass.rst). The last ECO stages
swap flavours for setup once more after the slice's gate split, put a repeater on
the top's one net over its slew limit, and take the top's early `ring_clk` leaves to
a slower flavour, which brings `ring_clk` skew through the hierarchy from 100.1 to
85.0 ps at SS (runs/sixteenth_pass.rst). Last of all, the clock cells ahead of `clk`
port registers more than 35 ps from their mean at SS take another flavour of the same
footprint (flow/top/eco_port_skew.tcl, runs/seventeenth_pass.rst).

The block is **not released**: signoff/pending lists the trunk reports (1,053
segments at the top and 243 in the slice, against zero) and top mutant 11, and flat
timing of the clean build's layouts fails on `clk` skew. The layout rows of the table
below come from the seventeenth pass's clean build (flow of commit d0f17f3, RTL of
commit d1d49ec) unless a row names another pass; its slice figures equal the sixteenth
pass's. [runs/index.rst](runs/index.rst) has the table of runs.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS 0.63 V 100 C | flows and sign-off set to 0.909 ns | all |
| Load throughput, single pass, drain idle | 4 sectors a cycle | 4.00 | bench test=workload |
| Load latency, single pass, uncontended | at most 9 cycles | 8, also behind 2 to 13 acknowledges that ride on one waiting load | bench test=workload, test=order (runs/twelfth_pass.rst) |
| Store intake | one beat a cycle | 1.000 beats a cycle on 19-beat groups to S0, to S0 and S1, to S2, to S3, to every slice and into earlier sectors; 4.96 cycles a group on a stream of four-beat groups (at most 5) | bench test=onebeat (runs/twelfth_pass.rst) |
| One-beat store groups | one group every two cycles | 0.514 groups a cycle, counted over 800 cycles from cycle 300 of a stream of one-beat groups at random sectors with the drain running | bench test=onebeat (runs/twelfth_pass.rst) |
| Coverage, lines and branches | 90% | slice 100% and 100% (337 lines, 158 branches); top 100% and 100% (926 lines, 382 branches), commit 294b9c7 | runs/twelfth_pass.rst |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30, 18 of 20 (97 and 102 proved to change no output by `make proofs`); slice 30 of 30, 20 of 20 | runs/function_closure.rst |
| Slice setup slack, func, SS | not negative | +4.2 ps in sign-off, at the enable of a copy of the input skid's head clock gate; +179.0 ps at TT, +250.6 ps at FF | runs/sixteenth_pass.rst |
| Slice hold slack | not negative | +6.0 ps at FF, +12.2 ps at TT, +19.1 ps at SS in sign-off | runs/sixteenth_pass.rst |
| Slice routing, DRC, LVS | no marker, no class beyond a stock block's | 0 router markers; DRC, LVS and routing pass in sign-off | runs/fifteenth_pass.rst, runs/sixteenth_pass.rst |
| Top setup slack, func, SS | not negative | +6.9 ps in sign-off; +110.9 ps at TT, +137.8 ps at FF; shift +5.67 ns at SS | runs/seventeenth_pass.rst |
| Top hold slack | not negative | +6.7 ps at FF, +14.2 ps at TT, +10.3 ps at SS in sign-off, both modes | runs/seventeenth_pass.rst |
| Port-register skew | within 5% of the period (45.45 ps) of the mean, every corner | top `clk` 37.0 ps at SS, 34.4 ps at TT, 33.3 ps at FF (3,697 registers); `ring_clk` at most 25.4 ps; slice `clk` 36.7 ps at SS, in sign-off | runs/seventeenth_pass.rst |
| Global route overflow | none | slice 0, top 0 (fourteenth pass, the layouts' global routes) | runs/fourteenth_pass.rst |
| Clock insertion, skew | at most 595 ps, 100 ps | **miss**: flat through both levels at SS, `clk` 387.1 to 491.2 ps (skew 104.1 ps, from `u_drain` landing[209] to a register in S3), `ring_clk` 361.5 to 418.4 ps (56.9 ps); at most 264.7 ps of `clk` inside a slice; register clock pin slew at TT 47.6 ps in the slice and 36.6 ps at the top (limit 60 ps) in sign-off | `make flat-timing`, runs/seventeenth_pass.rst |
| SLVT share | at most 28% of cells | slice 9.6% (3,102 of 32,212 cells), top 6.3% (4,866 of 77,228) | `make slice-rules`, `make top-rules`, runs/seventeenth_pass.rst |
| Slice starting utilization | 52% | 52% at placement (296-row core, 130.3 x 82.2 um); 58.1% in sign-off's count on the final layout | runs/entries.rst, runs/sixteenth_pass.rst |
| Cells, slice | about 26,000 (ceiling 52,000) | 26,943 synthesized with ENTRIES 19 (sign-off's count) | runs/sixteenth_pass.rst |
| Cells, top | about 55,000 (ceiling 110,000) | 54,192 logic cells in sign-off's count, 155,508 over both levels | runs/sixteenth_pass.rst |
| Static IR drop | 1.2% slice, 0.8% top | slice 1.12% (VDD) and 1.01% (VSS) at 21.5 mW, fed only where the top's M9 straps cross its M8 pins; top 0.55% (VDD) and 0.72% (VSS) with each slice at its own power | runs/ir_budget.rst, runs/seventeenth_pass.rst |
| Rules reports (trunks, padding, reserved tracks) | zero at each level | padding and reserved tracks clean at both levels; trunk segments below the trunk layers: slice 243, top 1,053 (open) | `make slice-rules`, `make top-rules`, runs/trunk_access.rst |
| Top routing, DRC, LVS | no marker, no class beyond a stock block's | DRC, LVS and routing pass in sign-off | runs/seventeenth_pass.rst |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS stlf_slice, 29 passed; SIGNOFF PASS stlf, 30 passed; clean `make signoff` of commit d0f17f3 without `--record` (runs/signoff.csv holds the sixteenth pass's run with `--record`) | runs/seventeenth_pass.rst |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's tests, the four-state check, `signoff run --only
lock,design,bench` at both levels, the mutants at the top, the proofs and their fault
runs, the slice flow through
global placement with its floorplan check, and `signoff run --early` on the placed
slice and the synthesized top.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the sign-off
command on each, then the project's own checks (rules reports, scan shift
simulation, flat timing). The slice's sign-off runs beside the top's flow. It took
4 h 57 min on 15 cores and 47 GB for the sixth pass and runs outside CI; detailed routing takes
eight threads in the slice and fourteen at the top (about 33 GB) for the route step, never
side by side, and eight for the ECO's route of the nets that it touched (about 32 GB). The stages can be run one at
a time:

| Target | What it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | slice flow up to each stage |
| `make slice-eco` | timing ECO on the routed slice: flavour swaps, then sizes and buffers with their nets routed again (flow variant eco), then on sign-off's extraction flavour swaps, slower delay buffers ahead of clock gates whose enables miss the margin, a copy of each clock gate whose register clock pins are over 50 ps at TT, routed, and the delay buffers and flavour swaps once more; with its final report and GDS |
| `make slice-views` | slice timing views (slow, fast and typical, one corner a session), the hand-off abstract and the top's abstract with its keep-out file, netlist, SPEF and GDS in build/slice/views |
| `make macro-power` | copies of the memories' Liberty without their power, which sign-off reads, so that each memory counts with the specification's power |
| `make top-place`, `top-timing` | top placement with a boundary model of the slice, and its worst paths |
| `make top-final-place`, `top-final-cts`, `top-final-grt`, `top-final` | the top's full pass with the slice's views, up to each stage |
| `make top-eco`, `top-route-image` | timing ECO on the routed top in two rounds and a last stage. The first (flow variant eco1): setup by faster threshold-voltage flavours, hold by slower ones where setup keeps 10 ps; then, on the extracted wires with the port budgets counted from them, the resizer's buffers on the nets over their slew limit, sizing for a 20 ps setup margin, hold buffers with a 10 ps margin (25 ps at slice pins), hold buffers made smaller where setup misses its guard, and stronger drivers for slew. The second (flow variant eco, the final layout), on sign-off's own extraction of the first round's layout (`signoff run --only parasitics`): a repeater or two on each net over its slew limit, a buffer beside slice inputs over theirs and hold buffers to 20 ps on paths out of a slice (flow/top/eco_slew.tcl); then, on sign-off's extraction of that routed layout, faster flavours of the same footprint on paths under 10 ps of setup (flow/top/eco_setup_vt.tcl), which need only a new GDS; then the repeaters alone once more on sign-off's extraction of that layout, routed, and slower flavours on the top's `ring_clk` leaf buffers more than 10 ps before the median leaf (flow/top/eco_ring_leaf.tcl). Each round routes globally by increments with the reserved-track blockages lifted, and routes in detail only the nets that it touched and their neighbours, on eight threads in a session of its own, started again with a net cleared where the router stops at a pin without access point (up to four starts while each stop comes within 20 minutes), and as a route of every net on fourteen threads after that; and its routed picture |
| `make slice-rules`, `top-rules` | trunk, padding and reserved-track reports |
| `make scan-shift-slice`, `scan-shift-top`, `scan-shift-fault` | a pattern through every chain; the fault run must fail |
| `make flat-timing` | timing across the hierarchy with clock insertion, skew and clock-pin slew |
| `make proofs`, `proofs-fault` | proofs that mutants 97 and 102 change no output; each must fail on a bad variant |
| `make views`, `views-fault` | hand-off views of both levels in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), each checked where it is built; the checks must fail on bad inputs |
| `make block-image` | the picture of the whole block at the top of this file |
| `make model` | Murphi models (outside CI) |

Tools the project needs, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur (Debian package) for `make model`.

One ECO script stays in the tree outside the build and CI, since the final layout
no longer needs it: flow/top/eco_slew_vt.tcl, faster flavours on the driver and load
of a pin over its slew limit, which ran on the fifteenth pass's top at commit 887f737
(runs/fifteenth_pass.rst).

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

The RTL of both levels was frozen at commit 0edd69b, with the bench passing and line
and branch coverage measured at both levels; CI runs the coverage check with the
bench from the freeze on. A later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with it. One change since: sign-off's size
check (61,071 cells against 48,000) called for the fragment builder round of commit
461f52b (runs/top_size_second.rst), which took the count to 54,605 with the bench's
figures unchanged. A second change gates each load port's sector register with its
registered ready instead of the port's valid, for the setup report at the gate copies
(see the specification's clocking section). Sign-off's coverage check reads 100% of
lines and branches at both levels since the bench commits a group in the cycle of its
first beat (runs/function_closure.rst).

Three changes of the twelfth pass each come with a test that fails without them
(runs/twelfth_pass.rst):

- The intake takes one beat a cycle. A beat leaves the skid in the cycle after its
  transfer, and the staged fragment queues of S2 and S3 hold four words against four
  credits (bench test=onebeat; before, 19 beats took 28 cycles).
- The acknowledges that ride on one waiting load free their entries together as it
  leaves E2, so they no longer hold the next load (bench test=order; before, 2 to 13
  acknowledges made the next load 1 to 12 cycles late).
- Each ring node's status capture waits for the 64-cycle settle count after `rst_n`,
  as the configuration copy does, so the ring side never copies `status_hold` while it
  changes (`make bench-node`; before, copies came within 8 ps of a change).

A fourth change, of the fourteenth pass, comes with its test (runs/fourteenth_pass.rst):

- A squash no longer waits for a place in the group table's list of eight, which only
  the squashed groups' completion could free: from the accepted
  squash a first beat of the squashed range leaves the intake's skid without a place,
  the squash start waits for no place, and an ignored squash ends without waiting for
  the beats ahead of it (bench test=squash, three rounds with the eight places held by
  the squashed groups; before, the squash did not end in 2,000 cycles).

## Open items

The first two are rows of signoff/pending, with their figures. The layout figures come
from the seventeenth pass's clean build (runs/seventeenth_pass.rst).

- Trunk reports: 1,053 segments below M6 at the top and 243 below M5 in the slice,
  against zero (`make top-rules` and `make slice-rules` fail on them). Three attempts
  are recorded in runs/trunk_access.rst.
- Top mutant 11 (slice 3's drain read error stuck at 0 for the capacity flag) has
  neither a test that kills it nor a proof: the capacity flag that the same drop sets
  reaches `dr_err` through the descriptor. Top 97 and 102 are proved to change no
  output (`make proofs`), which sign-off does not read.
- Flat timing through both levels of the clean build's layouts fails on `clk` skew:
  104.1 ps against 100 ps at SS, from `u_drain.g_slice[2].g_landing.landing[209]`
  (387.1 ps) to `u_slice3/u_entries.g_entry[7].mask_q[14]` (491.2 ps); setup +1.1 ps
  and hold +18.3 ps in mode func, the same skew in mode shift; FF passes (96.4 ps). The sixteenth pass's layouts read 82.6 ps; a clean
  build places and routes the top against the present slice views and gives another
  top layout (runs/seventeenth_pass.rst). No release.
- The hand-off views and the figures of doc/integration.rst come from the sixteenth
  pass's layouts; no views were built from the clean build's.
- The top's port-register skew stage reads 3,698 port registers and a mean 32 ps
  later than sign-off's 3,697 (runs/seventeenth_pass.rst); the cause is not traced.
- Thin margins where the checks pass: slice setup +4.2 ps and hold +6.0 ps at FF in
  sign-off; top setup +6.9 ps at SS and hold +6.7 ps at FF; flat setup +1.1 ps at SS.
- The route of the touched nets stops with DRT-1231 at an untouched register pin
  (`spare_word[195]`'s SE, three minutes in, in every start of the eleventh pass); the
  Makefile starts it again with that net cleared, which converged.
- Figures rest on typical-only SRAM models, so they are estimates where a macro is on
  the path. Power and IR assume the specification's 1.2 mW for each bank and 2.5 mW
  for each descriptor macro: sign-off reads the memories' timing from copies of the
  kit's Liberty without their internal power and leakage (make macro-power).
