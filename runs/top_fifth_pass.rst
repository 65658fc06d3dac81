Top level, fifth pass: scan enable tree, ring_clk leaves, grid and trunk loads
=============================================================================

The fourth pass left six classes open at sign-off. This pass starts again from the
power grid step of the same synthesized netlist (the RTL of the freeze, commit
0edd69b), with the flow of commit 70a35ee.

Changes
-------

Scan enable
    Both modes hold ``scan_en`` by case analysis, so no repair step had buffered its
    17,920 pins. The placement step's repair now sees it freed
    (flow/top/resize_before.tcl) and builds its tree. Later steps read the
    floorplan's constraints again and leave the tree alone. On the fourth pass's
    placement this gave a worst scan enable slew of 178 ps at SS (limit 320 ps).

Scan inputs
    The second stitch after the clock tree took each own chain's first flop straight
    to its ``scan_in`` port and dropped the buffer that the flow had put there. Each
    chain now starts behind a port buffer of its own that the stitch keeps
    (``STLF_SCAN_IN_BUFFER``).

ring_clk leaves
    The tree builder stopped at about 12 registers a leaf over the hub, and its
    long-wire repair then drove leaves 100 um across from one buffer. Sink clustering
    options did not change that tree. After the tree, each ring_clk leaf is split into
    groups of at most eight registers within 20 um, each behind a buffer of its own
    (flow/common/clock_split.tcl). On the fourth pass's placement the worst register
    clock slew on the free branch went from 250.6 ps to 17.9 ps at SS.

Power grid
    An analysis with sign-off's method on the fourth pass's layout found two causes
    for the 1.79% drop. The slices hang from their own M8 straps, whose drop follows
    the distance from the slice to the nearest M9 strap of the same rail, and the top
    logic lost M2 to M5 stacks in the band between the memories' 2.0 um grid halo and
    their 1.08 um row halo, where the hub's clock buffers sit. M5 now runs at 2.7 um,
    M8 at 5.4 um and M9 at 10.8 um, and the memory halo is 0.5 um. Rebuilt on the
    fourth pass's layout this read 0.57% (VDD) and 0.71% (VSS); M5 at 3.6 or 4.32 um,
    or at 2.7 um with another offset, did not pass there.

Trunk loads at global route
    The trunks are held out of the route of every net, and special nets lose their
    parasitics at that route, so the repair saw them with no wire. Each trunk's wire
    capacitance from its own route is now set on it as a load. A probed load port 3
    register came out 46 ps early without, and 16 ps early with the loads, against
    its arrival on the trunks' own route.

Hold margin
    A margin of 25 ps was tried at the tree step and found 19,176 hold endpoints
    (2,199 at 10 ps), so the run was stopped there and the margin stays at 10 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth pass
     - Fifth pass
   * - Tree step: hold endpoints, hold buffers
     - 2,199, 557
     - 2,277, 4
   * - Tree step: setup, hold (flow's view, SS and FF)
     - -25.4 ps, +9.0 ps
     - -0.9 ps, +8.9 ps
   * - Global route: overflow, wire length
     - 0, 1,565,274 um
     - 0, 1,548,587 um (M5 33.0% used)
   * - Global route: setup, hold after repair
     - -31.7 ps (4), +10.0 ps with 108 hold buffers
     - -39.4 ps (1), +10.0 ps with 228 hold buffers
   * - Detailed route
     - 74 min, 0 violations
     - 45 min, 0 violations, peak 34.0 GB
   * - Threshold-voltage ECO
     - 2,476 cells, -107 to -43.9 ps
     - 2,357 cells, -86.8 to -50.7 ps (9 endpoints left in the flow's view)

Detailed routing used the committed route step (flow/top/detail_route.tcl) on
fourteen threads, with these violation counts after each iteration::

    42,203  7,940  6,074  343  21  1  1  0

The setup path left at sign-off is the spine builder's stage word, which ends a chain
of fourteen OR gates from ``beat_sector`` and a 35 fF wire to the register (202 ps of
slew at its driver in the global-route view).

The ring_clk split put its buffers and their nets under the same names, which the
written Verilog does not allow, so every reader of the final netlist stopped on it
(yosys in sign-off's rtl, equiv, power and gate simulation, Icarus in the scan shift
simulation). The ECO now renames any net that shares a name with an instance
(flow/common/net_names.tcl, 70 nets here), and the split names its nets apart. The
ECO database of this pass was renamed by that script and its final report and GDS
written again. The first sign-off run on the unrenamed layout was stopped.

Other checks of the final layout
--------------------------------

* Scan shift simulation (make scan-shift-top): SHIFT PASS, 104 chains, 27,700 bits
  compared.
* Rules reports (make top-rules): padding and the reserved M7 tracks clean, SLVT
  5,528 of 78,258 cells (7.1%), rows 29.9% used, 897 trunk segments below M6 beyond
  the pin access wires.
* Flat timing through both levels (make flat-timing, final SPEF of each level)::

      SS: setup WNS -52.1 ps, TNS -1367.1 ps; hold WNS +10.6 ps
          clk 42332 register clock pins, insertion 399.3 to 483.7 ps, skew 84.4 ps
          ring_clk 1476 register clock pins, insertion 331.9 to 474.3 ps, skew 142.4 ps
          clock pin slew: worst 157.7 ps at clkbuf_3_0_0_ring_clk_regs/A, 0 pins over 320 ps
      FF: setup WNS +106.2 ps; hold WNS -14.7 ps, TNS -109.0 ps
          clk insertion 255.6 to 339.3 ps, skew 83.7 ps

* Sign-off's IR analysis: 0.62% on VDD (worst at clock_strip_west_chain_0, the west
  strip's clock chain) and 0.71% on VSS (worst at u_slice2), against the top's share of
  0.8%. The margin on VSS is 0.6 mV and rests on where the nearest M9 VSS strap runs
  past S2.

Sign-off
--------

The first whole run of ``signoff run signoff/stlf.toml --record`` on the renamed ECO
layout ended with SIGNOFF FAIL, because three rows of the pending list no longer had
a miss under them (the port buffer of ``scan_in[15]``, the IR drop and the clock
slew). The rows were removed and the run repeated; its figures are in
runs/signoff.csv. Both runs gave the same check results, and the second ended::

    SIGNOFF OPEN stlf (not signed off): 25 passed; open: size, rtl, slack, electrical


.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass (ECO layout)
     - Fifth pass (ECO layout)
   * - setup/func/SS
     - -43.9 ps, 4 endpoints
     - -50.7 ps, 1 endpoint
   * - output_setup/func/SS
     - -26.5 ps, 16 endpoints
     - -25.4 ps, 9 endpoints
   * - hold, FF
     - -19.9 ps, 73 endpoints
     - -18.8 ps, 66 endpoints
   * - hold, TT
     - -3.3 ps, 5 endpoints
     - -9.9 ps, 3 endpoints
   * - hold, SS
     - -0.4 ps (``scan_in[15]``)
     - met
   * - clocks: clock pin slew at TT (limit 60 ps)
     - 409.6 ps, 67 pins over
     - 36.2 ps, none over
   * - electrical: slew at SS (limit 320 ps)
     - 18,340 pins over, unbuffered scan enable
     - 559 pins over, worst 1,617 ps at clock gate copies' scan enable pins
   * - electrical: port buffers
     - ``scan_in[15]`` without one
     - pass
   * - ir
     - 1.79% VDD, 1.62% VSS
     - 0.62% VDD, 0.71% VSS (pass)
   * - rtl
     - 4,248 registers and 4 macro inputs not matched
     - the same (same synthesized netlist)
   * - drc, lvs, routing, gatesim, equiv, sdc, crossings
     - pass
     - pass

The hold misses at FF have moved from the load port 3 inputs to the hub's ring node.
The worst is the scan path from ``u_ring_hub.u_node.ring_out[12]`` into the status
answer synchronizer's first stage (``stage1/SI``), which sign-off times in both modes.

Open after this pass
--------------------

* Hold at FF and TT. The flow's view of the ECO database reads the FF miss too
  (-14.7 ps), so the hold stage on the routed layout (make top-eco-hold) can take it.
  That stage inserts hold buffers among locked cells and routes their nets again.
  Its router took every net again in its first iteration when tried on the fourth
  pass's layout (29.7 GB at 10% of that iteration), so it costs a whole detailed
  route. It has not been run to the end.
* Scan enable at the clock gate copies. The tree step copies a clock gate for each
  group of its registers and connects the copy's scan enable to the net of the gate it
  copies, a leaf of the scan enable tree. Those leaves then carry more than 20 pins across
  a region. The flow now repairs them after the tree with ``scan_en`` freed
  (``STLF_SCAN_EN_REPAIR``, commit f4f835d). On this pass's tree database that took the
  worst scan enable slew from 817 ps to 320 ps at SS, but the change has not been
  through layout.
* Setup in the spine builder and at the ``fw3_data`` outputs.
* The RTL comparison. This pass kept the fourth pass's synthesized netlist. The
  synthesis hook of commit c0f9b44 has not been through layout. On a fresh synthesis
  with it, the check's RTL comparison passed: registers 17,294 of 17,298 proved and 4
  on random runs, and macros 3,036 of 3,036.
* Size, trunk segments and the mutant survivors, as before.
