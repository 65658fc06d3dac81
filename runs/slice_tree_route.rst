Slice clock tree and global route
=================================

The slice was taken through the tree and global routing on the 296-row outline
(ENTRIES 19) in four runs of ``make slice-views``. Each run was read at the tree and
at global route before the next.

Run 1: hold repair ran out of buffers
-------------------------------------

The tree step stopped in hold repair::

    [INFO RSZ-0046] Found 5897 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5982 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

3,629 of the 5,904 endpoints below the 10 ps hold margin were scan inputs. The chains
had been stitched by location after global placement, before the tree, so most scan
links joined registers on different leaves, and the tree put free and gated leaves
up to 67 ps apart at FF (a scan input at -52 ps read its data from a register
clocked 67 ps earlier). The chains are now stitched a second time after the tree,
leaf by leaf (``::scan_by_leaf`` in flow/common/scan_stitch.tcl), and the hold delay
cells HB1xp67 to HB4xp67, which the platform's weak-cell rule bars, are freed for
hold repair. On the same tree the endpoints below the margin fell to 2,557, 319 of
them scan inputs, and hold repair then needed 1,248 buffers.

Run 2: clock gate enables
-------------------------

With hold repaired, setup stayed at -34.6 ps after the tree and -80.8 ps after repair
at global route. Every worst endpoint was a clock gate enable::

    u_skid.u_icg_spare.u_cell/ENA (ICGx1_ASAP7_75t_R)  936.0 1128.5 -192.5 (VIOLATED)

A gate that drives 300 registers got a subtree of three levels, so its clock pin
stood about 190 ps ahead of its registers at SS, and the gate's setup time is 60 to
70 ps. Every gate with more than 32 registers is now copied, once for each group of up
to 32 nearby registers, before the tree (flow/common/icg_split.tcl: 67 gates, 220
copies). The clock pin of the spare register's gate moved from 129 to 192 ps. A
second script trims the tree builder's delay chain while the free registers arrive
more than half a buffer later than the gated ones (flow/common/clock_balance.tcl);
after the copies both groups arrived within 4 ps, so it removed nothing.

Run 3: two enables that waited for late logic
---------------------------------------------

Two enables still missed by 32 and 41 ps after repair: the skid's spare register,
whose load waited for the fragment writer's pop decision, and the parity error
counters, whose increment came from the parity tree of the bank data. The spare now
loads every word taken behind a full head (it is valid only when the head stays), and
the counters register their events before the clock gate. Both are in the RTL; the
bench passes at both levels.

Run 4: result
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS
     - Hold buffers
     - Overflow
   * - placement, after repair
     - +4.5 ps
     - 0.0 ps (with ideal clocks)
     - 79
     - 
   * - tree, after repair
     - -3.6 ps
     - +9.9 ps
     - 685
     - 
   * - global route, after repair
     - +0.1 ps
     - +10.0 ps
     - 339 more
     - 0

The trunks (607 nets that drive only tree buffers) were routed first with the clock
layer range held to M5 and M6 and their guides kept, then every net was routed with
the leaves free (flow/common/grt_before.tcl and grt_after.tcl). The router takes one
layer range for every clock net, and with the leaves held to M5 and M6 a trial had
overflowed by 242. Global routing now ends without overflow (M2 54%, M3 47%, M4 52%,
M5 18%, M6 36% of the derated capacity).

Detailed route
--------------

Detailed routing did not converge. The first attempt ran three iterations in 95
minutes and stalled::

    [INFO DRT-0199]   Number of violations = 23758.
    [INFO DRT-0199]   Number of violations = 10530.
    [INFO DRT-0199]   Number of violations = 10074.

Most markers after the first iteration were end-of-line keep-out (M2 3,414, M5 2,451,
M4 1,591), spacing (M3 1,204, M4 1,032, M5 1,278), M2 shorts (1,407) and M4
rect-only jogs (1,396), spread over the core. It was stopped, and the route was run
again from the same global route with ``DETAILED_ROUTE_END_ITERATION=1`` so that the
layout, its GDS and the views exist for a first sign-off run: 23,678 and then 10,682
markers. The final report then stopped on the platform's missing M8 and M9
resistance (PSM-0021); flow/common/final_rc.tcl sets them before it.

The cause of the stall is not settled. Global routing left every layer below 55% of
its derated capacity. The sign-off router check of the capped route lists 10,195
markers, mostly end-of-line keep-out (M5 2,394, M4 1,228, M2 621) and cut spacing and
cut shorts on V4 (396 and 424, many between clock nets). 1,141 of them involve VDD
or VSS, at the via stacks from the M5 straps down to the rails. Reading their places
against pin access at the 1,126 south pins and the strap stacks is the next step.

Final layout
------------

31,486 cells (no fill, tap or decap), 6.7% SLVT, 5,283 um2 of cells and 817 um2 of
banks in a core of 10,241 um2 (59.6% after the tree, repair and hold buffers).
Picture: runs/slice_route.png (wires of M2 to M6).

First sign-off run
------------------

The checks ran by group with their own output folders (``--only layout``, ``timing``,
``decks``, ``logic``, ``gatesim``), on the layout above with the bank clock fault
below still in it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, macros, size, structure, crossings, corners, parasitics
     - pass
   * - slack
     - setup func SS -37.8 ps (35 of 21,328 endpoints, all clock gate enables of
       the skid head); hold passes at every corner
   * - electrical
     - slew 0.405 ns on the ``SE`` pins of the ring configuration registers (limit
       0.32 ns, 101 pins at SS); 15 scan outputs without a port buffer
   * - equiv, rtl
     - 16 bank clock pins differ (see below); one register next state undecided
       (``u_lookup.e4_done[3]``)
   * - gatesim
     - the synthesized netlist passes all twelve runs; the final netlist fails all
       of them
   * - lvs
     - 330 shorts from the unfinished route

The equivalence check and the gate-level runs found a fault of the flow. After the
tree, the bank clock pins were joined to the nearest leaf of their clock, and that
leaf could lie behind a clock gate::

    bank 0 rclk on clknet_1_0__leaf_u_queue.g_slot\[2\].slot_clk: 1 {} clk

so the banks were written only while that unrelated gate was open, and every
forwarded byte from a bank was wrong in the final netlist. flow/common/cts_after.tcl
now takes only leaves without a gate on their path. The layout of this landing still
has the fault, so its gate-level, equivalence and timing figures at the bank pins
are those of a faulty layout.

The rules reports on the final layout (``make slice-rules``) gave: reserved tracks
clean (322 M6 and 510 M7 tracks); 452 trunk segments below M5, most of them short
jogs at the clock ports and at tree buffers beyond the 0.5 um pin reach; 312 padded
cells with a cell within one site, most of them hold and repair buffers that the
tree and global-route steps placed after the padding was set (their detailed
placement applies the flow's global padding instead).

Bank clock ECO
--------------

An ECO script of that landing (flow/slice/eco_bank_clocks.tcl, removed once the
flow gave each bank a leaf buffer of its own) moved the 16 bank clock pins to the
nearest ungated leaves on the filled layout, destroyed the wires of the touched nets and ran one
detailed routing iteration (12,164 markers after it), then the final report and the
GDS were made again. The sign-off checks that the fault had stopped were run on the
new layout with their own output folders:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the ECO
   * - gatesim
     - final netlist fails all twelve runs
     - pass, all runs on the synthesized and the final netlist
   * - equiv, rtl
     - 16 bank clock pins differ
     - pass
   * - power
     - no workload
     - 68.3 mW (macros 58.2 mW, clock 5.6 mW, leakage 1.1 mW) over a 4.5 us workload
   * - ir
     - no power figure
     - 10.8% on VDD (75.4 mV) and 10.4% on VSS, worst at the bank supply pins,
       against 1.2%

The ECO moved the bank clocks without a new timing repair, so timing on the new
layout is worse at the bank pins: setup func SS -85.9 ps (41 endpoints, bank read
data to the drain) and hold -137.1 ps at FF (407 endpoints, bank read addresses,
whose hold buffers were sized against the gated clock). The figures of routing, DRC
and LVS above are those of the layout before the ECO. The drop is worst at the bank supply pins at both edges of the slice. How the
banks' supply pins join the grid was not read in this session and is the next power
work.

