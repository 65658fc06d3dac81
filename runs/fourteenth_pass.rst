Fourteenth pass: squash without a place, clock gates that drive their registers
================================================================================

This pass lays out both levels again on the present RTL, which adds one change at the
top (the squash no longer waits for a place in the group table's list), and mends the
slice's setup miss at the clock gate enables in the flow.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and change
     - Test or figure
   * - A squash never ends when the group table's eight places are held by the
       groups that it squashes (top RTL).
     - The group table keeps each group's first-beat fields in one of eight places
       until the group is reported written. A first beat needed a place to leave the
       intake's skid, and the squash needed a place and an empty skid to start. The
       squashed groups' fragments and end marks are cut at the fragment queues, so
       they are never reported and never free their places. An ignored squash waited
       the same way on older groups. From the accepted squash, a first beat of the
       squashed range now leaves the skid without a place (the side word's age read
       against the held squash age, from registers), the squash start waits for no
       place, and an ignored squash ends without waiting for the beats ahead of it
       (``rtl/stlf_intake.sv``).
     - bench test=squash, three new rounds: a group filling all 19 entries of slice
       3 and eight one-beat groups for slice 3 squashed (uncommitted filler); the
       same with a ninth group's first two beats waiting for a place and the filler
       committed in the squash cycle; the same with the ninth group and no commit.
       Before the change the first round does not end its squash in 2,000 cycles
       (BENCH FAIL). With only the squash start freed from the place, rounds one and
       two pass and round three fails (the second round's commit lets slice 3 write
       a squashed fragment that is already inside it, which frees a place). After
       the change the squash test passes at seeds 1 to 9, the random test at seeds 1
       to 9, and the other eleven tests at seed 1 (local Verilator runs);
       ``make bench-top`` passes with 100% of lines (926) and branches (382).
   * - Slice setup at the clock gate enables: -100.9 ps at global route on the
       thirteenth pass, at the input skid's gate copies.
     - A gate's enable is captured at its own clock pin, which the tree builder puts
       as far ahead of its registers as the gated branch is deep: an ICGx1, a BUFx24
       and a second BUFx24 level below each gate copy (about 21 registers each), 113
       ps at SS. After the tree, each gate now drives its registers itself: the
       branch's buffers (and the builder's dummy loads) go, the gate becomes an SLVT
       ICGx5, and BUFx4 delay buffers ahead of its clock pin bring its registers back
       to their mean arrival before the change (``flow/common/gate_direct.tcl``,
       ``STLF_DIRECT_GATES`` and ``STLF_DIRECT_MASTER`` in the slice's
       configuration). The SLVT gate also needs 40 ps of enable setup against 62 to
       82 ps for the RVT ICGx1.
     - Read first on the thirteenth pass's tree-stage database: skid head gate
       enables -41.9 ps to +35.7 ps (SS, M5 estimate, before any repair); with every
       gate, worst setup -41.9 to +5.5 ps and total 0.80 ns to 0, hold +9.7 ps. In
       the flow: 287 gates, 6,342 registers, 1,320 branch buffers removed, 614 delay
       buffers; registers -12.7 to +12.7 ps off their arrival before; gate clock pins
       up to 80.6 ps later.

Runs
----

Slice: RTL unchanged since commit 294b9c7; synthesis, floorplan and placement of the
thirteenth pass's build; the tree and later stages run on the flow of commit a4d217d.

- Tree (4_1_cts): setup -11.9 ps, hold +9.8 ps in the flow's view after the hook's
  repair (thirteenth pass: -39.8 ps). Bank copies stay on the level above their leaf.
- Global route: overflow 0; setup -113.7 ps before the stage's repair and -30.3 ps
  after it (22 endpoints, the skid head gate copies' enables), hold +10.0 ps (334
  hold buffers), all with global-route parasitics in the flow's view; thirteenth pass
  -100.9 ps. The same database on placement estimates with M5 clock wires reads +7.9 ps.

- Detailed route (eight threads, beside the top's on seven): violations after each
  iteration 32,751, 6,933, 6,650, 1,058, 179, 72, 43, 40 and 40 (the last three
  "guides tiles" iterations: 31 metal spacing, 3 shorts and 3 end-of-line keep-outs on
  M2, one spacing on M3, two on M6), each of the last ones two to five minutes at
  11 to 14 GB. The ninth iteration, the router's first on stubborn tiles, grew from
  14 GB to 44 GB in 30 minutes while still at 40 violations, and was stopped before
  it ran the machine out of memory; no routed database was written. The twelfth
  pass's slice, with the builder's gated branches, went 17,606, 3,130, 2,660, 120,
  10, 6, 6 and 0. Where the 40 violations lie was not read (the router writes its
  report only at its end); pin access analysis on the global-route database finds
  every standard-cell and macro pin reachable (0 of 111,159 pins without an access
  point). This pass therefore has no routed slice, no ECO, no new slice views and no
  slice sign-off.

Top: RTL of commit d1d49ec (the squash change), laid out from synthesis with the
twelfth pass's slice views (the slice's new views are written from its routed layout
later in the pass, and sign-off reads those).

- Tree: ``ring_clk`` leaves 350.0 to 534.5 ps before the pads and 517.9 to 547.6 ps
  after, on 338 delay buffers (35.3 ps each); ``clk`` free registers at 460.8 ps and
  gated ones at 466.3 ps (SS, M5 estimate). Setup -0.6 ps, hold +6.9 ps in the flow's
  view after repair.
- Global route: overflow 0; setup -53.2 ps at one endpoint (``u_slice0/frag_age[1]``,
  against the slice view's setup at that pin), hold +10.0 ps after repair.
- Detailed route, first start (seven threads beside the slice's eight): 41,504, 8,166
  and 6,594 violations after the first three iterations, 31 GB resident (32.2 GB
  peak); killed for memory in the fourth when the slice's stubborn-tile iteration
  grew. Started again alone on fourteen threads (flow/top.mk now keeps the two
  apart): 41,504, 8,166, 6,594, 249, 14, 4, 4, 2 and 0 violations in 58 minutes,
  34.6 GB peak. This routed top is of the present RTL but was placed, its tree built
  and routed against the twelfth pass's slice views; its ECO rounds, its final
  report with the new slice views and its sign-off wait for the slice.
- Routed, before any ECO (filled layout, the flow's extraction, slow and fast
  corners loaded, the twelfth pass's slice views): setup -65.8 ps (total -3.49 ns),
  worst at the west builder's queue 0 fragment data registers; hold -7.9 ps at load
  port 3's data registers and -0.5 ps at one ``ring_clk`` reset register's scan
  input. The eleventh pass's routed top read -72.6 ps before its ECO rounds.

Flat timing at the tree stage (``make flat-timing`` at SS, mode func, both levels'
4_cts, SPEFs from each placement with M5 clock wires):

- setup -45.5 ps (total -0.67 ns), all at slice 0's skid gate enables, reached from
  the top's west fragment queue (``frag_age``) through a 147 ps hold buffer at the
  slice's input. Such hold buffers stand behind most fragment and load inputs in
  both passes (594 delay cells within four buffer stages of the 655 inputs on this
  pass's tree, 612 on the thirteenth's), for the inputs' 15 ps minimum delay;
- hold +11.7 ps;
- ``ring_clk`` 484.5 to 535.6 ps, skew 51.1 ps; ``clk`` 404.2 to 480.3 ps, skew 76.1
  ps; clock pin slew at most 181.2 ps.

Open
----

- The slice's detailed route: where its 40 violations lie is to be read first (a
  route capped before the stubborn-tile iterations writes its report), then the
  cause mended; then its ECO rounds, views and sign-off.
- The top's ECO rounds and sign-off on the new slice views, and flat timing of the
  routed pair in both modes at SS and FF, with ``ring_clk`` and ``clk`` skew.
- Flat setup at the tree stage misses by 45.5 ps at slice 0's skid gate enables,
  reached from the top's fragment queue through a hold buffer at the slice input.
