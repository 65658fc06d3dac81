Sixth pass: both levels rebuilt from a clean checkout
=====================================================

``make signoff`` ran in a fresh clone of commit 3d2cedb with an empty build folder:
the slice and the top from RTL to GDS, the sign-off command on each level, and the
project's own checks. It is the first pass whose top carries the fragment builder
round (runs/top_size_second.rst), the synthesis hook that keeps the builders' register
names (commit c0f9b44), the scan enable repair after the tree (commit f4f835d) and the
threshold-voltage hold stage of the ECO (commit 6b05b97).

The whole target took 4 h 57 min of wall time on 15 cores (03:43 to 08:40 UTC).
The slice's detailed route now takes fourteen threads (it took six before), so the
slice layout differs from the one of runs/slice_eco.rst. An earlier clean run, cut off
with its machine, had reproduced the slice's synthesis and placement databases
exactly.

One fault of the target was found: make stops at the first failing goal, so the scan
shift simulations after a failing rules report were skipped at both levels. Commit
3683e9a fixes that after this run. The scan shift simulations were run by hand
afterwards, with the same targets on the same databases (``make scan-shift-slice
scan-shift-fault scan-shift-top``). The top's sign-off inside the target read the
pending list of commit 3d2cedb, whose rows no longer matched the new layout (the RTL
comparison now passes, the IR drop now fails), so it ended with SIGNOFF FAIL; the
run with ``--record`` below used the corrected list.

An earlier attempt at a sixth pass, on the fifth pass's RTL with the flow of commit
feaed24, was cut off with the machine during detailed routing. At iteration 49 of 64
two violations were left, both M2 spacing between the net ``scan_in[86]`` and an
obstruction near (149.75, 161.03) um. It left no database. This pass routed without
that marker.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (flow's view)
   * - Synthesis
     - 26,027 cells, 6,694 registers
   * - Tree step
     - 1,619 hold buffers; setup -6.5 ps, hold +10.0 ps
   * - Global route
     - overflow 0; 229 setup and 615 hold endpoints repaired
   * - Detailed route
     - 77 min on 14 threads, peak 16.0 GB; violations after each iteration
       13,486 2,631 2,396 94 8 4 2 2 0
   * - Threshold-voltage ECO
     - 94 cells; setup -32.7 to +0.2 ps, hold +4.0 ps

Sign-off of the slice (``signoff run signoff/stlf_slice.toml``, inside the target)::

    SIGNOFF PASS stlf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The whole run repeated in the working folder with ``--record`` ended ``SIGNOFF PASS
stlf_slice: 27 passed``, the lock check among them, and wrote the slice's figures of
this pass into runs/signoff.csv.

Setup +0.2 ps at SS, hold +4.0 ps at FF, +10.2 ps at TT and +14.0 ps at SS; clock
latency 262 ps, skew 37 ps, port skew 22.9 ps, clock slew 37.5 ps; IR drop 1.06%
(bar 1.2%); 20.0 mW; 0 DRC; 32,372 placed cells. The lock check is not applicable in
a clone outside the project's working folder, which has no lock beside it.

Own checks of the slice: rules reports (``make slice-rules``) with padding and reserved
tracks clean, SLVT 2,304 of 32,372 cells (7.1%), rows 58.3% used, and 476 trunk
segments below M5 beyond the pin access wires (467 on the earlier layout). Scan shift
(``make scan-shift-slice``): SHIFT PASS, 16 chains, 4,258 bits; the fault run failed
each broken netlist as it must.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass
     - Sixth pass
   * - Synthesis: sign-off's cell count
     - 60,898 (fourth pass netlist)
     - 54,605
   * - Placement repair
     -
     - 18 setup endpoints, 402 hold buffers
   * - Tree step: hold endpoints, hold buffers
     - 2,277, 4
     - 2,242, 986
   * - Tree step: setup, hold
     - -0.9 ps, +8.9 ps
     - -2.0 ps, +9.4 ps
   * - Global route: overflow, wire length
     - 0, 1,548,587 um
     - 0, 1,488,770 um
   * - Global route: setup before and after repair; hold buffers
     - -39.4 ps (1); 228
     - -156.9 to -52.1 ps (463 endpoints); 276
   * - Detailed route
     - 45 min, 0 violations, peak 34.0 GB
     - 57 min, 0 violations, peak 33.1 GB
   * - Threshold-voltage ECO, setup
     - 2,357 cells, -86.8 to -50.7 ps
     - 1,280 cells, to -26.3 ps
   * - Threshold-voltage ECO, hold
     - (not in the flow)
     - 52 cells, -1.4 to +1.4 ps

Detailed route violations after each iteration::

    27,002  5,969  4,706  229  26  0

Sign-off of the top
-------------------

The run inside the target ended::

    SIGNOFF FAIL stlf (not signed off): 23 passed; failed: rtl, ir, record; open: size, slack, electrical

``rtl`` failed only on its pending row, which no longer had a miss under it: the
final netlist now matches the RTL register by register. ``record`` failed because the
figures of runs/signoff.csv were the fifth pass's. The pending list was then corrected
(the RTL row removed, an IR row added, every figure updated) and the whole run
repeated in the working folder with ``--record``, which wrote the figures of this
pass into runs/signoff.csv. It ended::

    SIGNOFF OPEN stlf (not signed off): 25 passed; open: size, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both runs gave the same figures and the same result for every other check.

.. list-table::
   :header-rows: 1

   * - Check
     - Fifth pass (ECO layout)
     - Sixth pass (ECO layout)
   * - setup/func/SS
     - -50.7 ps, 1 endpoint
     - -16.5 ps, 11 endpoints, -108 ps in all
   * - output_setup/func/SS
     - -25.4 ps, 9 endpoints
     - -1.1 ps, 1 endpoint
   * - hold, FF
     - -18.8 ps, 66 endpoints
     - -11.4 ps, 112 endpoints, -659 ps in all
   * - hold, TT and SS
     - -9.9 ps at TT (3); SS met
     - +7.4 ps at TT, +17.8 ps at SS (met)
   * - electrical: slew at SS (limit 320 ps)
     - 559 pins over, worst 1,617 ps
     - 238 pins over, worst 540 ps
   * - ir (bar 0.8%)
     - 0.62% VDD, 0.71% VSS
     - 0.54% VDD, 1.11% VSS (miss)
   * - rtl
     - 4,248 registers and 4 macro inputs not matched
     - pass
   * - size (bar 48,000)
     - 60,898 cells
     - 54,605 cells
   * - mutants
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 11, 97, 102)
   * - coverage
     - lines 100%, branches 99.7%
     - lines 100%, branches 99.7% (374 of 375)
   * - drc, lvs, routing, gatesim, equiv, sdc, crossings, clocks, power
     - pass
     - pass

Other figures of the run: 70,816 placed cells, 12,013 um2 of cells on a core of 449.3 x
299.5 um, 1,340,725 um of wire, 105 mW, clock pin slew 57.1 ps at TT (limit 60 ps),
port skew 27.3 ps.

The setup misses are all clock gating checks: the input ``ld0_valid`` runs through an
AND2 into the enables of load port 0's sector clock gate copies. The tree clocks those
copies 131 ps ahead of the register that the input budget refers to, so the budget of
half a cycle leaves 16 ps too little. The spine builder's stage words, the worst path
of the fifth pass, now meet.

The hold misses at FF are all ``ld3_data`` inputs into load port 3's data registers,
each through one hold buffer and one input buffer, both already of the slowest
flavour (R), so the threshold-voltage hold stage could not take them. A hold buffer
more on each needs the hold stage on the routed layout (``make top-eco-hold``), which
costs a whole detailed route.

The IR miss lies along one row. Every pin over 0.8% sits on the VSS rail at y = 206.28
um, between x = 20 and 100 um: the first row of the channel above S1, whose edge lies
at 205.09 um. The slice grid's north halo of 1.2 um reaches 206.29 um and so keeps the
top's M5 straps off that rail, which is fed from the channel's ends only. The fifth
pass had the same grid and passed at 0.71%; it had fewer cells on that row. The next
pass needs a north halo below 1.19 um, or that row kept free of cells.

Own checks of the top
---------------------

* Rules reports (``make top-rules``): padding and the reserved M7 tracks clean, SLVT
  4,335 of 70,816 cells (6.1%), rows 28.2% used, and 923 trunk segments below M6 beyond
  the pin access wires (897 on the fifth pass).
* Scan shift simulation (``make scan-shift-top``, by hand after the target):
  SHIFT PASS, 104 chains traced with 43,726 flops, 27,796 bits compared (simulation
  888 s).
* Flat timing through both levels (``make flat-timing``, final SPEF of each level)::

      SS: setup WNS -91.9 ps, TNS -1803.4 ps; hold WNS +13.5 ps
          clk 42284 register clock pins, insertion 401.2 to 482.9 ps, skew 81.7 ps
          ring_clk 1476 register clock pins, insertion 297.3 to 478.6 ps, skew 181.3 ps
          clock pin slew: worst 149.1 ps at clock_split_68/A, 0 pins over 320 ps
          slices: insertion inside each 257.2 to 257.9 ps
      FF: setup WNS +81.3 ps; hold WNS -7.0 ps, TNS -74.2 ps
          clk insertion 250.1 to 338.8 ps, skew 88.8 ps
      FLAT CLOCK LIMITS PASS at both corners (clk: insertion at most 595 ps, skew
      within 100 ps)

The flat setup misses, all 11, end at S0's skid buffer clock gate enables, from the
west builder's ``frag_valid``. The top drives that slice input through a BUFx2 onto a
36.5 fF wire, so the pin sees 207 ps of slew, and S0's first hold buffer then takes
193 ps. The slice's timing view gives the pin a scalar setup constraint (325.8 ps),
taken at one input slew, so the top's sign-off, which reads the view, does not see the
slow edge. A slew limit on the slices' input pins in the top's constraints, or views
whose constraints follow the input slew, would close that gap. The flat hold misses at
FF are S2's ``drd_data`` into the drain's landing registers (-7.0 ps) and the
``ld3_data`` inputs (-4.3 ps).

Report excerpts
---------------

Top, final congestion report of global route (5_1_grt.log)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1172355        436020           37.19%             0 /  0 /  0
    M3             1515150        518573           34.23%             0 /  0 /  0
    M4             1189038        446427           37.55%             0 /  0 /  0
    M5             1111078        367060           33.04%             0 /  0 /  0
    M6             1134970        361767           31.87%             0 /  0 /  0
    M7             1476745        178452           12.08%             0 /  0 /  0
    Total          7599336       2308299           30.38%             0 /  0 /  0

Top, sign-off's worst setup path at SS (timing/func/SS/setup.rpt, data part and end)::

    0.5000    0.9694 v input external delay
    0.0076    0.9770 v ld0_valid (in)
    0.0204    0.9973 v wire6441/Y (BUFx12f_ASAP7_75t_SL)
    0.0553    1.0526 v rebuffer21983/Y (BUFx10_ASAP7_75t_SL)
    0.1336    1.1863 v _86715_/Y (AND2x6_ASAP7_75t_SL)
    0.0113    1.1976 v u_load_port0.u_icg_sector.u_cell_copy12/ENA (ICGx1_ASAP7_75t_SL)
              1.2467 ^ u_load_port0.u_icg_sector.u_cell_copy12/CLK (clock at the gate)
    -0.0270   clock uncertainty, -0.0386 library setup time
              -0.0165 slack (VIOLATED)

Flat timing, worst setup path at SS (build/verify/flat/flat_func_slow.txt)::

    482.9 ^ u_builder_west.g_queue[0].u_queue.frag_valid$_SDFFE_PN0P_/CLK
    579.8 v .../QN (SDFHx1_ASAP7_75t_L)
    655.3 ^ place18569/Y (BUFx2_ASAP7_75t_SL)      36.5 fF, slew 207.1 ps
    848.0 ^ u_slice0/hold7257/Y (BUFx2_ASAP7_75t_R)  192.7 ps
    964.2 ^ u_slice0/input517/Y (BUFx2_ASAP7_75t_L)
   1233.4 ^ u_slice0/u_skid.u_icg_spare.u_cell_copy10/ENA (ICGx1_ASAP7_75t_R)
   1141.5   data required time
    -91.9   slack (VIOLATED)

Open after this pass
--------------------

Each is a row of signoff/pending with its figure.

* setup: 11 clock gating checks at load port 0 (-16.5 ps), one ``fw3_data`` output
  (-1.1 ps); flat timing -91.9 ps at S0's skid gates.
* hold: 112 ``ld3_data`` inputs at FF (-11.4 ps); flat -7.0 ps at FF.
* electrical: 238 scan enable pins of clock gate copies over the slew limit at SS
  (worst 540 ps).
* IR: 1.11% on VSS along one channel row.
* rules reports: trunk segments below the trunk layers, 923 at the top and 476 in the
  slice.
* size: 54,605 cells against 48,000.
* function: mutant survivors 11, 97 and 102; the branch at rtl/stlf_intake.sv line 147
  (its else arm) is not covered.
* DRC, antenna (the kit has no antenna rules), LVS, routing: no miss.
