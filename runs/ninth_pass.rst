Ninth pass: the top's ECO without new nets, routed only where it changed
=========================================================================

The eighth pass's top ECO took setup from -72.6 ps (routed layout) to -134.6 ps and the
slew misses from 80 to 162 pins, behind the buffers of its slew repair
(runs/eighth_pass.rst). This pass changes the ECO stage and runs it again on the same
routed layout (the eighth pass's try 3, after the flavour ECOs for setup and hold), with
the same slice and its views. Every run below is in the working folder; the commits are
named with each.

ECO, first form (commit f47cbdc)
--------------------------------

What changed in ``flow/top/eco_route.tcl`` and ``flow/top/eco_route_detail.tcl``:

* The resizer's slew repair is gone from the ECO. Slew misses get the strongest driver of
  the same family and flavour that lowers the worst load slew of the net
  (``flow/top/slew_size.tcl``), so no net is added.
* The hold repair comes first (the resizer, then the stage's own hold buffers), the
  driver swaps after it: with the swaps first, the resizer's hold repair stopped with
  EST-0104 (inconsistent parasitics state), both when the swap was made by the resizer's
  ``replace_cell`` and when it was made in the database.
* The detailed route keeps the wires of every net that the ECO did not touch. Besides the
  nets of new and resized cells, it clears the nets of the cells that abut or nearly abut
  a changed cell in its row, since the eighth pass's route of the touched nets stopped
  with DRT-1231 at such a register pin. Where the router still stops at a pin without
  access point, the pin's net is cleared as well and the stage starts again from the same
  database, at most three times (``flow/top.mk``). It runs on eight threads.

In the flow's view (extracted wires of the routed layout, estimates for new nets):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, FF
   * - on entry (after the flavour ECOs)
     - -22.1 ps
     - -19.0 ps, 373 endpoints
   * - resizer's hold repair (125 buffers, RSZ-0064), then the stage's hold buffers (163)
     - -6.15 ps
     - +7.11 ps (21 endpoints between 0 and 10 ps)
   * - driver swaps: 99 pins over their limit at any corner on 58 drivers, 55 swapped
       (25 BUFx3 and 14 BUFx16f among them, mostly to BUFx24), 55 pins left
     - -0.99 ps
     - +7.11 ps

451 cells were new, moved or resized, 1,213 nets of cells beside them were added, 2,100
nets in all lost their wires. The detailed route took 3,526 nets without wires and
converged without a stop: markers 8,533, 390, 201, 8, 1, 1, 0 in 58 minutes on eight
threads, at a peak of 32.1 GB. So the route of the touched nets only is met on this
layout, and DRT-1231 did not come back.

``signoff run signoff/stlf.toml --record`` on this final layout (commit f47cbdc, 48
minutes to the DRC item):

.. code-block:: text

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 47 pins over; worst u_slice0/frag_age[0] 0.5242 ns (at most 0.06),
                             u_slice0/frag_valid 0.4632 ns (at most 0.06)
          fail slew/func/TT: 42 pins over; slew/func/FF: 41 pins over (shift the same)
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.052152 ns (at least 0), u_builder_spine.beat_offset[1][1]
                              to u_builder_spine.g_queue[1].u_queue.g_stage.stage_word[181];
                              13 of 37820 endpoints miss, by 0.2159 ns in all
    PASS  routing, drc, lvs, parasitics, power, mutants, gatesim, equiv, rtl, ...

Setup at TT and FF and hold at every corner in both modes pass. Against the eighth
pass: setup -134.6 ps at 77 endpoints to -52.2 ps at 13, slew 162 pins to 47.

**Why setup read -52.2 ps where the flow's view read -1.0 ps.** On the worst path the
net from ``place21183`` (swapped from BUFx6f to BUFx24) to ``_63422_`` takes 274 ps. The
swap made the router take the net again, and the new route lies on M2 to M5 only. The
same holds for every net that the stage routed again, as the global route guides of the
ECO show against those of the route step:

.. list-table::
   :header-rows: 1

   * - Net
     - Route step's guides (um)
     - ECO's guides (um)
     - Slew at SS
   * - S0's ``frag_valid`` (net26813)
     - M6 6, M7 129
     - M2 37, M3 101, M4 101, M5 38
     - 0.12 to 0.46 ns
   * - S0's ``frag_age[0]`` (net25744)
     - M2 59, M3 52, M4 24, M5 15, M6 39, M7 36
     - M2 77, M3 103, M4 41, M5 1
     - 0.42 to 0.52 ns
   * - ``place20941``'s net (net20940)
     - M2 18, M3 55, M4 57, M5 50, M6 31
     - M2 75, M3 26, M4 46, M5 104, M6 14
     -

The cause is the blockages of the reserved M7 tracks. The route step lifts them for its
global routes (the router counts each against the tracks beside it, a third of M7 at the
top) and puts them back for the detailed route; the ECO's incremental global route ran
with them in place. The same holds for the eighth pass's ECO, whose slew repair buffers
drove new nets that were routed the same way.

ECO, second form: the reserved track blockages lifted for its global route
---------------------------------------------------------------------------

The ECO now lifts the reserved track blockages before its incremental global route and
puts them back after it, with the same procedures as the route step
(``reserved_blockages_lift`` and ``reserved_blockages_restore`` in
``flow/common/rules_reports.tcl``). The rest of the stage is unchanged, and its flow's view
reads the same figures as the first form. The guides of the same nets:

.. code-block:: text

    net26813 (S0 frag_valid):   M4 13, M5 10, M6 11, M7 121
    net25744 (S0 frag_age[0]):  M3 4, M4 6, M5 16, M6 7, M7 83
    net20940:                   M4 73, M5 113, M6 46, M7 16

The detailed route (the stage of commit 5317861, whose two starts of the route of the touched nets commit 509d8d5 keeps, started by hand in the flow variant
``eco2`` and copied to ``eco`` for sign-off) stopped in its first start with DRT-1231 in
its second iteration, 45 minutes in, at ``u_intake.g_skid[0].value[56]``'s D pin, a hub
register with no changed cell beside it. Its net was added to the list, and the second
start, with that net cleared as well, converged: markers 8,027, 438, 237, 7, 2, 2, 0 in
54 minutes on eight threads, at a peak of 32.2 GB. The stage's script was edited while
the second start ran, and OpenSTA's ``source`` read the edited file's tail after the
script's last command (an error after ``write_db``); a session on the written database
found 174,956 fillers, no supply pin without a net and the design routed, and ran
``global_connect`` and ``check_placement`` again before the final report. Since then the
Makefile makes two starts of this form and then one route of every net.

``signoff run signoff/stlf.toml --record`` on this final layout (commit 509d8d5's flow):

.. code-block:: text

    SIGNOFF OPEN stlf (not signed off): 27 passed; open: slack, electrical
    OPEN  electrical  fail slew/func/SS: 28 pins over; worst wire29205/A 0.4981 ns (at most 0.32),
                      wire29255/A 0.4913 ns; 23 pins at TT, 22 at FF (shift the same)
    OPEN  slack       fail setup/func/SS: -0.008782 ns, ld2_data[60] to u_load_port2.ld_data[60];
                      8 of 37820 endpoints miss, by 0.03266 ns in all
    PASS  routing, drc, lvs, ir, parasitics, power, mutants, gatesim, equiv, rtl, ...
    figures: setup SS/TT/FF -8.8/+82.2/+113.3 ps, hold SS/TT/FF +23.0/+16.5/+6.8 ps (both
             modes), shift setup +5.66 ns at SS, power 108.58 mW, IR 0.56% VDD and 0.49% VSS,
             75,624 placed cells, wire 1.3851e6 um

.. list-table::
   :header-rows: 1

   * - Item
     - Eighth pass, routed, before the ECO
     - Eighth pass, after its ECO
     - Ninth pass, first form
     - Ninth pass, second form
   * - Setup func SS
     - -72.6 ps, 311 endpoints
     - -134.6 ps, 77 endpoints
     - -52.2 ps, 13 endpoints
     - -8.8 ps, 8 endpoints (-32.7 ps in all)
   * - Setup func TT, FF
     - met
     - -30.2 ps at TT
     - met (+33.9, +64.1 ps)
     - met (+82.2, +113.3 ps)
   * - Hold, both modes
     - -16.2 ps at FF, 101 endpoints
     - met (+9.2 ps)
     - met (+6.8 ps at FF)
     - met (+6.8 ps at FF, +16.5 at TT, +23.0 at SS)
   * - Slew pins at SS
     - 80 (worst 0.529 ns)
     - 162 (0.861 ns)
     - 47 (S0's frag_age[0] 0.524 ns against 0.06)
     - 28 (wire29205/A 0.498 ns)
   * - Routing, DRC, LVS
     - pass
     - pass
     - pass
     - pass
   * - IR drop VDD
     - 0.56%
     - 0.56%
     - 0.56%
     - 0.56% (VSS 0.49%)

The eight setup misses are load port 2 inputs, each behind two HB4xp67 hold buffers of
the resizer: on ``ld2_data[60]`` they take 254 ps at SS, against 25 to 30 ps of hold
needed at FF. The slew misses left are S3's forward chains in the channel between S2
and S3 (``wire29205``, ``wire29255``, ``wire29305``, the BUFx24 drivers that the stage
gave them did not reach 0.32 ns) and nets of the spine.

The project's own checks on this final layout (working folder):

.. code-block:: text

    make top-rules:    trunks: 889 MISSES (1,180 trunk nets on M6 and M7)
                       padding: clean; reserved_tracks: clean
                       cells: 75624 standard cells, 5201 SLVT (6.9%), utilization 29.9%
    make scan-shift-top:   SHIFT PASS 104 chains, 27796 bits compared; SCAN PASS
    flat timing, func SS:  setup WNS -17.2 ps (S0's skid buffer clock gate enables,
                           then ld2_data[60] at -14.9 ps), hold +18.6 ps;
                           clk 398.9 to 475.5 ps, skew 76.7 ps; clock pin slew 182.2 ps
    flat timing, func FF:  setup +105.3 ps, hold -5.0 ps (S0's ring node, config1[12]);
                           clk 256.2 to 330.8 ps, skew 74.5 ps
    flat timing, shift SS: PASS (setup +5.65 ns, hold +18.6 ps)
    flat timing, shift FF: hold -5.0 ps (S0's ring node)

The flat setup miss at S0's skid buffer clock gates fell from -135.7 ps (first form) to
-17.2 ps, since S0's ``frag_valid`` and ``frag_age[0]`` inputs are on M7 again.

A clean-clone run of ``.ci/run`` with an empty HOME passed on commit 509d8d5 in 28 min
24 s, beside the second form's route.

A wider channel between S2 and S3, judged at global route
---------------------------------------------------------

The slew misses on S3's forward buses (``wire29255`` to ``wire29307``, up to 0.53 ns on
the routed layout before the ECO) come from nets that leave S3's west edge into the 10 um
channel between S2 and S3. On the routed layout the chain from the pin to the
forward register of port 3 is 291.5 um long on average (298 nets), against about 200 um
of Manhattan distance; ``net29255`` runs up the channel to the notch edge, east along it,
down over S3 on M7 and west along the spine (358 um for a 71 x 58 um box). A trial widened
the channel to 24 um (S3 13.8 um further east, ``ring_out`` pins kept inside the die) in
a worktree, from synthesis to global route on four threads. At global route, against the
eighth pass's try 3:

.. list-table::
   :header-rows: 1

   * - Item
     - Eighth pass (10 um)
     - Trial (24 um)
   * - total global route wire, before repair
     - 1,540,574 um
     - 1,589,393 um
   * - overflow
     - 0
     - 0
   * - slew misses found by the repair
     - 612
     - 759
   * - setup before / after the repair (30% of the endpoints)
     - -166.9 / -32.3 ps, TNS -7.33 ns
     - -168.8 / -30.7 ps, TNS -7.58 ns
   * - guides of S3's forward chains, mean
     - 331.0 um
     - 343.5 um

The wider channel did not shorten the forward chains at global route and left setup
where it was, and it added slew misses, since S3's own buses to the spine grew longer.
It is not taken; the trial's database stays out of the flow.

Open
----

* Top setup at SS: -8.8 ps at 8 load port 2 inputs behind the resizer's hold buffers
  of the ECO. The flow's view of the ECO read the same paths as met; the next step is
  to let the stage's own hold buffers (which keep a setup guard at SS) take these
  endpoints in place of the resizer's, or to read the resizer's buffers against the
  SS setup slack after the route.
* Top slew at SS: 28 pins, S3's forward chains and spine nets.
* Flat timing: setup -17.2 ps at SS, hold -5.0 ps at FF (S0's ring node).
* Trunk reports: slice 421, top 889.
* Mutant 11.
* A clean ``make signoff`` and release 1.0: the stage times of a full run (about
  7 h 30 min) exceed a session; none has been made of this commit.
