Fifteenth pass: the slice routed and signed off on the present RTL, the top's ECO on its views
=============================================================================================

This pass finds why the fourteenth pass's slice did not finish its detailed route, lays
the slice out to the end on the present RTL, and takes the top's routed layout of the
fourteenth pass through its ECO rounds on the new slice views. The RTL is that of
commit d1d49ec at both levels; only the flow changes.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and change
     - Test or figure
   * - The slice's detailed route stalled at 40 markers on the fourteenth pass, and its
       stubborn-tile iteration grew past 44 GB.
     - The router's report of its fifth iteration (``5_route_drc.rpt-5.rpt``, 72
       markers, written by the stock flow) names a gated clock net in 58 of the 72,
       most of them M2 spacing between that net and a register beside one of its clock
       pins. ``flow/common/gate_direct.tcl`` makes each clock gate drive its registers
       on the gate's output net, which the tree builder had built as a trunk and given
       its double-spacing rule: 285 nets into 6,340 register clock pins carried the
       rule, against none on the twelfth pass's layout. The rule is now dropped from
       that net (commit 539e934).
     - Global route after its repair: setup -1.6 ps (-30.3 ps before), overflow 0.
       Detailed route on fourteen threads: 14,911, 2,364, 2,001, 90, 13, 12, 12 and 0
       markers in 17 minutes, 18.4 GB peak (fourteenth pass: 32,751, 6,933, 6,650,
       1,058, 179, 72, 43, 40, 40, then stopped).
   * - Clock pin slew at TT: 121.0 ps against sign-off's 60 ps at 759 of 6,689 slice
       register clock pins (sign-off of the first routed layout of this pass).
     - One ICGx5 drove all 32 mask registers of an entry, spread over 70 to 93 um
       (half perimeter). ``gate_direct.tcl`` now halves each gate's registers along the
       longer side of their box until a group has at most 24 clock pins
       (``STLF_DIRECT_FANOUT``) within 35 um (``STLF_DIRECT_SPAN``), and gives each
       further group a copy of the gate on the same clock, enable and scan enable nets,
       with delay buffers of its own (171 copies, 1,185 delay buffers; commit 7b01379).
       That layout read 71.0 ps at 19 pins, under two mask gates of 16 registers within
       30 and 33 um. A last ECO stage (``flow/slice/eco_gate_split.tcl``) reads the clock
       pin slew at TT on sign-off's extraction and gives each gate over 50 ps a copy for
       half its registers, at the half's centre, with the gate moved to the centre of the
       other half and the driver of its enable net one drive strength up, routed with the
       nets beside them: six gates, three enable drivers.
     - Sign-off's clocks check passes on the layout after the split (see below).
   * - Setup after the sizing round's route: -6.5 ps at three skid head gate
       enables in sign-off's extraction.
     - The flavour-swap round on that extraction (``flow/top/eco_setup_vt.tcl``, now
       run on the slice as well) swapped one cell and gained nothing on those paths.
       ``flow/slice/eco_gate_skew.tcl`` takes delay buffers ahead of a gate whose
       enable is under the 10 ps margin to a slower flavour of the same footprint,
       keeping the block's setup and hold: 20 buffers ahead of the skid head gate
       copies. It runs again after the gate split.
     - Setup -6.5 to +3.9 ps, hold +7.5 ps unchanged (SS and FF, sign-off's
       extraction, the ECO session's own report).

Runs
----

Slice (RTL of commit 294b9c7 for the slice; synthesis, floorplan and placement of the
thirteenth pass's build):

- First layout (flow of commit 539e934): tree setup -11.9 ps, hold +9.8 ps; global
  route overflow 0, setup -1.6 ps, hold +10.0 ps; detailed route clean as above; routed
  -26.8 ps, after the swap round -19.1 ps, after the sizing round +10.2 ps, routed again
  +8.5 ps (flow's extraction). Sign-off (``signoff run signoff/stlf_slice.toml``): setup
  +8.4 ps, hold +7.1 ps; FAIL on clock pin slew (121.0 ps at TT, 759 pins) and on the
  pending setup row, which nothing fails under any more.
- Second layout (flow of commit 7b01379): tree setup -3.2 ps, hold +9.2 ps; 287 gates
  and 171 copies, registers -12.7 to +12.8 ps off their arrival before, gate clock pins
  up to 95.3 ps later; global route overflow 0, setup -41.3 ps at 30 endpoints (skid
  head gate enables, from the ``frag_age`` inputs), hold +10.0 ps; detailed route
  14,479, 2,467, 2,068, 63, 12, 11, 11 and 0 markers in 21.8 minutes, 24.8 GB peak.
  Routed -39.7 ps; swap round -30.1 ps; sizing round +5.6 ps; its route -6.3 ps
  (flow's extraction), -6.5 ps in sign-off's; flavour swaps -6.5 ps; delay buffer
  flavours +3.9 ps. Sign-off: setup and hold met; FAIL on clock pin slew (71.0 ps at
  TT, 19 pins).
- Gate split on that layout, first form (gate moved, enable drivers kept): 118 nets
  routed again, clean; sign-off then passed the clocks check and missed setup by 9.6
  ps at SS at eight enables of the split mask gates, whose enable net an AO21x1 drove
  at 160 ps of slew. A second sizing round on that layout stopped at the resizer's
  start (EST-0104, inconsistent parasitics state) and was dropped.
- Gate split, final form (from the layout before the first form, enable drivers one
  drive strength up): 15 new or moved cells, 145 nets routed again on four threads
  beside the top's ECO route (993, 86, 83, 11, 11 and 0 markers), 12.4 GB. Sign-off's
  extraction: setup -2.0 ps at SS at the two enables of entry 5's split mask gate,
  where the delay buffer flavours found no swap that keeps the block's setup and
  hold; hold +6.0 ps at FF. Views: setup -2.05 ps at SS, hold +28.1 ps at SS, +6.0 ps
  at FF, +14.9 ps at TT.
- Sign-off of this final slice: see the table below.

Top: the fourteenth pass's routed layout (RTL of commit d1d49ec), both ECO rounds
(``make .../eco/6_final.gds``) on the slice views of this pass, written as the slice's
ECO stages went on; its final GDS merged again with the final slice GDS before
sign-off.

- First round: flavour swaps -65.8 to +0.4 ps (1,434 cells); hold flavours and 23
  hold buffers; route of 4,328 nets on eight threads, 15,316, 809, 446, 26, 20, 18,
  18 and 0 markers, 31 GB.
- Second round, on sign-off's extraction of the first: 11 pins over their slew limit,
  10 repeaters (4 beside slice inputs), 271 nets routed again (2,631, 127, 57, 11, 11
  and 0 markers); flavour swaps on its extraction: setup +6.2 to +10.4 ps (10 cells),
  hold +7.1 ps.
- Tried and not kept: faster flavours on the driver of the one pin over its slew
  limit in the top's sign-off (``wire31820/A``, 330.3 ps at SS against 320 ps, behind
  a BUFx12f_R across 99 um): R to L to SL brought it to 320.9 ps on sign-off's
  extraction, and no flavour of the load helped, so the swap does not clear the check
  and the signed layout is the one before it. The script,
  ``flow/top/eco_slew_vt.tcl``, stays in the tree outside the build; it ran on this
  pass's top at the commit that adds this record.

Flat timing of the two final layouts (``make flat-timing FLAT_CLOCK_LIMITS=1``, the
flow's extraction of each level):

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 24 24

   * - Mode
     - Corner
     - Setup
     - Hold
     - ``ring_clk``
     - ``clk``
   * - func
     - SS
     - -2.1 ps (total -16.3 ps)
     - +1.6 ps
     - 445.9 to 545.9 ps, skew 100.1 ps
     - 405.1 to 487.7 ps, skew 82.6 ps
   * - func
     - FF
     - +118.9 ps
     - +3.5 ps
     - 272.2 to 348.2 ps, skew 76.0 ps
     - 253.6 to 330.1 ps, skew 76.5 ps
   * - shift
     - SS
     - +5,627.9 ps
     - +1.6 ps
     - as func
     - as func
   * - shift
     - FF
     - +5,782.3 ps
     - +3.5 ps
     - as func
     - as func

Clock pin slew at most 210.3 ps at SS. The SS runs fail on ``ring_clk`` skew (0.1 ps
over 100 ps) and func SS also on setup; the FF runs pass. ``ring_clk`` skew was 153.9
ps on the eleventh pass's layouts, before its leaves were padded to the latest.

The project's own checks on the final layouts: ``make slice-rules`` and ``make
top-rules`` find padding, reserved tracks and cells clean and the trunk reports over
(243 segments in the slice, 1,181 at the top, against zero). SLVT share: slice 9.6%
(3,102 of 32,212 cells), top 6.7% (5,180 of 77,532), at most 28%.

Sign-off
--------

Slice, final layout (``signoff run signoff/stlf_slice.toml``, signoff 1.6d, with the
pending rows of this record):

- SIGNOFF OPEN stlf_slice (not signed off): 27 passed; open: slack, record.
- Setup -2.0 ps at SS (``u_skid.head_word[301]`` to the enable of entry 5's mask gate
  copy; 2 of 21,667 endpoints, -4.0 ps in all); hold +6.0 ps; clocks, electrical, DRC,
  LVS, routing, equivalence, bench, gate simulation, coverage, mutants, power and IR
  pass. Figures: 26,943 synthesized cells, cell area 5,100.9 um2, 21.5 mW, 37,589
  timed endpoints.
- The runs of the two earlier layouts of this pass: the first failed clocks (121.0 ps,
  759 pins) with setup +8.4 ps and hold +7.1 ps; the second failed clocks (71.0 ps, 19
  pins) with setup and hold met; the first form of the split failed setup (-9.6 ps,
  8 endpoints) with clocks met.

Top, final layout with the final slice GDS merged (``signoff run signoff/stlf.toml``):

- SIGNOFF FAIL stlf (not signed off): 27 passed; failed: electrical, levels.
- Setup +11.1 ps, hold +7.6 ps (every corner and mode met); clocks, DRC, LVS,
  routing, IR, equivalence, bench and gate simulation pass.
- electrical: ``wire31820/A`` 330.3 ps at SS, 322 ps at TT, 320 ps at FF against 320
  ps (one pin).
- levels: the slice's own run is open (its setup), so no passing run of its own has
  judged its GDS.
- The run was started with ``--record``; it wrote its figures to runs/signoff.csv,
  which was restored, since the run did not pass. Figures: 58,312 synthesized cells,
  cell area 13,268 um2, 28.8 mW.

Project checks: ``make scan-shift-slice``, ``make scan-shift-top`` (104 chains, 29,708
bits compared) and ``make scan-shift-fault`` (each broken netlist fails) pass.

Open
----

- Slice setup -2.0 ps at SS at entry 5's split mask gate enables.
- One slew pin at the top (``wire31820/A``); a stronger or added repeater needs a
  routed ECO round.
- ``ring_clk`` skew 100.1 ps at SS, 0.1 ps over.
- Trunk reports; top mutant 11; no new ``make views`` for the chip team's views; no
  clean ``make signoff``.
