IR budget between the levels
============================

The 2% static IR-drop limit on each rail is shared as 1.2% inside the slice and 0.8%
at the top. Case 4 of the second review (design review, Second review) found that the
top's analysis had no load for the slices, and that the slice's analysis fed every M8
pin strap along its whole length as an ideal source, so that the drop along M8 fell
between the two levels. Both are checked here on the sixth pass's layouts (commit
3d2cedb), at 20.04 mW for each slice.

Slice power in the top's analysis
---------------------------------

The top's configuration gives no ``power.macro_mw`` for ``stlf_slice``, and the slice's
Liberty view carries no power, so sign-off takes each slice's power from the slice's
own whole run on the same GDS. The top's power report says so
(``each stlf_slice counts with the 20.04 mW of its own run``), and the slice
instances read 0 W from Liberty, so nothing is counted twice. In the top's IR run each
slice is loaded with 20.044 mW, exactly the slice's ``power_mw``, which includes the
eight banks (9.81 mW). The current through the M8 to M9 cuts inside each slice's
outline adds up to the slice's current at 0.7 V on both nets.

.. list-table::
   :header-rows: 1

   * - Slice
     - Power in the top's IR run
     - Slice's own run
     - Current through its V8 cuts, VDD and VSS
   * - S0
     - 20.044 mW
     - 20.044 mW
     - 28.634 and 28.634 mA
   * - S1
     - 20.044 mW
     - 20.044 mW
     - 28.634 and 28.634 mA
   * - S2
     - 20.044 mW
     - 20.044 mW
     - 28.634 and 28.635 mA
   * - S3
     - 20.044 mW
     - 20.044 mW
     - 28.635 and 28.636 mA

Of the top's 104.95 mW, 80.18 mW are the slices, 5.00 mW the two descriptor memories
and 19.77 mW the top's own cells. Three things are not counted as they are on silicon:

* Every slice takes the figure of the slice's own run, whose workload measures S0
  (``dut.u_slice0``) alone. The other slices' own activity in the same workload is not
  used.
* The solver hangs an instance's current on its pin shapes, an equal share on each of
  the eight M8 straps of a net and near the strap's middle. Over 99.7% of each slice's
  current leaves through the crossings within 11 um of the slice's centre line, while
  the real load is spread across the slice and heaviest at the bank columns on its
  east and west edges.
* The drop below the slice's M8 pins is left to the slice's own analysis, as the
  budget intends.

Slice fed at the M9 crossings
-----------------------------

``power.sources`` in the slice's configuration now lists points on the M8 pin straps
where the top's M9 straps cross them, and only there. ``flow/slice/ir_sources.py``
computes them from the M9 stripe of the top's grid (1.6 um wide, 1.2 um apart, 10.8 um
pitch, 4.0 um offset from the core edge at 1.08 um, VSS first) and the slice origins in
the top's final DEF, and takes the M8 straps from the slice abstract. Each computed
crossing is checked against the top's own M9 wires, and the positions agree with the
M8 to M9 vias of the top's database. Points lie at most 0.6 um apart along each
crossing, so the 0.6 um squares that sign-off makes of them cover the via array.

All four slices are placed R0, at x = 6.144 um (S0, S1), 148.224 um (S2) and
288.000 um (S3). Their offsets against the 10.8 um pitch differ, so the three sets of
crossings have no point in common and no intersection could be used. Each set was
run, and S2's set is the worst for the slice. It is written to the configuration.

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
   * - Whole M8 straps (sixth pass)
     - 1.05%, 7.33 mV at bank 2 (4.12, 48.62)
     - 1.06%, 7.40 mV at hold6131 (10.02, 22.14)
   * - Crossings of S0 and S1
     - 1.51%, 10.6 mV at bank 6 (126.18, 48.62)
     - 1.11%, 7.76 mV at hold6131
   * - Crossings of S2 (configuration)
     - 1.68%, 11.8 mV at bank 2 (4.12, 48.62)
     - 1.10%, 7.71 mV at hold6131
   * - Crossings of S3
     - 1.61%, 11.3 mV at bank 6 (126.18, 48.62)
     - 1.11%, 7.75 mV at hold6131

::

    OPEN  ir           1 of 2 items passed, 544 s
            fail drop/VDD: 1.6843 % (at most 1.2), 11.8 mV at u_banks.g_bank[2].u_bank.u_macro (4.12, 48.624) [open: ...]
            note: static, with ideal supplies: VDD at the 272 points of power.sources; VSS at the 288 points of power.sources
    SIGNOFF PARTIAL stlf_slice (not signed off): 0 passed; open: ir; not run: ...

VSS is worst by 0.007 points in the placement of S0 and S1, and all three pass it.

Fix
---

The top's M9 straps go from a 10.8 um to a 5.4 um pitch (1.6 um wide, 1.1 um apart, same
offset), so that a VDD strap crosses each bank column in every placement. The feed
points were generated again from the top's floorplan with that grid (its M8 and M9
straps are final at the floorplan), and the slice's IR check was run with each
placement's crossings on the same sixth-pass slice layout:

.. list-table::
   :header-rows: 1

   * - Feed, M9 at 5.4 um
     - VDD
     - VSS
   * - S0 and S1 crossings
     - 1.07%
     - 1.08%
   * - S2 crossings (in the configuration)
     - 1.11%, 7.79 mV
     - 1.07%, 7.48 mV
   * - S3 crossings
     - 1.09%
     - 1.08%

Every placement now meets the slice's 1.2% on both rails. S2's set stays in the
configuration, since it still gives the largest drop.

The top's IR run was not repeated. Its figures stand as the sixth pass gave them (VDD
0.54%, VSS 1.11% against 0.8%).

Commands
--------

The runs used a clean export of the repository with this configuration, against the
sixth pass's slice layout, with every input identical by hash to the slice's sign-off
of that pass. The power again came to 20.044 mW, and the configuration as it was before
this change gave the sixth pass's figures again (1.0467% and 1.0576%).

::

    python3 flow/slice/ir_sources.py --config signoff/stlf_slice.toml
    python3 flow/slice/ir_sources.py --slice u_slice0 --config FILE
    python3 flow/slice/ir_sources.py --slice u_slice3 --config FILE
    signoff run signoff/stlf_slice.toml --only ir --out build/power/slice_ir
    sh tests/faults/ir_sources.sh

The generator reads the top's final DEF and the slice abstract from build/ by default,
and was given the sixth pass's files here. Its fault case, a top layout whose M9 straps lie 1 um off the pitch, fails as it must
(``ir_sources: no M9 wire of the top at x 7.880 um over the slice at (6.144,
215.808)``). The placements of S0 and S3 were run from copies of the configuration
that differ only in their feed points.
