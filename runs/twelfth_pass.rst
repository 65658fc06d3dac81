Twelfth pass: intake rate, acknowledges in E1, status crossing after rst_n
========================================================================

Three faults against the specification were found in the RTL, and one clock limit
was not judged. Each RTL fault has a test that fails on the RTL of commit 7b086e2
and passes after the change. The changes touch both levels, so both are laid out
again from a clean build folder on a new machine.

RTL changes and their tests
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Cause and change
     - Test, before and after
   * - The intake took two beats every three cycles.
     - A beat waited in the skid for the side word (first flag, age, attributes)
       that the group tracker writes one cycle after the transfer, so two beats
       sat in the two-entry skid when the ready for the third was set. The head
       now takes the tracker's word when the side word is not yet written, and
       leaves in the cycle after its transfer. The staged fragment queues of S2
       and S3 had three credits on a four-cycle loop; they now hold four words
       against four credits (one 339-bit word and one credit bit more in each).
       The spine link's four credits on its four-cycle loop were measured at
       full rate and are unchanged.
     - bench test=onebeat, 19-beat groups to S0, S0 and S1, S2, S3, every
       slice and into earlier sectors: 28 cycles before (0.679 beats a cycle),
       19 after (1.000). Four-beat groups: 6.52 cycles a group before, 4.96
       after.
   * - Acknowledges that ride on one waiting load held E2 one cycle each.
     - The entry array freed one head entry a cycle and E2 waited until every
       due acknowledge was applied. The queue now hands the place's count to
       the entry array with the pop, and the array clears that run of head
       entries at the same edge. The run is decoded from registers, and the
       late pop stays the last gate, as before.
     - bench test=order, 2 to 13 acknowledges on one load behind a four-pass
       load: the next single-pass load left 1 to 12 cycles late before (13
       errors), 8 cycles after it was taken after.
   * - A ``rst_n`` alone let the status capture load ``status_hold`` while a
       ring-side copy was due.
     - ``rst_n`` forces ``status_answer`` to 0, so the first cycle after the
       release captured again. The configuration copy's 64-cycle settle count
       now gates the status capture as well, in every ring node.
     - ``make bench-node``, 540 resets of 16 to 24 cycles against status reads:
       17 errors, loads 8 ps apart before; closest loads 1.822 ns apart after.
       The top bench's test=reset_clk also reads status over 108 such resets.

Sign-off's bench check takes at most 12 runs and no reference inside the design, so
the new cases run inside the existing test=onebeat and test=order runs, and the
crossing check is a bench of the node alone, run by ``make ci``.

The flat timing check (``make flat-timing``) now judges the insertion and skew limits
on every clock. It judged them on ``clk`` only, and ``ring_clk`` read 324.5 to 478.4 ps
at SS on the eleventh pass's final layouts, a skew of 153.9 ps against 100 ps.

Checks of the RTL (commit a20a050, working folder)::

    make bench-top     SIGNOFF PARTIAL stlf: lock, design, bench (16 of 16), coverage;
                       lines 921 of 921, branches 374 of 374
                       load_sectors_per_cycle 4.0, load_latency_cycles 8,
                       onebeat_groups_per_cycle 0.514, intake_beats_per_cycle 1.0,
                       intake_cycles_per_group 4.96
    make bench-slice   lines 332 of 332, branches 150 of 150
    make bench-node    BENCH PASS
    make mutants       29 of 30 and 18 of 20 caught; survivors 11, 97, 102 as before
    make proofs proofs-fault, make fourstate, make pytest: pass

A clean-clone run of ``.ci/run`` with an empty HOME on commit 294b9c7, which adds the
slice's per-slot conflict compare below, read lines 337 of 337 and branches 158 of 158
in the slice, 926 of 926 and 382 of 382 at the top, and 29 of 30 and 18 of 20 mutants
caught with the same survivors (11, 97, 102).

Slice layout
------------

``make slice-views`` on commit 4dea1b0 (the slice RTL of this pass), in an empty build
folder on a new machine, with the other steps of the flow unchanged:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's view unless noted)
   * - Synthesis
     - 26,455 cells (sign-off's count)
   * - Detailed route
     - 0 violations after 9 iterations (17,606, 3,130, 2,660, 120, 10, 6, 6, 0)
   * - Flavour swaps (flow variant eco1)
     - 104 cells; setup -53.9 ps before, -30.7 ps after, 17 endpoints left with every
       cell on their paths SLVT
   * - Sign-off, ``signoff run signoff/stlf_slice.toml`` on that layout
     - SIGNOFF FAIL stlf_slice, 27 passed; failed slack (setup -25.8 ps at SS, 17 of
       21,313 endpoints, TNS -0.272 ns) and record (the new bench figures are not in
       runs/signoff.csv); hold +5.3 ps, 20.19 mW

Every failing endpoint is an enable of a clock gate copy of the input skid's head
register (``u_skid.u_icg_head``), the fragment writer's pop. The gates are clocked
about 150 ps ahead of the registers, and the path runs from the E1 queue's read
pointer through the 4:1 select of the E2 sector's address and age, the 8-bit age
subtraction and the address compare against the waiting fragment::

    u_queue.read_pointer[1] Q          354.2 ps
    INVx8, fanout 22                   404.1
    OA211 AO21 BUF (select)            595.9
    OA31 OA21 OA31 AND2 OAI22 AND2x4   742.2   (age subtraction)
    XNOR2 OA211 OR4 OR2 AND2x6 BUF    1013.4   u_skid.u_icg_head.u_cell_copy15/ENA
    required                           999.4   slack -14.0 ps (after the sizing below)

The eighth pass met the same path by 0.7 ps. A second ECO round, added to the flow
(flow/slice/eco_setup.tcl, flow variant eco), sized cells for a 10 ps margin: 60 cells
(59 flavour swaps that the first round's per-path search had not reached, one size
up) took setup from -25.8 to -15.8 ps on the first round's extraction. The resizer's
buffering stopped with RSZ-0074 (no global route of the routed nets), so the round
sizes only. The route of its 519 nets stopped twice with DRT-1231, at
``u_merge.e6_data[2]``'s SE and ``u_drain.drd_data[238]``'s SI pins, 3 and 25 minutes
in; the third start was stopped by hand to give the memory to the top's detailed
route. The round's layout was not finished.

Commit 294b9c7 takes the select off the path: the queue compares the fragment with
each of its four slots in parallel and selects the one-bit result by the read
pointer. The change keeps the function; a Yosys equivalence run of the flattened slice
before and after (``equiv_make``, ``equiv_simple -seq 1``, ``equiv_struct``,
``equiv_status -assert``) proved all 15,991 compare points, every register's next
state, clock gate enable and output, with the registers matched one to one; the same
run with ``<= 128`` changed to ``<= 127`` in the new compare failed. A rough synthesis
without wires put the read pointer's arrival at the gate enable at 886 ps against 969
ps before, for 104 more cells. A slice build of commit 294b9c7 was started in a
second working folder; it had not reached its detailed route when this record was
written.

Top layout
----------

``make top-eco`` on commit 0064106 with the slice views of the layout above (flow
variant eco1 of the slice, before its second round), in an empty build folder:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's view)
   * - Placement repair
     - 13 setup endpoints, 43 hold buffers
   * - Tree step
     - 656 hold buffers, 60 setup buffers; setup -1.5 ps, hold +9.1 ps
   * - Global route
     - overflow 0, 1,542,364 um; 288 hold buffers; setup +0.2 ps after repair
   * - Detailed route
     - 0 violations after 8 iterations (39,871, 8,184, 6,807, 340, 56, 4, 4, 0)
   * - Final report (before the ECO)
     - setup -64.8 ps, hold -10.2 ps; 56,859 um2 of cells

The tree step balanced the slices' ``clk`` pins within -11.1 to +7.1 ps of the top's
registers (460.6 ps) and their ``ring_clk`` pins within -5.6 to +12.2 ps (403.5 ps),
each slice counted with the mean insertion that its slow view states (241.5 ps for
``clk``, 188.1 ps for ``ring_clk``). The slice's own ``ring_clk`` registers spread by
10.5 ps (218.4 to 228.9 ps at its tree step).

Why ``ring_clk`` misses its skew limit
--------------------------------------

The slices are balanced against the mean of the top's own ``ring_clk`` registers, so
the skew through the hierarchy is the spread of the top's own tree. The tree builder
builds that tree (``CTS_ARGS -clk_nets ring_clk``), and its 348 registers stand far
apart: the hub's ring node in the south-west corner, the ring links and the slices'
reset pipelines beside each slice. On the placed tree at SS (placement estimate, M5
wire for clock nets) they arrive from 335.5 ps (``ring_link[177]``) to 545.7 ps (the
hub's ``ring_out[38]``), 95 of them below 400 ps and 50 above 460 ps, while the slices'
registers lie near their means of 399.8 to 419.7 ps. The late branch runs through five levels of the builder's tree with 30 to 37
ps of wire in each and a repair buffer on its last branch, then the leaf split's
buffer::

    trunk_pad_0                 137.0 ps
    clkbuf_regs_0_               177.6
    clkbuf_0_ring_clk_regs       209.6
    clkbuf_1_0_0_ring_clk_regs   283.7
    clkbuf_2_0_0_ring_clk_regs   314.6
    clkbuf_3_1_0_ring_clk_regs   400.1
    wire32183 (BUFx12f)          475.6
    clock_split_57               545.3
    u_ring_hub.u_node.ring_out[38] CLK 545.7

No attempt at the tree was made in this pass. The tree should be built as the top's
``clk`` tree is (flow/top/clock_tree.tcl): regions of registers, each with a tree of
equal depth, and delay buffers ahead of each region until every region's mean meets
the latest, with the slice trunks padded to the same arrival.

Flat timing of the routed top (flow variant base, before the ECO) with the slice of
flow variant eco1, ``make flat-timing FLAT_MODE=func FLAT_CORNER=slow
FLAT_CLOCK_LIMITS=1``::

    setup WNS -64.8 ps, TNS -5078.2 ps
    hold WNS 5.2 ps
    clock ring_clk: 1476 register clock pins, insertion max 495.8 ps
      (u_ring_hub.u_node.ring_out[35]), min 312.9 ps (ring_link[177]), skew 182.9 ps
    clock clk: 42952 register clock pins, insertion max 508.6 ps
      (u_slice3/u_banks.g_bank[3].u_bank.u_macro/rclk), min 384.5 ps
      (u_slice0/u_banks.stage_data[151]), skew 124.1 ps
    clock pin slew: worst 161.1 ps, 0 pins over 320 ps
    FLAT TIMING FAIL

The setup miss is that of the routed layout before the ECO rounds, as in earlier
passes. The ``ring_clk`` extremes are the registers named in the cause above. The
``clk`` skew is new: in this slice layout the banks' read clock pins arrive about 110
ps after most registers (273.9 to 406.4 ps at the slice's tree step, the bank pins
390.6 to 406.4 ps), where the eighth pass's slice held its skew to 37.6 ps. The slice's
own sign-off judges port skew and passed. This is the next item for the slice's tree,
with the setup miss above.

The top's ECO went on in the same run with the slice views of flow variant eco1: its
first round took setup to -24.7 ps by flavour swaps and read +20.4 ps and hold +10.0
ps in its own view after sizing and hold buffers; its route stopped once with
DRT-1231 (``u_group_table.g_info[6].value[68]``'s SE) and was in its second start
when this record was written. Those rounds rest on views of a slice that is to be
laid out again, so they are not the final layout.

What was not run in this pass: sign-off of the top, the rules reports, the scan shift
simulations, flat timing at FF and in shift, and the hand-off views.
