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

![the block on the fifteenth pass's final layouts of the present RTL (top after its second ECO round, slices after their gate split): standard cells in gray, the 34 memories in orange, the four slices S0 and S1 in the west column and S2 and S3 in the south arm, the hub with its two descriptor memories at the south-west corner and the spine under S2 and S3 (make block-image)](runs/block.png)

The RTL of this commit carries every change of the open repair: the intake takes one
beat a cycle, acknowledges that ride on one waiting load no longer hold E2, each ring
node's status capture waits after `rst_n`, the slice compares a waiting fragment with
each E1 slot in parallel (runs/twelfth_pass.rst), and a squash no longer waits for a
place in the group table's list (runs/fourteenth_pass.rst). Both levels are laid out
to the end on this RTL (runs/fifteenth_pass.rst); neither passes the sign-off command
yet.

The flow now hangs each of the slice's bank clock copies on the tree level nearest
its registers' mean, pads the top's `ring_clk` leaves to the latest leaf
(runs/thirteenth_pass.rst), and lets every slice clock gate drive its registers
itself as an SLVT ICGx5, in groups of at most 24 registers within 35 um, with delay
buffers ahead of its clock pin and without the tree's double-spacing rule on its
output net (runs/fourteenth_pass.rst, runs/fifteenth_pass.rst). On the fifteenth pass
both levels of the present RTL are laid out to the end (flow of the commit that adds
runs/fifteenth_pass.rst): the slice's detailed route is clean in 22 minutes, and its
final layout passes every sign-off check except setup, -2.0 ps at SS at two clock gate
enables of one entry (`signoff run signoff/stlf_slice.toml`). The top's ECO rounds ran
on those slice views; its sign-off meets setup (+11.1 ps) and hold (+7.6 ps) and fails
on one pin's slew (330.3 ps against 320 ps at SS) and on levels, since the slice's own
run is open. Flat timing of the two final
layouts reads `ring_clk` skew 100.1 ps at SS (153.9 ps on the eleventh pass), `clk`
skew 82.6 ps, setup -2.1 ps and hold +1.6 ps (func, SS).

The last layouts that passed the sign-off command at both levels are those of the
RTL of commit 7b086e2: the slice's eighth pass (SIGNOFF PASS stlf_slice, 29 passed,
runs/eighth_pass.rst) and the top's eleventh pass (SIGNOFF PASS stlf, 29 passed,
runs/eleventh_pass.rst). The layout rows of the table below are theirs unless a row
names a later pass. The block is **not released**: signoff/pending lists the slice's
setup (-2.0 ps), one slew pin at the top, `ring_clk` skew (100.1 ps), the trunk reports
(1,181 segments at the top and 243 in the slice against zero) and top mutant 11, and
no clean `make signoff` has run (about 9 h by its stages, more than a session). Each row names the record that gives its
figure; [runs/index.rst](runs/index.rst) has the table of runs.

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
| Slice setup slack, func, SS | not negative | +0.7 ps routed, after the ECO (-38.9 ps before it in the flow's view); twelfth pass, before the per-slot compare: -25.8 ps in sign-off after the flavour swaps, -15.8 ps in the flow's view after the sizing round (not finished); thirteenth pass, present slice RTL: -100.9 ps at global route in the flow's view; fourteenth pass, gates driving their registers: -11.9 ps after the tree, -30.3 ps at global route (22 endpoints), not routed; fifteenth pass, present RTL, final layout: -2.0 ps in sign-off at 2 endpoints, the enables of entry 5's split mask gate (open) | runs/eighth_pass.rst, runs/twelfth_pass.rst, runs/fourteenth_pass.rst, runs/fifteenth_pass.rst |
| Slice hold slack | not negative | +4.2 ps at FF, +10.2 ps at TT, +14.4 ps at SS, routed (eighth pass); fifteenth pass: met in sign-off, +6.0 ps at FF in sign-off's extraction | runs/eighth_pass.rst, runs/fifteenth_pass.rst |
| Slice routing, DRC, LVS | no marker, no class beyond a stock block's | 0 router markers, DRC and LVS pass (eighth pass; fifteenth pass: 0 router markers in 22 minutes, DRC, LVS and routing pass in sign-off) | runs/eighth_pass.rst, runs/fifteenth_pass.rst |
| Top setup slack, func, SS | not negative | fifteenth pass, present RTL: +11.1 ps in sign-off on the final layout; +10.1 ps on the eleventh pass's final layout, +105.5 ps at TT, +134.4 ps at FF; shift +5.71 ns at SS; -14.2 ps at 4 endpoints on the tenth pass's layout before the second ECO round, -8.8 ps on the ninth's, -72.6 ps at 311 endpoints on the routed layout before any ECO | runs/eleventh_pass.rst, runs/tenth_pass.rst |
| Top hold slack | not negative | fifteenth pass: +7.6 ps in sign-off, met at every corner in both modes; met at SS, TT and FF in both modes on the eleventh pass's final layout (+16.3 ps at SS, +15.6 ps at TT, +6.2 ps at FF); -16.2 ps at FF at 101 endpoints before any ECO | runs/eleventh_pass.rst |
| Global route overflow | none | slice 0 (eighth pass; fourteenth pass); top 0 (seventh pass, and the eighth pass's third try; fourteenth pass) | runs/eighth_pass.rst, runs/seventh_pass.rst, runs/fourteenth_pass.rst |
| Clock insertion, skew | at most 595 ps, 100 ps | slice 262 ps latency, port skew 22.6 ps, skew 37.6 ps (eighth pass); top mean register arrival 431.4 ps at SS, port skew 39.9 ps (sign-off, eleventh pass); flat through the top's final layout of the eleventh pass: clk 397.8 to 474.9 ps, skew 77.2 ps at SS (256.0 to 331.0 ps, 74.9 ps at FF), clock pin slew at most 184.1 ps; ring_clk 324.5 to 478.4 ps, skew 153.9 ps at SS (open); thirteenth pass at the tree (flow's M5 estimate, SS): slice register clock pins 243.6 to 287.7 ps, top ring_clk leaves 414.3 to 445.1 ps; flat at the tree stage clk 401.2 to 468.0 ps (66.7 ps), ring_clk 387.0 to 432.2 ps (45.3 ps); fourteenth pass, flat at the tree stage: clk 404.2 to 480.3 ps (76.1 ps), ring_clk 484.5 to 535.6 ps (51.1 ps), clock pin slew at most 181.2 ps; not yet routed | runs/eleventh_pass.rst, runs/thirteenth_pass.rst, runs/fourteenth_pass.rst |
| SLVT share | at most 28% of cells | slice 7.2% (eighth pass), top 7.0% (eleventh pass, 5,254 of 75,566 cells) of the final layouts | `make slice-rules`, `make top-rules`, runs/eleventh_pass.rst |
| Slice starting utilization | 52% | 52% at placement (296-row core, 130.3 x 82.2 um); 58.3% of the rows on the final layout | runs/entries.rst, runs/eighth_pass.rst |
| Cells, slice | about 26,000 (ceiling 52,000) | 26,027 synthesized with ENTRIES 19 | runs/entries.rst |
| Cells, top | about 55,000 (ceiling 110,000) | 53,699 logic cells in sign-off's count (151,527 over both levels) | runs/seventh_pass.rst |
| Static IR drop | 1.2% slice, 0.8% top | slice 1.11% (VDD) and 1.06% (VSS) at 20.1 mW (eighth pass), fed only where the top's M9 straps cross its M8 pins; top 0.557% (VDD) and 0.495% (VSS) with each slice at its own power (eleventh pass, 108.6 mW) | runs/ir_budget.rst, runs/eleventh_pass.rst |
| Rules reports (trunks, padding, reserved tracks) | zero at each level | padding and reserved tracks clean at both levels; trunk segments below the trunk layers: slice 421 (eighth pass, routed with the cut trunk guides; 476 before), top 895 on the eleventh pass's final layout (889 on the ninth, 944 on the seventh) (open) | `make slice-rules`, `make top-rules`, runs/trunk_access.rst, runs/eleventh_pass.rst |
| Top routing, DRC, LVS | no marker, no class beyond a stock block's | routing check clean (0 router markers after the second ECO round's route of the nets it touched); DRC and LVS pass | runs/eleventh_pass.rst |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (eighth pass's layout; 29 passed in `signoff run signoff/stlf_slice.toml` on commit dece23a); top SIGNOFF PASS (29 passed) on the eleventh pass's final layout, `signoff run signoff/stlf.toml -D variant=eco12 --record`, flow of commit 98254ee, both on the RTL of commit 7b086e2; twelfth pass's slice SIGNOFF FAIL (27 passed; setup, record); fifteenth pass, present RTL: slice SIGNOFF OPEN (27 passed; open: slack, record), top SIGNOFF FAIL (27 passed; failed: electrical, one slew pin, and levels, since the slice's run is open), `signoff run signoff/stlf_slice.toml` and `signoff run signoff/stlf.toml` on the flow of commit 30be7cb; no clean `make signoff` yet | runs/eighth_pass.rst, runs/eleventh_pass.rst, runs/twelfth_pass.rst, runs/fifteenth_pass.rst |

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
| `make slice-eco` | threshold-voltage timing ECO on the routed slice, in the flow variant eco, with its final report and GDS |
| `make slice-views` | slice timing views (slow, fast and typical, one corner a session), the hand-off abstract and the top's abstract with its keep-out file, netlist, SPEF and GDS in build/slice/views |
| `make macro-power` | copies of the memories' Liberty without their power, which sign-off reads, so that each memory counts with the specification's power |
| `make top-place`, `top-timing` | top placement with a boundary model of the slice, and its worst paths |
| `make top-final-place`, `top-final-cts`, `top-final-grt`, `top-final` | the top's full pass with the slice's views, up to each stage |
| `make top-eco`, `top-route-image` | timing ECO on the routed top in two rounds. The first (flow variant eco1): setup by faster threshold-voltage flavours, hold by slower ones where setup keeps 10 ps; then, on the extracted wires with the port budgets counted from them, the resizer's buffers on the nets over their slew limit, sizing for a 20 ps setup margin, hold buffers with a 10 ps margin (25 ps at slice pins), hold buffers made smaller where setup misses its guard, and stronger drivers for slew. The second (flow variant eco, the final layout), on sign-off's own extraction of the first round's layout (`signoff run --only parasitics`): a repeater or two on each net over its slew limit, a buffer beside slice inputs over theirs and hold buffers to 20 ps on paths out of a slice (flow/top/eco_slew.tcl); then, on sign-off's extraction of that routed layout, faster flavours of the same footprint on paths under 10 ps of setup (flow/top/eco_setup_vt.tcl), which need only a new GDS. Each round routes globally by increments with the reserved-track blockages lifted, and routes in detail only the nets that it touched and their neighbours, on eight threads in a session of its own, started again with a net cleared where the router stops at a pin without access point (up to four starts while each stop comes within 20 minutes), and as a route of every net on fourteen threads after that; and its routed picture |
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

Each of the first six is a row of signoff/pending, with its figure, or a fail of the
sign-off command. The layout figures come from the fifteenth pass's final layouts of
the present RTL (runs/fifteenth_pass.rst) unless an item names another pass.

- The slice's setup on the present RTL: -2.0 ps at SS in sign-off at the two enables of
  entry 5's mask clock gate and its copy, on the fifteenth pass's final layout, after
  the ECO's gate split lengthened their enable net (runs/fifteenth_pass.rst). Every
  other sign-off check of that slice passes.
- The top's sign-off on the fifteenth pass's final layout: one pin over its slew limit
  (`wire31820/A`, 330.3 ps at SS against 320 ps), behind a BUFx12f across 99 um;
  flavour swaps brought it to 320.9 ps and were not kept (runs/fifteenth_pass.rst).
- `ring_clk` skew through the hierarchy: 100.1 ps at SS against 100 ps on the
  fifteenth pass's final layouts (153.9 ps on the eleventh pass's), with the top's
  leaves padded to the latest; 76.0 ps at FF.
- Flat setup -2.1 ps at SS (func) on the fifteenth pass's final layouts, flat hold
  +1.6 ps at SS and +3.5 ps at FF; `clk` skew 82.6 ps at SS.
- Trunk reports: 1,181 segments below M6 at the top and 243 below M5 in the slice on
  the fifteenth pass's final layouts.
- Top mutant 11 (slice 3's drain read error stuck at 0 for the capacity flag) has
  neither a test that kills it nor a proof: the capacity flag that the same drop sets
  reaches `dr_err` through the descriptor. Top 97 and 102 are proved to change no
  output (`make proofs`), which sign-off does not read.
- Thin margins where the checks pass (fifteenth pass): slice hold +6.0 ps at FF in
  sign-off's extraction, flat hold +1.6 ps at SS and +3.5 ps at FF.
- The route of the touched nets stops with DRT-1231 at an untouched register pin
  (`spare_word[195]`'s SE, three minutes in, in every start of the eleventh pass); the
  Makefile starts it again with that net cleared, which converged.
- No clean `make signoff` of the present commit and no release: the full run takes
  about 9 h by its stages with the second ECO round, longer than a session.
- Figures rest on typical-only SRAM models, so they are estimates where a macro is on
  the path. Power and IR assume the specification's 1.2 mW for each bank and 2.5 mW
  for each descriptor macro: sign-off reads the memories' timing from copies of the
  kit's Liberty without their internal power and leakage (make macro-power).
