Tenth pass: the top's ECO with port budgets from the extracted clock tree
========================================================================

The ninth pass left the top with setup at -8.8 ps at SS on eight load port 2 inputs and
28 slew pins (runs/ninth_pass.rst). This pass finds why the ECO read those inputs as
met, changes the ECO stage (commits 9fff7e1 to 11b08b3) and runs it again on the same
routed layout: the eighth pass's try 3 after the flavour ECOs, with the same slice and
its views. The runs are in the working folder, in the flow variant ``eco3``, copied to
``eco`` for sign-off and the project's checks.

Why the ECO read the load port inputs as met
--------------------------------------------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` in the constraints). The ECO read its constraints before the
extracted wires, on placement estimates, so the register chosen was
``u_drain.dr_data[98]``. With the extracted wires, a session that reads them first
found:

.. code-block:: text

    means (extracted):                 slow 431.8 ps, fast 275.8 ps
    u_drain.dr_data[98] (the ECO's):   slow 423.4 ps, fast 269.4 ps
    spare_word[98] (sign-off at SS):   slow 431.8 ps
    g_skid[1].value[47] (sign-off, FF): fast 275.8 ps

The ECO's input arrivals at SS were 8.4 ps early against sign-off's, which chooses its
register in a session of each corner. On ``ld2_data[60]`` the ECO read setup at +0.1 ps
and hold at FF at +54.5 ps, sign-off -8.8 ps and +60.6 ps. The resizer's hold repair had
put two HB4xp67 on the input where the flow's view still read setup as met.

A second difference lies in the extraction. On net35879, from ``wire35880`` to
``u_load_port0.ld_data[223]``, the flow's SPEF of the routed layout (``6_final.spef``)
has 6,523 ohm and 52.4 fF, sign-off's 3,232 ohm and 40.8 fF at SS. The flow's view of
that input is -10.4 ps where sign-off read +108.0 ps on the ninth pass. Only this net
was compared; the ninth pass's ECO session also read 99 slew pins where sign-off read
28, which fits a flow's view that is pessimistic on long wires. The ECO accepts that.

What changed in the ECO
-----------------------

``flow/top/eco_route.tcl``, ``flow/top/hold_delay.tcl`` and ``flow/top/slew_size.tcl``:

* The constraints are read after the extracted wires, and the wires once more after them
  for the output loads. The port budgets now count from
  ``u_intake.g_skid[1].value[268]``.
* Slew: the nets whose loads are over their limit get the resizer's ``repair_design``,
  with every other net held by ``dont_touch``. The eighth pass's buffers had failed
  because the ECO's global route kept the new nets off M6 and M7, which the ninth pass
  fixed.
* Setup: a repair by cell sizes and flavours only (no buffers), to a margin of 20 ps.
  The top's view of S0's ``frag_age[7]`` read -2.8 ps in sign-off and -17.2 ps in flat
  timing on the ninth pass, so the margin covers that gap.
* Hold: the resizer's hold buffers keep the 10 ps setup guard. Slice pins get a hold
  margin of 25 ps, since S0's ``ring_in[12]`` read +12.0 ps in the top's view at FF and
  -5.0 ps flat.
* After the hold buffers, every net gets a fresh placement estimate and the unchanged
  nets their extracted wires again. The buffers made in the database had left the nets
  that they split on their old parasitics: in the first run an HB1xp67 into
  ``u_desc_mem.u_ram.u_macro_lo/wd_in[35]`` read as met in the stage and took setup
  there to -13.4 ps in a fresh session. Hold buffers on paths under the setup guard
  are then made smaller, nearest the endpoint first, while hold stays met.
* A driver swap for slew stays only where setup through the driver keeps the guard or
  gets no worse. In the first run the swaps took setup from -10.4 to -13.5 ps.
* A slice input over its 60 ps limit gets a buffer beside the pin (none was needed in
  this run: the flow's view had no slice pin over it).

The stage, in the flow's view:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - on entry
     - hold -13.0 ps at FF, TNS -226 ps
   * - repair_design on the 59 nets of 99 pins over their limit
     - 20 buffers, 71 pins over after; setup -10.4 ps (``ld0_data[223]``, the flow's
       extraction)
   * - sizing for setup, margin 20 ps
     - 77 cells (26 larger, 51 faster flavours); every endpoint but ``ld0_data[223]``
       at +7.8 ps or more
   * - hold: resizer (114 buffers, RSZ-0064), then hold_delay.tcl (163)
     - +6.3 ps at FF, 23 endpoints under the 10 ps margin, none negative
   * - fresh estimates, then hold buffers made smaller
     - 2 buffers smaller: ``wd_in[35]`` -13.4 to +19.1 ps, ``wd_in[16]`` -4.5 to +24.2 ps
   * - driver swaps for slew
     - 71 pins on 39 drivers, 36 swapped, 42 pins over after

411 cells were new, moved or resized, 1,184 nets of cells beside them were added, and
2,092 nets lost their wires. On the incremental global route, 15 of them still read over
320 ps at a load, most of them nets of the new buffers on S3's forward chains. A fresh
session on the stage's database read setup -10.4 ps (``ld0_data[223]``), then +7.8 ps,
hold +9.2 ps at FF and 42 slew pins.

Detailed route
--------------

The Makefile's route of the touched nets stopped twice at a pin without access point,
each time at a register that no changed cell stands beside, and the route of every net
took over:

.. list-table::
   :header-rows: 1

   * - Start
     - Result
   * - touched nets and neighbours, 8 threads
     - DRT-1231 at ``u_builder_spine.g_queue[0].u_queue.frag_data[248]``'s D pin in the
       second iteration, 56 minutes in (the pin where the eighth pass's ECO route stopped)
   * - the same, with that net cleared
     - DRT-1231 at ``u_load_port0.ld_addr[24]``'s SI pin in the third iteration, 50
       minutes in
   * - every signal net from its guides, 14 threads
     - converged: markers 28,751, 7,276, 5,936, 284, 26, 0 in 66 minutes, at a peak of
       34.0 GB

The two failed starts cost 106 minutes before the route of every net. The route of the
touched nets had stopped so on the eighth pass and in the first start of the ninth
pass's second form as well; the Makefile's fall-back to the route of every net is what
reaches a routed layout.

Sign-off
--------

``signoff run signoff/stlf.toml --record`` on this final layout (commit 11b08b3's flow),
figures from its reports:

.. code-block:: text

    OPEN  electrical  fail slew/func/SS: 40 pins over; worst wire29205/A 0.5047 ns (at most 0.32),
                      wire29255/A 0.5026 ns; 33 pins at TT, 32 at FF (shift the same)
    OPEN  slack       fail setup/func/SS: -0.014218 ns, u_builder_west.beat_slot[4] to
                      u_builder_west.g_queue[0].u_queue.frag_data[224]; 4 of 37820 endpoints
                      miss, by 0.02944 ns in all
    PASS  routing, drc, lvs, ir (0.56% VDD, 0.50% VSS), parasitics, power, mutants, gatesim, ...
    SIGNOFF OPEN stlf (not signed off): 27 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - Ninth pass, second form
     - Tenth pass
   * - Setup func SS
     - -8.8 ps, 8 endpoints (-32.7 ps in all)
     - -14.2 ps, 4 endpoints (-29.4 ps in all)
   * - Setup func TT, FF
     - +82.2, +113.3 ps
     - +53.7, +80.4 ps (``ld0_data[223]``)
   * - Hold SS, TT, FF (both modes)
     - +23.0, +16.5, +6.8 ps
     - +16.8, +15.6, +6.1 ps
   * - Shift setup SS
     - +5.66 ns
     - +5.71 ns
   * - Slew pins SS, TT, FF
     - 28, 23, 22
     - 40, 33, 32
   * - ``ld2_data[60]``: setup SS, hold FF
     - -8.8, +60.6 ps
     - +130.8, +9.6 ps
   * - S0 ``frag_age[7]``: setup SS
     - -2.8 ps
     - +51.8 ps
   * - S0 ``ring_in[12]``: hold FF
     - +12.0 ps
     - +29.0 ps
   * - IR drop VDD, VSS
     - 0.56%, 0.49%
     - 0.56%, 0.50%
   * - ``make top-rules``
     - trunks 889; padding, reserved tracks clean; 6.9% SLVT
     - trunks 895; padding, reserved tracks clean; 6.9% SLVT (5,239 of 75,532 cells),
       rows 29.9%

Every endpoint that the ECO's changes aimed at now meets its margin: the load port
inputs (the port budgets from the extracted clock tree), S0's fragment inputs (sizing to
20 ps) and S0's ring inputs (the 25 ps hold margin at slice pins). The four setup misses
and most slew misses are on nets that no ECO step changed and that the route of every
net routed anew: ``frag_data[224]``'s D pin now sees 0.453 ns of slew (0.378 ns on the
ninth pass), ``ld0_data[223]``'s 0.472 ns (not in the ninth pass's list), and drain landing
registers of S0 and S3 appear in the slew list for the first time. The route of every
net, which DRT-1231 forced, moved the misses rather than the ECO's steps.

The run's ``--record`` wrote these figures to ``runs/signoff.csv``, which therefore
holds the tenth pass's top and no longer the ninth pass's (setup -0.008782 ns, hold
0.006839 ns, 108.584 mW).

So this layout is not taken: the ninth pass's final layout stays the best routed
database, and the hand-off views are built on it. The ECO's changes stay in the flow,
since each met its own target; what must change is the route, so that the ECO's layout
keeps the wires of the nets that it did not touch.

The project's own checks on this layout (working folder):

.. code-block:: text

    make top-rules:        trunks: 895 MISSES (1,180 trunk nets on M6 and M7)
                           padding: clean; reserved_tracks: clean
                           cells: 75532 standard cells, 5239 SLVT (6.9%), utilization 29.9%
    make scan-shift-top:   SHIFT PASS 104 chains, 27796 bits compared; SCAN PASS
    flat timing, func SS:  setup WNS -14.2 ps, TNS -38.8 ps (frag_data[224], dr_data[246],
                           ld0_data[223] -10.0, stage_word[153], ld2_addr[43] -1.8);
                           S0 to S3's skid buffer clock gates +0.7 ps, inside the slice;
                           hold +18.6 ps; clk 397.8 to 475.0 ps, skew 77.2 ps;
                           clock pin slew at most 184.9 ps
    flat timing, func FF:  setup +70.8 ps; hold -1.6 ps at 3 landing registers of S2's
                           drain (u_drain.g_slice[2].g_landing.landing[9], from S2's drd_data)
    flat timing, shift SS: PASS (setup +5.72 ns, hold +18.6 ps)
    flat timing, shift FF: hold -1.6 ps, the same landing registers

Against the ninth pass, flat timing lost S0's skid buffer clock gates (-17.2 ps) and S0's
ring node (-5.0 ps at FF), the two misses that the slice pin margins aimed at. The
flat setup misses are sign-off's own. The new hold miss at FF is on a path out of S2
into the top's landing registers, where the top's view read +6.1 ps or more: the same
gap between the slice's view and flat timing, on the slice's outputs.

What is still open
------------------

* The route. The ECO's layout must keep the wires of the nets that it did not touch,
  so the route of the touched nets has to reach the pins that DRT-1231 stopped at
  (a register's D or SI pin one row away from a changed cell) without the route of
  every net. Before the next run, the pin access of every pin within a row of a
  changed cell has to be checked in the ECO's session, and those nets cleared with
  the touched ones.
* Slew: S3's forward chains keep 0.5 ns at their far loads after three attempts.
* The gap between the slice's timing views and flat timing, now at S2's drain
  outputs at FF (-1.6 ps). The views are characterized at a single input slew and
  clock latency, so a margin at the slice pins is the stand-in.

Hand-off views
--------------

``make views`` and ``make views-fault`` were run with ``VIEWS_TOP_DB`` naming the ninth
pass's final database (the best routed top) and the eighth pass's slice, with the flow
of commit 11b08b3:

.. code-block:: text

    LIBERTY CHECK PASS stlf_slice_slow, _typical, _fast: 1424 ports as in the netlist
    SDC CHECK PASS stlf_slice_func.sdc, stlf_slice_shift.sdc: 2 clocks
    ABSTRACT CHECK PASS stlf_slice
    LIBERTY CHECK PASS stlf_slow, _typical, _fast: 3469 ports as in the netlist
    SDC CHECK PASS stlf_func.sdc, stlf_shift.sdc: 2 clocks
    ABSTRACT CHECK PASS stlf
    views-fault: every bad input failed its check ("as expected", 12 runs)

This pass ran no ``make signoff`` from a clean checkout.
