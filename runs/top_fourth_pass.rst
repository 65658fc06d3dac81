Top level, fourth pass: trunks held out of the global route's repair
====================================================================

The third pass reached global route without overflow, but its repair ended at
-45.2 ps setup and -62.5 ps hold after 1,717 hold buffers, and the stage's antenna
repair had not ended after more than an hour. This pass starts again from the same
tree database (4_cts.odb, commit bf82c0a).

Cause of the hold misses
------------------------

A scratch global route of the tree database, made the way the flow's step makes it,
was read with the constraints read afresh on its parasitics. The load port 3
registers at the spine's east end came out about 100 ps after the mean arrival at
SS (569.0 ps against 470.7 ps), and their tree ran through the east trunk chain with
stages of 72, 55 and 46 ps at FF::

    clock_spine_east_chain_2/Y  72.2 ps   (FF, global-route parasitics)
    clock_spine_east_chain_3/Y  55.2 ps
    clock_spine_east_chain_4/Y  45.7 ps
    slack (VIOLATED)  -52.4 ps  at u_load_port3.ld_data[234]$_DFF_P_/D

The guides of those nets showed the cause. The hook before global routing routes
the trunks alone on M6 and M7 and keeps their guides, but the flow's route of every
net that follows takes the trunks again, with the clock layer range open to M2. It
put them on M2 to M5 with detours (165 um of guides for an 80 um hop). The repair
then ran on those parasitics, while the hook after the repair put the M6 and M7
guides back for detailed routing. The tree was therefore repaired against wires
that detailed routing never builds.

Fix
---

At the top the trunk nets are now special during the flow's route of every net and
during its repair, so that neither takes them, and the hook after the repair clears
the flag and restores their M6 and M7 guides (flow/common/grt_before.tcl and
grt_after.tcl, with ``STLF_TRUNK_HELD`` in the top's configuration). The repair
then sees the trunks without their wire load, which is a few ps early at each hop.
Rerouting the trunks incrementally on M6 and M7 after the flow's route was tried
first: the incremental route kept the layer range of the first route (M6 and M7
held 564 of 12,800 um of trunk guides), and repair_design then stopped with
EST-0104 (inconsistent parasitics state).

The repair after global routing runs at 30% of the failing endpoints
(``STLF_GRT_TNS_PERCENT``), since all of them took 78 minutes in the third pass. The
kit has no antenna rules and no diode cell (GRT-0246), so the antenna repair steps
after global and detailed routing are skipped at the top.

Result
------

.. list-table::
   :header-rows: 1

   * - After the global-route stage
     - Third pass
     - Fourth pass
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 1,588,501 um
     - 1,565,274 um
   * - Setup before repair
     - -281.9 ps (scratch route)
     - -147.6 ps, 772 endpoints
   * - Setup after repair
     - -45.2 ps, 8 endpoints
     - -31.7 ps, 4 endpoints
   * - Hold after repair
     - -62.5 ps, 1,717 hold buffers
     - +10.0 ps, 108 hold buffers
   * - Run time of the stage
     - more than 2 h (stopped in the antenna repair)
     - 31 min

The four endpoints left are the spine builder's ``g_queue[1]`` stage words
(``stage_word[334]`` the worst).

Detailed route
--------------

Detailed routing of the global-route database took 74 minutes on fourteen threads
(peak 35.1 GB) and ended without a violation::

    violations after each iteration: 40,499  5,995  4,549  226  29  0

The flow's route step then runs an antenna check of every net. It was still in that
check 20 minutes later, one thread in ``ant::AntennaChecker::Impl::buildLayerMaps``
on a single net, most likely ``scan_en`` with its 17,920 pins. The routed database
was written from that session with OpenROAD's own ``write_db`` through a debugger
attached to it, its nets were all found routed (82,109 nets, none without wires),
and the step was then stopped. The committed flow replaces the step with
flow/top/detail_route.tcl, the same detailed_route call without the check, since the
kit has no antenna rules for it to apply (sign-off's antenna check is N/A for the
same reason).

Finishing
---------

The filler step placed 181,101 fillers and decaps. The final report stopped at
ODB-1111, because the L-shaped die gives the block 30 system obstructions over the
notch, which the report's obstruction removal cannot delete; flow/top/final_before.tcl
passes them over. The GDS merge took ``GDS_ALLOW_EMPTY`` as one pattern, so the two
names with a space between them matched nothing. The top's GDS now holds the slice
as drawn (``ADDITIONAL_GDS``), which sign-off's LVS compares with the slice's own GDS,
and only the memories are left empty.

Timing ECO
----------

The routed top was taken through the slice's threshold-voltage ECO script (make
top-eco, flow variant eco). It swapped 2,476 cells to SLVT in three rounds and left
four setup endpoints in the spine builder's queue whose cells have no faster flavour.

.. list-table::
   :header-rows: 1

   * - Sign-off, func
     - Routed (signoff run, variant base)
     - After the ECO (``--only`` run, variant eco)
   * - Setup, SS
     - -107 ps, 570 endpoints, -11.62 ns in all
     - -43.9 ps, 4 endpoints
   * - Output setup, SS
     - -35.9 ps, 15 endpoints
     - -26.5 ps, 16 endpoints (``fw3_data``)
   * - Hold, FF
     - -19.3 ps, 68 endpoints
     - -19.9 ps, 73 endpoints (``ld3_data`` into load port 3)
   * - Hold, TT
     - -2.5 ps, 3 endpoints
     - -3.3 ps, 5 endpoints
   * - Hold, SS
     - met
     - -0.4 ps, 1 endpoint (``scan_in[15]``)

The hold misses at FF are the load port 3 inputs again, now by 20 ps instead of 62,
since the repair saw the trunks without their wire load. Flat timing across both
levels on the ECO database (make flat-timing, the final SPEF of each level)::

    SS: setup WNS -66.5 ps, hold WNS +8.7 ps
        clk 42332 register clock pins, insertion 401.0 to 492.2 ps, skew 91.2 ps
        ring_clk 1476 register clock pins, insertion 347.0 to 504.0 ps, skew 157.0 ps
        clock pin slew: worst 412.3 ps at u_ring_hub.u_node.ring_out[38]$_SDFF_PN0_/CLK, 10 pins over 320 ps
    FF: setup WNS +107.5 ps, hold WNS -24.6 ps, TNS -304.1 ps
        clk insertion 257.4 to 346.8 ps, skew 89.3 ps

Other checks of the final layout
--------------------------------

* Scan shift simulation (make scan-shift-top, routed database): SHIFT PASS, 104
  chains, 27,700 bits compared.
* Rules reports (make top-rules, ECO database): padding and the reserved M7 tracks
  clean, SLVT 7.3% of 77,397 cells, rows 29.3% used, and 876 trunk segments below M6
  beyond the pin access wires.
* The scan enable has no buffer tree. Both modes hold ``scan_en`` by case analysis,
  so no repair step buffered it, and sign-off finds 18,340 scan enable pins with a
  slew of 1,004 ns at SS as it reports it (limit 0.32 ns). ``scan_in[15]`` meets a flop with no port buffer.
* The flow's own drop analysis in the final report read 18.5% (VDD) with its default
  sources, and sign-off reads 1.79% (VDD) and 1.62% (VSS) at u_slice2, against the
  top's share of 0.8%.

Sign-off
--------

The first whole run of ``signoff run signoff/stlf.toml`` on the routed layout before
the ECO (variant base) ended with::

    SIGNOFF FAIL stlf (not signed off): 20 passed; failed: size, rtl, structure,
    crossings, macros, ir, slack, clocks, electrical, record

    PASS  drc   3 of 3 items passed (270 of 1,350 windows; 125,083 markers in 20
                rules that stock blocks break too, not judged)
    PASS  lvs   7 of 7 items passed (metal and vias traced to the cells' pins)
    PASS  routing, placement, grid, power, parasitics, corners, sdc, exceptions,
          constrained, bench, coverage, equiv, gatesim, mutants, levels, goals
    FAIL  clocks   slew/TT: 409.6 ps at the hub's ring_out registers (at most 60),
                   67 of 16,998 pins over

Three of the failures came from the configuration and were mended before the ECO's
runs: the top listed no crossing (the two reset synchronizers and the hub's ring
node handshakes, now as in the slice), the load address bits [6:5] that no port
carries were not listed as unread inputs, and the slice macro named the hand-off
abstract while the top was built against the one that keeps M5 and M6 out. The
``--only`` run of those groups on the ECO database passed structure, crossings and
macros. Sign-off also needs a typical view of every macro, which the slice now
writes beside its slow and fast views.

The whole run on the ECO database (``signoff run signoff/stlf.toml --record``, the
final layout of this pass, figures in runs/signoff.csv) ended with every remaining
miss on the pending list::

    SIGNOFF OPEN stlf (not signed off): 23 passed; open: size, rtl, ir, slack,
    clocks, electrical

    OPEN  slack       setup/func/SS -43.9 ps (4 endpoints), output_setup -26.5 ps (16),
                      hold FF -19.9 ps (73), TT -3.3 ps (5), SS -0.4 ps (1)
    OPEN  electrical  scan_en slew at 18,340 pins, scan_in[15] without a port buffer
    OPEN  clocks      slew/TT 409.6 ps at the hub's ring_out registers, 67 pins over 60 ps
    OPEN  ir          1.79% VDD, 1.62% VSS at u_slice2 (limit 0.8%)
    OPEN  size        60,898 cells (at most 48,000)
    OPEN  rtl         4,248 of 17,017 registers not matched to the RTL
    PASS  drc, lvs, routing, placement, grid, power, structure, crossings, macros,
          equiv, gatesim, bench, coverage, mutants, sdc, exceptions, levels, goals

Next work
---------

* A buffer tree for ``scan_en`` (and a port buffer on ``scan_in[15]``), built before
  placement is legalized, which also lets the route step's antenna check finish.
* Hold at the load port 3 inputs with the trunks' wire load in the global-route
  repair, and a hold ECO on the routed layout.
* The ring_clk tree under the 60 ps clock slew at TT.
* The top's power grid over S2 for the 0.8% share.
