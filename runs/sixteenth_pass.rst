Sixteenth pass: last ECO stages of both levels on the fifteenth pass's layouts
===============================================================================

The fifteenth pass left the present RTL (commit d1d49ec at both levels) laid out to the
end with three misses: the slice's setup (-2.0 ps at SS), one slew pin at the top
(330.3 ps against 320 ps) and ``ring_clk`` skew through the hierarchy (100.1 ps against
100 ps). This pass adds one ECO stage for each to the scripted ECO rounds and runs them
on those layouts. Nothing before the stages changes, so the earlier databases stand.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Miss
     - Cause and change
     - Figure after
   * - Slice setup -2.0 ps at SS at the enables of entry 5's mask gate and its copy.
     - The gate split of the fifteenth pass moved the gate to the centre of its half
       and took the enable's driver one size up, to OAI21x1_ASAP7_75t_R. That driver
       then read 271 ps of slew on 17 fF and 140 ps of delay. The flavour swaps for
       setup ran only before the split. They now run once more after it, on sign-off's
       extraction of the split's route (``flow/slice.mk``, ``eco_setup_vt_2``), and
       swap that one cell to LVT.
     - The two enables -2.0 to +29.2 ps. Block setup -2.03 to +4.23 ps, hold +6.02 ps
       unchanged (ECO session on sign-off's extraction).
   * - Top slew 330.3 ps at SS at ``wire31820/A``.
     - The net from ``wire31821`` (BUFx12f_ASAP7_75t_R) to ``wire31820`` spans 99 um
       between its pins but is routed over 250.4 um. The second ECO round's repeater
       script (``flow/top/eco_slew.tcl``) now runs once more, alone, on sign-off's
       extraction of the final layout, with no hold buffers
       (``STLF_ECO_SLICE_OUT_HOLD_MARGIN`` 0), and routes the nets that it touched.
     - One repeater (``eco_slew_0_``, BUFx12f_ASAP7_75t_R) halfway; 61.6 ps at the new
       net's load on its global route. Sign-off's electrical check passes (below).
   * - ``ring_clk`` skew through the hierarchy 100.1 ps at SS (445.9 to 545.9 ps).
     - The earliest register was the top's ``u_reset_ring.reset_top_n``, alone on the
       leaf buffer ``clock_split_73``. After the route, the top's leaves on sign-off's
       extraction spread from 474.8 to 533.2 ps (late arrival at SS), with a median of
       515.0 ps. They were padded to the latest leaf at the tree stage, on the M5
       estimate. A new stage, ``flow/top/eco_ring_leaf.tcl``, takes each leaf buffer
       more than 10 ps before the median leaf to a slower flavour of the same
       footprint. A swap stays only while the leaf stays under the median and the
       block keeps its setup margin and hold guard. Only a new GDS is needed.
     - 24 leaf buffers BUFx6f L to R, leaves 475.5..533.5 to 491.3..533.5 ps. Block
       setup +10.4 ps and hold +7.1 ps unchanged. Flat ``ring_clk`` skew 85.0 ps at SS.

Runs
----

Slice (flow variant eco, from the fifteenth pass's final layout):

- ``eco_setup_vt_2`` on ``build/signoff/stlf_slice_split_rc``: round 0, 4 endpoints
  under the 10 ps margin, 1 cell swapped; round 1, 2 endpoints, none swapped. Setup
  -2.03 to +4.23 ps, hold +6.02 ps.
- Views (``slice-views`` steps): the Liberty of all three corners, the latency files
  and both LEF abstracts are byte for byte those of the fifteenth pass. The GDS,
  netlist and SPEF differ by the one cell. The top's ECO rounds of the fifteenth pass
  therefore stand on these views.

Top (flow variant eco, from the fifteenth pass's final layout, slice views as above):

- ``eco_slew_final`` on ``build/signoff/stlf_final_rc``: "1 pins over their slew limit
  on sign-off's extraction", "net31820, 1 loads, routed 250.4 um: 1
  BUFx12f_ASAP7_75t_R", 3 nets to route again.
- Detailed route of those nets on eight threads: 91, 22, 20, 5 and 0 markers in 34.6
  minutes, 32.4 GB peak, of which the first two iterations took 17.2 and 16.2
  minutes.
- ``eco_ring_leaf`` on ``build/signoff/stlf_leaf_rc``: "76 leaves, 475.5 to 533.5 ps,
  median 515.4 ps", 24 swapped; worst setup +10.39 ps, hold +7.12 ps after.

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
     - +4.2 ps
     - +1.6 ps
     - 461.3 to 546.3 ps, skew 85.0 ps
     - 405.1 to 487.7 ps, skew 82.6 ps
   * - func
     - FF
     - +120.2 ps
     - +3.5 ps
     - 272.2 to 348.3 ps, skew 76.1 ps
     - 253.6 to 330.1 ps, skew 76.5 ps
   * - shift
     - SS
     - +5,631.1 ps
     - +1.6 ps
     - as func
     - as func
   * - shift
     - FF
     - +5,785.6 ps
     - +3.5 ps
     - as func
     - as func

All four runs print FLAT TIMING PASS. Clock pin slew is at most 210.3 ps at SS. The
``ring_clk`` skew at SS was 100.1 ps on the fifteenth pass and 153.9 ps on the
eleventh. The earliest ``ring_clk`` register is still ``u_reset_ring.reset_top_n``,
now 15.4 ps later.

Sign-off
--------

Slice, final layout (``signoff run signoff/stlf_slice.toml --record``, signoff 1.6d):

- SIGNOFF PASS stlf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record.
- Setup +4.2 ps at SS (``u_skid.head_word[329]`` to the enable of the skid head gate's
  copy 10), hold +6.0 ps at FF. Figures: 26,943 synthesized cells, cell area 5,100.9
  um2, 21.5 mW, 37,589 timed endpoints; written to runs/signoff.csv.

Top, final layout with the final slice GDS merged (``signoff run signoff/stlf.toml
--record``, signoff/pending without the slew and flat timing rows):

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Setup +11.2 ps at SS, +93.0 ps at TT, +129.7 ps at FF; hold +18.2, +16.9 and +7.6
  ps; shift setup +5.63 ns. Worst slew 319.9 ps against 320 ps at SS
  (``u_fw_port3.pin_hit[11]/D``), no pin over. Port skew 20.6 ps on ``clk`` at SS
  (at most 45.5 ps); register clock pin slew at TT 40.4 ps.
- IR drop 0.52% on VDD and 0.55% on VSS (at most 0.8%), each slice at its own 21.5
  mW, 114.8 mW in all. Figures: 58,312 synthesized cells (54,192 logic cells,
  155,508 over both levels), cell area 13,268 um2, 81,966 timed endpoints.
- levels passes, on the slice's own run above.

Project checks on the final layouts: ``make scan-shift-slice`` passes (16 chains, 4,268
bits compared). ``make slice-rules`` finds padding, reserved tracks and cells clean,
SLVT 9.6% (3,102 of 32,212 cells), and 243 trunk segments below M5 (unchanged).
``make scan-shift-top`` passes (104 chains, 29,708 bits compared, 14 minutes on one
core) and ``make scan-shift-fault`` fails each broken netlist as it must. ``make
top-rules`` finds padding, reserved tracks and cells clean, SLVT 6.7% (5,180 of 77,533
cells), and 1,181 trunk segments below M6 (unchanged).

Hand-off views (``make views views-fault``, 16 minutes on two threads) were built from
the final layouts of both levels: "LIBERTY CHECK PASS" for the three corners of
``stlf`` (3,469 ports) and ``stlf_slice`` (1,424 ports), "SDC CHECK PASS" for both
modes of each, "ABSTRACT CHECK PASS" for both abstracts, and all twelve fault inputs
failed their checks as they must. The top's registers see ``clk`` at a mean of 407.2
ps at SS, 315.7 ps at TT and 264.9 ps at FF, and ``ring_clk`` at 417.1, 319.7 and
262.6 ps (the views' own report).

Open
----

- Trunk reports (pending row ``trunk_report``).
- Top mutant 11 (pending row ``mutant_survivors``).
- Thin margins: flat hold +1.6 ps at SS and +3.5 ps at FF; slice setup +4.2 ps; the
  top's worst slew 319.9 ps against 320 ps.
- No clean ``make signoff`` of the present commit.
