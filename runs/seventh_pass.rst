Seventh pass: the top rebuilt against the closure findings
==========================================================

The top was rebuilt from synthesis to its final ECO layout in the working folder, with
the slice of the sixth pass (its layout unchanged, its timing views written again).
It is not a clean ``make signoff`` run: the stages ran one make target at a time, and
three of them were started again after a fault (below). The flow of the final layout
is that of commit 1759e19; the commits between it and 3d2cedb that change the top's
database are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Commit
     - Change and the finding that called for it
   * - 77ffa61
     - Each load port's sector register is gated by its registered ready instead of
       the port's valid (11 clock gating checks at -16.5 ps); the slice's timing
       views are characterized at a 60 ps input slew and carry it as their inputs'
       ``max_transition`` (flat timing -91.9 ps behind a 207 ps slew at S0's
       pins); each clock gate's scan enable moves onto one of 64 regional buffers
       (238 pins over 320 ps at SS); S1's grid keeps a 0.5 um north halo (VSS
       1.11% along the channel's first rail)
   * - d6e2f40
     - Hold buffers on the routed layout become a stage of ``make top-eco`` with a
       10 ps margin (112 ``ld3_data`` inputs at -11.4 ps at FF); slews are
       repaired 20% inside their limits
   * - 6aeacd6
     - The top's M9 straps go to a 5.4 um pitch, so that a VDD strap crosses every
       bank column of every slice (the slice fed only at the M9 crossings read
       1.68% on VDD at 10.8 um)
   * - 1759e19
     - The global route step legalizes repair buffers with the placement step's
       reach (DPL-0036)
   * - fb7e45d
     - The ECO route stage blocks the strip between the arm's rows and the notch edge
       on M2 to M4 and routes again the nets through it and the nets with route
       markers (below); scan enable group nets get names of their own

The top's flow ran from 09:53 to 14:50 UTC, with the restarts below. The slice's
sign-off was repeated beside it with ``--record`` on its unchanged layout, with the
feed points at the top's M9 crossings (runs/ir_budget.rst) and the slice's own bench
(runs/function_closure.rst): ``SIGNOFF PASS stlf_slice: 28 passed``.

Faults on the way
-----------------

* A change to the date of the top's functional constraints (a guard for the view
  writer, no change for the flow) made the flow start again from synthesis at the
  global route step. That run was stopped, and the stages were taken on from a copy
  of the constraints with the old date; synthesis to the tree were not repeated.
* The global route step stopped twice in the resizer's own legalization::

      [INFO DPL-0034] Detailed placement failed on the following 1 instances:
      [INFO DPL-0035]  wire35227
      [ERROR DPL-0036] Detailed placement failed.

  The buffer splits a net from the spine to the strip beside S1 and lay over S2,
  further from a free row than the stock reach of 27 um. The placement steps have a
  reach of 1,500 by 500 um, but the flow passes that setting to them only. Commit
  1759e19 gives the step the same reach, and the buffer was placed 65.1 um away.
  The M9 pitch change (commit 6aeacd6) was taken in at the same time, from the
  power grid step on.
* The detailed route ended after 49 iterations with two M3 spacing markers at
  (236.74, 149.75) um, between the net ``net35251`` and the notch's obstruction. Its
  global route ran 93 um west along the 1.3 um strip between the arm's top row and
  the notch edge. The ECO route stage now blocks that strip (commit fb7e45d).
* The scan enable group nets had the names of their buffers, so that the SPEF reader
  took their internal nodes for pins of those buffers (STA-1652, over 1,000 times).
  The ECO route stage renames them, and the tree step names them apart from now on.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's view)
   * - Placement
     - 835 slew violations repaired with 2,154 buffers, most of them for the slice
       inputs' 60 ps limit; 13 setup endpoints after placement repair
   * - Tree step
     - 658 clock gate copies; 752 clock gate scan enable pins on 64 buffers; setup
       from -742 ps at clock gate enables before repair to -1.2 ps, hold +9.6 ps
   * - Global route
     - overflow 0; 460 repair buffers; setup -148.4 ps at 381 endpoints repaired to
       +0.1 ps (the sixth pass: -156.9 to -52.1 ps); hold +10.0 ps with 289 buffers
   * - Detailed route
     - 58 min on 14 threads, peak 34.5 GB; violations 36,685 6,952 5,352 199 29 8
       7 6 6 2, then 2 to the end
   * - Setup ECO
     - setup -93.0 ps on the routed layout; 1,200 cells swapped to a faster
       flavour in two rounds, to +0.05 ps (the sixth pass: -89.2 to -26.3 ps)
   * - Hold ECO by flavour
     - hold -1.7 to +1.3 ps
   * - Hold ECO with buffers, first try
     - 114 endpoints under the 10 ps margin, 46 hold buffers, +7.8 ps; 285 nets
       routed again, among them 73 through the whole notch strip; the router's
       markers went 75,293 4,929 5,051 4,965 4,964, almost all in the strip, and
       the run was stopped
   * - Hold ECO with buffers, second try
     - the same 46 buffers, 218 nets routed again, among them the six through the
       0.16 um band; markers 249 31 34 4 4, then the process was killed by the
       kernel at 48.9 GB in its sixth iteration (the machine has 47 GB)

The final layout of this pass is therefore the one after the hold ECO by flavour,
without hold buffers and with the two markers of the detailed route. Commit 7c25f4c
splits the hold stage so that the router runs in a session of its own, with only
the database loaded (the route step alone peaked at 34.5 GB); it has not been run.

Sign-off of the top
-------------------

``signoff run signoff/stlf.toml --record -j 6`` on the final layout, with the pending
list of commit 4bd7c30 (written for the sixth pass). Its lines for the checks that
changed::

    FAIL  slack        33 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row stlf:slack:setup/func/SS: remove the row
            fail output_setup/func/SS: -0.015598 ns (at least 0), u_fw_port3.pin_data[234]$_DFF_P_/QN to fw3_data[234]; 13 of 1689 endpoints miss
            fail hold/func/FF: -0.009425 ns (at least 0), ld3_data[197] to u_load_port3.ld_data[197]$_DFF_P_/D; 33 of 37872 endpoints miss
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 147 pins over; worst u_drain.g_slice[3].g_landing.landing[241]$_DFF_P_/D 0.6949 ns (at most 0.32)
            fail slew/func/TT: 63 pins over; ... u_slice2/node_id[1] 0.3196 ns (at most 0.06)
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VSS: nothing fails under the pending row stlf:ir:drop/VSS: remove the row
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: net35251 and obstruction

The run ended::

    SIGNOFF FAIL stlf (not signed off): 25 passed; failed: routing, ir, slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The FAIL verdicts of slack and ir come from pending rows that no longer miss, and
that of routing from a miss that had no row. Commit 48ce76f's pending list removes
the first two and adds the third; the run was not repeated with it. The run wrote
the top's figures into runs/signoff.csv. Setup now meets in both modes at every
corner, and the static IR drop is 0.69% on VDD and 0.57% on VSS against 0.8% (the
sixth pass: 0.54% and 1.11%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Seventh pass
   * - setup, func, SS (registers and clock gates)
     - -16.5 ps at 11 clock gating checks
     - met
   * - output setup, func, SS
     - -1.1 ps at 1 output
     - -15.6 ps at 13 outputs (fw3_data)
   * - hold, FF
     - -11.4 ps at 112 endpoints
     - -9.4 ps at 33 endpoints (ld3_data)
   * - slew over the limit, SS
     - 238 pins, worst 540 ps (scan enable of clock gate copies)
     - 147 pins, worst 695 ps (S3's drain landing registers)
   * - IR drop, VDD and VSS
     - 0.54%, 1.11%
     - 0.69%, 0.57%
   * - router markers
     - 0
     - 1 in sign-off (2 in the router's report)
   * - SLVT share, rows used
     - 6.1%, 28.2%
     - 6.5%, 29.4%
   * - setup slack, func, SS, TT, FF (outputs included)
     - -16.5, +51.0, +89.4 ps
     - -15.6, +85.9, +110.5 ps
   * - hold slack, func, SS, TT, FF
     - +17.8, +7.4, -11.4 ps
     - +13.7, +8.3, -9.4 ps
   * - logic cells (sign-off's count), over both levels
     - 54,605
     - 53,699, 151,527
   * - clock latency, skew, port skew, clock pin slew at TT (sign-off)
     - 435 ps, 181 ps, 27.3 ps, 57.1 ps
     - 436 ps, 130 ps, 53.2 ps, 46.9 ps

The output setup miss is new. Port 3's forward registers stand in the spine and are
clocked from its middle region, and each output goes through an INVx1 (132 ps at SS
into 14 fF) and two buffers to the west pins. The plan puts those registers beside the
west pins. The slew misses at the drain's landing registers come from S3's drd_data
nets to the hub.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the final layout
   * - flat timing, func, SS
     - setup -8.3 ps (TNS -44.8 ps: fw3_data outputs, and four of S0's skid clock
       gate enables at -6.6 ps, where the sixth pass read -91.9 ps), hold +17.1 ps
   * - flat timing, func, FF
     - setup +102.0 ps, hold -14.7 ps (TNS -215 ps)
   * - flat timing, shift
     - setup +5.7 ns at SS, hold -14.7 ps at FF
   * - clock through the hierarchy
     - clk insertion 402.5 to 484.4 ps at SS (skew 82.0 ps), 259.8 to 340.1 ps at
       FF; inside each slice 257 ps at SS; clock pin slew at most 131.7 ps
   * - trunk report
     - 944 segments below M6 (M2 634, M3 161, M4 82, M5 67)
   * - padding, reserved tracks
     - clean (23,475 listed cells; 1,755 M7 tracks, 26,082 shapes)
   * - cells
     - 74,764 standard cells, 6.5% SLVT, 29.4% of the rows
   * - scan shift
     - SHIFT PASS, 104 chains, 27,796 bits
   * - hand-off views (``make views``)
     - every view built in 17 minutes and passed its check

The flat timing script judged only the clock limits until commit 33ef3dc, so its four
runs ended with FLAT CLOCK LIMITS PASS and exit status 0 although slack was negative.
It now fails on negative setup or hold slack, and run again in mode func at SS it
ends with FLAT TIMING FAIL.

Open
----

* Hold at FF: run the hold stage in its two-session form, then repeat the flow's
  route only if it still misses.
* Output setup at port 3: place the forward registers beside the west pins.
* Slew at S3's drain landing registers, and the router marker in the notch strip,
  which the same hold stage reroutes.
* Flat timing at S0's skid clock gates: close the slice at the 60 ps input slew that
  its views state (its own constraints still assume a BUFx4 driver).
* Trunk reports: enable the cut trunk guides and route both levels again.
* A clean ``make signoff`` of the closing commit.
