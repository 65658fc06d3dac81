Eleventh pass: a second ECO round on sign-off's extraction
=========================================================

The tenth pass's layout (runs/tenth_pass.rst) missed setup by -14.2 ps at SS at four
endpoints and the slew limit at 40 pins, after a route of every net that DRT-1231 had
forced. This pass adds a second ECO round to the flow, run on that routed layout (flow
variant ``eco3`` of the tenth pass, the layout that the first round of the flow of
commit 11b08b3 gives), and reads it on sign-off's own extraction of that layout rather
than the flow's. The runs are in the working folder, flow variant ``eco11``; the
Makefile now runs the first round in the flow variant ``eco1`` and the second in
``eco``, whose final database sign-off reads.

Why the first round left the slew misses
----------------------------------------

A session that reads sign-off's extraction of the tenth pass's layout (its parasitics
folder, one SPEF a corner, no placement estimate) read setup at -14.22 ps, TNS -29.99 ps
and hold +6.05 ps at FF, equal to sign-off's figures, and the same 40 pins over their
limit. The worst nets are long single-load nets, routed far beyond the box of their pins:

.. code-block:: text

    net       driver                        hpwl (um)  routed (um)  worst load slew (ns)
    net29205  wire29206 BUFx24 (S2-S3 gap)      118.0        324.1   0.505 at wire29205/A
    net29255  wire29256 BUFx24                  130.0        359.4   0.503
    net29305  wire29306 BUFx24                  118.0        364.5   0.483
    net35879  wire35880 BUFx16f (hub)           174.6        280.7   0.472 at ld_data[223]
    _18668_   _76194_ OA21x2                     85.9        209.0   0.453 at frag_data[224]
    net21182  place21183 BUFx24, 8 loads         99.5        240.9   0.393

The resizer's ``repair_design``, which the first round runs on the nets over their limit,
buffers a net by the placement estimate of its wire, which for these nets is the box
of the pins and is within the limit; so it left them. Stronger drivers do not reach the
limit either (ninth pass). What these nets need is a repeater along the wire.

What the second round does
--------------------------

``flow/top/eco_slew.tcl``, on the first round's final database, with sign-off's
extraction of it (``signoff run signoff/stlf.toml -D variant=eco1 --only parasitics``,
in a folder of its own):

* every net with a load over its limit gets one repeater (two where its routed wire is
  280 um or longer) of the driver's flavour, BUFx12f, on the line from the driver to
  the centre of its loads, legalized among locked cells;
* a slice input over its 60 ps limit gets a BUFx6f beside the pin where setup allows;
* the nets of the new cells, of the cells abutting them in their row and of any wire
  on M1 to M2 over them lose their wires; the global route follows the edits
  incrementally (started after the edits, it left the new nets without routes:
  EST-0005 on the first start) and the router takes the cleared nets only;
* then, on sign-off's extraction of that routed layout, ``flow/top/eco_setup_vt.tcl``
  swaps cells on paths under 5 ps of setup at SS to a faster flavour of the same
  footprint, where the hold slack at the cell's outputs at FF keeps 5 ps or gets no
  worse. No estimate is made in that session, so every net keeps its extracted wire;
  the swaps need no new route, only a new GDS. Cells with a clock on a pin are left: on
  a trial on the tenth pass's layout the loop swapped a clock buffer of the hub's tree,
  which moves the register that the port budgets count from.

The Makefile's route of the touched nets now starts up to four times while each stop
at DRT-1231 comes within 20 minutes, clearing the stopped pin's net each time, before
it falls back to the route of every net.

First run (flow variant eco11): the round without the slice output hold step
----------------------------------------------------------------------------

On sign-off's extraction of the tenth pass's layout (that run's parasitics folder), the
stage found 40 pins over their limit on 24 nets and one slice input (S2's
``frag_data[249]``, 60.7 ps against 60). It made 29 cells: 28 BUFx12f repeaters (two
each on net29205, net29255 and net29305, routed over 319 to 360 um) and one BUFx6f
beside the slice pin. 240 nets lost their wires: those of the new cells, 111 of cells
abutting them and 74 with wires on M1 to M2 over them. On the incremental global route,
in the flow's estimate, the worst load slew of those nets was 286.6 ps (net36289), all
under the 320 ps limit.

Where the legalizer could not put a repeater on the line, because the line crosses a
slice, it took the nearest free row at the slice's edge: the repeaters of the nets from
the hub to load port 0's registers between S1 and S0 stand at S1's south edge, and one
of them (``eco_slew_8``, on ``_18668_``) next to its driver.

.. list-table::
   :header-rows: 1

   * - Route start
     - Result
   * - 1, touched nets, 8 threads
     - DRT-1231 at ``u_builder_west.g_queue[1].u_queue.g_direct.spare_word[195]``'s SE pin,
       in the 0th iteration, 3 minutes in (a register 19 um from the nearest new cell)
   * - 2, the same with that net cleared
     - converged: markers 3,092, 127, 59, 10, 4, 4, 0 in 37.5 minutes, peak 33.5 GB

Sign-off's extraction of that routed layout (``--only parasitics``, 4 minutes) read
setup -10.0 ps at SS (``dr_data[246]``, TNS -13.4 ps), hold +6.05 ps at FF and no pin
over its slew limit. The flavour swaps (margin 5 ps) changed 6 cells, among them
``_56475_`` OA21x2 R to L (``dr_data[246]`` -10.0 to -1.7 ps) and ``place21277`` BUFx6f L
to SL (to +5.7 ps).

``signoff run signoff/stlf.toml -D variant=eco11`` on that final layout:

.. code-block:: text

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row stlf:electrical:slew/*: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/*: nothing fails under the pending row stlf:slack:setup/func/*: remove the row
    FAIL  record       19 of 20 items passed
            fail setup_slack_ns: 0.005652, recorded as -0.014218 (within 0.0182)
    PASS  routing, drc, lvs, ir, parasitics, power, gatesim, equiv, rtl, ... (27 passed)
    SIGNOFF FAIL stlf (not signed off): 27 passed; failed: slack, electrical, record

Every timing and electrical item passed; the run failed only on the two pending rows,
which no longer had a miss under them, and on runs/signoff.csv, which held the tenth
pass's figures. Its figures: setup +5.7 / +123.6 / +153.3 ps at SS / TT / FF, hold
+16.7 / +15.6 / +6.1 ps, shift setup +5.71 ns at SS, IR drop 0.557% VDD and 0.495% VSS,
DRC 0, 75,561 placed cells, 108.57 mW. The two rows are removed from signoff/pending.

The project's checks on that layout:

.. code-block:: text

    make top-rules:        trunks: 895 MISSES; padding, reserved tracks clean;
                           75,561 standard cells, 5,249 SLVT (6.9%); utilization 29.9%
    flat timing, func SS:  setup -1.7 ps at ld2_addr[43]; hold +18.6 ps;
                           clk 397.8 to 474.9 ps, skew 77.2 ps; clock pin slew at most 184.7 ps
    flat timing, func FF:  setup +143.8 ps; hold -1.5 ps at 3 landing registers of S2's drain
    flat timing, shift SS: PASS;  shift FF: hold -1.5 ps, the same registers

Flat timing was run a second time with sign-off's extraction at both levels in place of
the flow's (FLAT_TOP_SPEF, FLAT_SLICE_SPEF): the same -1.7 ps and -1.5 ps. So the two
flat misses are not the flow's extraction:

* ``ld2_addr[43]`` (+5.3 ps in sign-off): flat timing counts the port budgets from the
  register nearest the mean arrival of all 42,284 registers, one inside S2 at 472.8 ps,
  where sign-off counts from one of the top's, about 7 ps earlier.
* ``u_drain.g_slice[2].g_landing.landing[9]`` and two more, fed from S2's ``drd_data``
  registers (clocked at 264.1 ps) and clocked at 325.8 ps: the top's view of S2 read
  hold at +12.2 ps at FF on the tenth pass's layout, flat timing -1.5 ps, a gap of
  13.7 ps on the slice's outputs.

Both are now in the round: a 10 ps setup margin for the flavour swaps (second run), and
hold buffers to 20 ps in the top's view on paths out of a slice (third run).

Second run (flow variant eco11b): the swaps again with a 10 ps margin
---------------------------------------------------------------------

The first run's six swaps were undone on its final database (the log lists each), and
the swap stage ran again on the same routed layout and sign-off extraction with a 10 ps
setup margin: 15 cells, among them ``input728`` BUFx2 R to L on ``ld2_addr[43]`` (+5.3 to
+16.0 ps, hold at its output 53.1 to 49.9 ps) and ``input725``, ``input782`` and
``input1129`` on other load port 2 inputs. In the stage's own reading: setup +10.8 ps at
SS, hold +6.05 ps at FF, no slew pin over its limit. No wire changed; the stage wrote a
new final database and GDS.

``signoff run signoff/stlf.toml -D variant=eco11b --record`` (signoff/pending without the
two rows):

.. code-block:: text

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst u_drain.g_slice[0].g_direct.g_entry[0].value[41]$_DFF_P_/D
            0.3183 ns (at most 0.32); slice pins at TT and FF: worst u_slice3/ld_data[1] 0.0513 ns (at most 0.06)
    PASS  slack        36 of 36 items passed
            setup/func/SS 0.010801 ns, beat_offset[2][1] to g_queue[1].u_queue.g_stage.stage_word[194]
            hold/func/FF 0.006108 ns, ld2_data[66] to u_load_port2.ld_data[66]
    PASS  drc (2,696 s into the run), lvs, routing, ir, clocks, power, gatesim, equiv, rtl, mutants, ...
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Tenth pass (the round's input)
     - Eleventh pass, eco11b
   * - Setup func SS, TT, FF
     - -14.2, +53.7, +80.4 ps
     - +10.8, +123.6, +153.3 ps
   * - Hold SS, TT, FF (both modes)
     - +16.8, +15.6, +6.1 ps
     - +16.7, +15.6, +6.1 ps
   * - Shift setup SS
     - +5.71 ns
     - +5.71 ns
   * - Slew pins over the limit, SS / TT / FF
     - 40 / 33 / 32 (worst 0.505 ns)
     - 0 / 0 / 0 (worst 0.318 ns at SS)
   * - IR drop VDD, VSS
     - 0.56%, 0.50%
     - 0.557%, 0.495%
   * - Clock at SS: mean register arrival, port skew
     - not read for this table
     - 431.4 ps, 39.9 ps (at most 45.5)
   * - Cells, power
     - 75,532, 108.57 mW
     - 75,561, 108.57 mW
   * - Routing, DRC, LVS
     - pass
     - pass (0 router markers, 0 DRC)

The top passed sign-off on this layout. Its --record wrote runs/signoff.csv, which the
third run's --record then replaced.

The project's checks on the eco11b layout (working folder):

.. code-block:: text

    make top-rules:        trunks: 895 MISSES; padding, reserved tracks clean;
                           75,561 standard cells, 5,251 SLVT (6.9%, at most 28%)
    make scan-shift-top:   SHIFT PASS 104 chains, 27796 bits compared; SCAN PASS
    flat timing, func SS:  PASS, setup +0.7 ps (ld2_addr[43]), hold +18.6 ps;
                           clk 397.8 to 474.9 ps, skew 77.2 ps; ring_clk 324.5 to 478.6 ps;
                           clock pin slew at most 184.7 ps
    flat timing, func FF:  FAIL, hold -1.5 ps (TNS -2.3 ps) at landing[9], landing[76],
                           landing[8] of S2's drain; setup +143.8 ps;
                           clk 256.0 to 331.0 ps, skew 75.0 ps
    flat timing, shift SS: PASS;  shift FF: hold -1.5 ps, the same registers
    make views, views-fault (VIEWS_TOP_DB naming this layout):
                           LIBERTY CHECK PASS stlf_slow, _typical, _fast: 3469 ports;
                           stlf_slice_*: 1424 ports; SDC CHECK PASS (4 files, 2 clocks);
                           ABSTRACT CHECK PASS stlf, stlf_slice; 12 faults failed as expected

Third run (flow variant eco12): the round as committed, with the slice output hold step
----------------------------------------------------------------------------------------

The flow of commit 98254ee: the stage of the first run with hold buffers on paths out
of a slice to 20 ps in the top's view, and the flavour swaps with a 10 ps margin, again
on the tenth pass's layout and sign-off's extraction of it. Two earlier starts of the
stage stopped in its own session: a path's properties read after the repeaters stopped
it with an assertion in the timer's vertex table, and setup slacks read between path
figures freed the paths (segmentation fault); the stage now reads every path figure
first, before any edit. With the 12 ps margin that the stage first had, no endpoint
qualified: the top's view reads ``landing[9]`` at +12.2 ps.

.. code-block:: text

    eco slew: 40 pins over their slew limit on sign-off's extraction
    eco slew: 29 cells made, 1 of them beside slice inputs
    eco slew: u_drain.g_slice[2].g_landing.landing[9]$_DFF_P_/D from u_slice2, hold 12.2 ps, setup 632.4 ps: HB1xp67_ASAP7_75t_R
    eco slew: u_drain.g_slice[2].g_landing.landing[8]$_DFF_P_/D from u_slice2, hold 12.8 ps, ...
    eco slew: ... landing[76] 13.4 ps, landing[84] 14.5 ps, landing[27] 15.4 ps
    eco slew: 5 endpoints of paths out of a slice under 20 ps of hold at FF, 5 hold buffers
    eco slew: 111 nets of cells beside the new ones and 91 nets with wires over them to route again
    eco slew: 267 nets to route again

The route stopped once more at the same pin, ``spare_word[195]``'s SE, three minutes in,
and converged on the second start: markers 3,361, 127, 59, 9, 4, 0 in 37.5 minutes, peak
32.9 GB. Sign-off's extraction of the routed layout read setup -18.1 ps at SS (the new
routes differ from the first run's), hold +6.06 ps and no slew pin over its limit; the
swaps changed 17 cells (``_56695_`` OA21x2 R to L: -18.1 to -8.3 ps; ``eco_slew_4``
BUFx12f L to SL; the load port 2 input buffers as in eco11b), to +10.1 ps.

``signoff run signoff/stlf.toml -D variant=eco12 --record`` (signoff/pending without the
setup and slew rows):

.. code-block:: text

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.010108 ns, beat_offset[2][1] to g_queue[1].u_queue.g_stage.stage_word[24]
            setup/func/TT 0.1055 ns, setup/func/FF 0.13442 ns (ld0_data[223])
            hold/func/SS 0.01634 ns, hold/func/TT 0.015596 ns, hold/func/FF 0.006187 ns (ld2_data[66])
    PASS  electrical   13 of 13 items passed
            slew/func/SS 0 pins over; worst g_direct.g_entry[0].value[41] D 0.3183 ns (at most 0.32)
    PASS  ir           drop/VDD 0.557 %, drop/VSS 0.495 % (at most 0.8)
    PASS  clocks       port_skew/func/SS/clk 0.039889 ns (at most 0.04545); clock pin slew at TT 47.2 ps
    PASS  drc, lvs, routing, parasitics, power, gatesim, equiv, rtl, mutants, sdc, ...
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS stlf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks on this layout:

.. code-block:: text

    make top-rules:        trunks: 895 MISSES; padding, reserved tracks clean;
                           75,566 standard cells, 5,254 SLVT (7.0%, at most 28%)
    make scan-shift-top:   SHIFT PASS 104 chains, 27796 bits compared; SCAN PASS
    flat timing, func SS:  PASS, setup +0.7 ps (ld2_addr[43]), hold +18.6 ps;
                           clk 397.8 to 474.9 ps, skew 77.2 ps; ring_clk 324.5 to 478.4 ps,
                           skew 153.9 ps; clock pin slew at most 184.1 ps
    flat timing, func FF:  PASS, setup +124.8 ps, hold +3.2 ps (S2's drd_data[59] to its
                           landing register); clk 256.0 to 331.0 ps, skew 74.9 ps
    flat timing, shift SS: PASS;  shift FF: PASS, hold +3.2 ps
    make views, views-fault (VIEWS_TOP_DB naming this layout):
                           LIBERTY CHECK PASS stlf_slow, _typical, _fast: 3469 ports;
                           stlf_slice_*: 1424 ports; SDC CHECK PASS (4 files, 2 clocks);
                           ABSTRACT CHECK PASS stlf, stlf_slice; 12 faults failed as expected

This is the final layout: it is the round of the committed flow, and it passes flat
timing as well. It is copied to the flow variant ``eco`` in the working folder (the
tenth pass's layout to ``eco1``, the ninth pass's to ``eco9``), runs/signoff.csv holds
this run's figures, and the block picture is drawn from it. The flat timing row is
removed from signoff/pending.

.. list-table::
   :header-rows: 1

   * - Item
     - Tenth pass (the round's input)
     - Eleventh pass, final (eco12)
   * - Setup func SS, TT, FF
     - -14.2, +53.7, +80.4 ps
     - +10.1, +105.5, +134.4 ps
   * - Hold SS, TT, FF (both modes)
     - +16.8, +15.6, +6.1 ps
     - +16.3, +15.6, +6.2 ps
   * - Shift setup SS
     - +5.71 ns
     - +5.71 ns
   * - Slew pins over the limit, SS / TT / FF
     - 40 / 33 / 32 (worst 0.505 ns)
     - 0 / 0 / 0 (worst 0.318 ns at SS)
   * - Flat timing, func SS setup / FF hold
     - -14.2 / -1.6 ps
     - +0.7 / +3.2 ps
   * - IR drop VDD, VSS
     - 0.56%, 0.50%
     - 0.557%, 0.495%
   * - Cells, SLVT, power
     - 75,532, 6.9%, 108.57 mW
     - 75,566, 7.0%, 108.57 mW
   * - Trunk segments below M6
     - 895
     - 895
   * - Routing, DRC, LVS
     - pass
     - pass (0 router markers, 0 DRC)

The slice
---------

The slice is unchanged (eighth pass). ``signoff run signoff/stlf_slice.toml`` on commit
dece23a, in a folder of its own, gave ``SIGNOFF PASS stlf_slice: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``.

What is still open
------------------

* The trunk reports: 895 segments below M6 at the top, 421 below M5 in the slice.
* Top mutant 11 (signoff/pending).
* The route of the touched nets stops at DRT-1231 at ``spare_word[195]``'s SE pin,
  19 um from the nearest new cell, in every start of this pass; the Makefile's second
  start clears that net and converges. Why the router loses that pin's access point in
  an incremental route is not known.
* Margins are thin where they pass: slew 1.7 ps under the limit at its worst pin, flat
  setup +0.7 ps at SS, flat hold +3.2 ps at FF.
* No clean ``make signoff`` of this commit: with the second round the stages add up to
  about 9 h, more than a session.
