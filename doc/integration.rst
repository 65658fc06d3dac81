====================================================
Vector store-to-load forwarding buffer: integration
====================================================

One ``stlf`` is placed in each vector core, in the L that the core's scalar
unit leaves free. It is delivered as a routed hard macro that contains four
copies of the hardened slice ``stlf_slice``. The ports and their behaviour are
given in the interface specification, and the sizes are derived in the
specification, Floorplan.

Figures come from the sixteenth pass's final layouts of both levels (record
"Sixteenth pass"), on the RTL of commit d1d49ec, built one stage at a time in the
working folder, unless they name an earlier pass. Both levels pass the sign-off command
on these layouts, and the hand-off views below were built from them. A clean build of
both levels from an empty build folder (record "Seventeenth pass", flow of commit
d0f17f3) gives the same slice layout and another top layout: both pass the sign-off
command, but flat timing through both levels of that build fails on ``clk`` skew
(104.1 ps at SS against 100 ps), and no hand-off views were built from it (see Open
items).

Outline
=======

The outline is an L inside a box of 449.28 x 299.52 um. The north-east part of
the box, the notch of 299.52 x 149.76 um, belongs to the scalar unit and holds
no shape of the block. With the origin at the south-west corner the outline has
the corners (0, 0), (449.28, 0), (449.28, 149.76), (149.76, 149.76),
(149.76, 299.52) and (0, 299.52).

The kit's technology LEF defines no OVERLAP layer, so the abstract gives the L
only by its obstructions and states the whole box as its SIZE. A chip
placer that takes the SIZE as the macro's footprint will keep its own cells out
of the notch. The chip floorplan must give the notch back to the scalar unit,
for example by a placement region over it.

The block must be placed in R0 or MX, with its origin on the chip's 0.256 um
grid (four M7 tracks). A placement in MY or R180 moves the reserved M7 tracks
off the chip's grid, because the box width is a whole number of 0.256 um steps.

Pins
====

Signal pins stand on the outline at the positions below, in microns from the
block origin. The west and south edges carry the core and L2 interfaces, the
notch faces carry the clocks, resets, scan and the ring. Pins of one interface
alternate between the two layers given where two are listed.

.. list-table::
   :header-rows: 1
   :widths: 28 10 24 14 24

   * - Pins
     - Count
     - Edge
     - Layer
     - Position
   * - ``fw3_``
     - 298
     - west
     - M4, M6
     - y 1.16 to 38.03
   * - ``fw2_``
     - 298
     - west
     - M4, M6
     - y 38.12 to 75.02
   * - ``st_``
     - 377
     - west
     - M4, M6
     - y 75.13 to 121.84
   * - ``fw1_``
     - 298
     - west
     - M4
     - y 123.04 to 204.97, beside S1
   * - ``fw0_``
     - 298
     - west
     - M4
     - y 215.96 to 297.90, beside S0
   * - ``ld0_``
     - 317
     - south
     - M5
     - x 1.16 to 48.78
   * - ``ld1_``
     - 317
     - south
     - M5
     - x 48.92 to 96.54
   * - ``dr_``
     - 339
     - south
     - M5
     - x 96.68 to 147.66
   * - ``ld2_``
     - 317
     - south
     - M5
     - x 148.43 to 278.36, below S2
   * - ``ld3_``
     - 317
     - south
     - M5
     - x 288.20 to 418.14, below S3
   * - ``clk``, ``ring_clk``
     - 2
     - column east face
     - M6
     - y 150.48 and 150.99
   * - ``rst_n``, ``ring_rst_n``, ``scan_en``
     - 3
     - column east face
     - M4, M6
     - y 151.31 to 151.55
   * - ``scan_in``
     - 104
     - column east face
     - M4, M6
     - y 151.63 to 162.88
   * - ``scan_out``
     - 104
     - column east face
     - M4, M6
     - y 162.96 to 174.20
   * - ``ring_in``
     - 40
     - column east face
     - M4
     - y 278.27 to 297.76, beside S0
   * - ``ring_out``
     - 40
     - arm north face
     - M5
     - x 422.60 to 442.09, east of S3

The column east face is the edge x = 149.76 from y = 149.76 up, and the arm
north face is the edge y = 149.76 east of x = 149.76. The block has 3,469
signal pins. The LEF abstract holds the exact rectangles.

Supplies
========

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. They run north
to south, 1.6 um wide, VSS and VDD centres 2.7 um apart in each pair, with one
pair every 5.4 um, the first VSS centre 4.0 um from the core edge at x = 1.08 um.
They cover the west column from y = 1.07 to 298.36 um and the south arm from
y = 1.07 to 148.76 um. Nothing of the block stands on M9 over the notch. The
pitch was 10.8 um up to the sixth pass, whose abstract gave 43 VDD and 42 VSS
rectangles.

The chip's grid joins the straps from above, by V9 vias from its straps on the
Pad layer, the one routing layer above M9. Inside the
block the top's M9 straps feed its M8 grid (5.4 um pitch) and the M8 pins of
each slice, whose grid reaches the rails through its M5 straps. Every slice is
fed only through the top's M9.

IR drop
-------

The static IR-drop limit of 2% per rail is shared as 1.2% inside the slice,
measured from its M8 pins, and 0.8% at the top, measured from the M9 pins to
the slice pins. The chip's own drop up to the M9 pins is outside the block's
2%. The top's analysis holds every M9 pin shape at the nominal supply along its
whole length, so the chip must join every strap along its length. The slice's
analysis is fed only where the top's M9 straps cross its M8 pins, as the record
"IR budget between the levels" describes.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - Level
     - Limit
     - Drop
     - Power assumed
   * - ``stlf_slice``, fed at the M9 crossings (5.4 um pitch)
     - 1.2%
     - VDD 1.12%, VSS 1.01%
     - 21.5 mW at TT (0.7 V)
   * - ``stlf``
     - 0.8%
     - VDD 0.52%, VSS 0.55%
     - 114.8 mW at TT (0.7 V), each slice at its own 21.5 mW

The power is that of the testbench's run test=workload in mode ``func`` at
1.1 GHz, with 1.2 mW for each fakeregfile_32x46 and 2.5 mW for each
fakeram7_128x64 in place of the macros' own figures (see Estimates). The slice's
figures come from its sign-off run with ``--record`` on the sixteenth pass's layout, the
top's from the sign-off run with ``--record`` on the same pass's final layout. At the
earlier M9 pitch of
10.8 um the slice read up to 1.68% on VDD, because the straps crossed only one of
its two bank columns (runs/ir_budget.rst).

Clocks
======

``clk`` runs at 1.1 GHz (0.909 ns) in ``func`` and ``ring_clk`` at 100 MHz.
They are asynchronous to each other. In ``shift`` both run at 100 MHz with
``scan_en`` high. The block has no generated clock and no clock output. Each
clock has one tree from its pin to every top register and to each slice clock
pin, and on through the slice's own tree.

The chip's clock tree must treat the ``clk`` pin as one sink whose insertion is
the block's. Flat timing of both levels with their final parasitics gives:

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Clock
     - Corner
     - Insertion, pin to register clock pins
     - Skew
   * - ``clk``
     - SS
     - 405.1 to 487.7 ps (42,952 pins)
     - 82.6 ps
   * - ``clk``
     - FF
     - 253.6 to 330.1 ps
     - 76.5 ps
   * - ``ring_clk``
     - SS
     - 461.3 to 546.3 ps (1,476 pins)
     - 85.0 ps
   * - ``ring_clk``
     - FF
     - 272.2 to 348.3 ps
     - 76.1 ps

These are the flat timing runs on the sixteenth pass's final layouts of both levels
(``make flat-timing``). The limits are 595 ps of insertion and 100 ps of skew for
every clock, and both clocks meet them. Of the ``clk`` insertion at most 300 ps
lie inside a slice (264.1 to 264.8 ps measured at SS). The timing models refer
every arc to the clock pin with this insertion included, so the chip times its
paths to the block against the pin. The port budgets below are measured from
the clock edge at a block register of mean insertion, which is where the chip's
registers on these paths must be balanced to. The top's own registers see
``clk`` at a mean of 407.2 ps at SS, 315.7 ps at TT and 264.9 ps at FF, and
``ring_clk`` at 417.1, 319.7 and 262.6 ps, as the timing model runs of ``make
views`` on the sixteenth pass's layout report. The worst register clock pin
slew at TT is 47.6 ps in the slice and 40.4 ps at the top (limit 60 ps).

Port budgets
============

The chip owns the share of the cycle outside each port, as an input or output
delay on ``clk`` or ``ring_clk`` at a block register of mean insertion. Every
minimum delay is 0. Every input is assumed to be driven by BUFx4_ASAP7_75t_R and
every output to drive 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``st_`` inputs and outputs
     - ``clk``
     - 365 ps
     - 365 ps
   * - ``ldk_`` inputs, ``ldk_ready``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``fwk_`` outputs
     - ``clk``
     - 410 ps
     - 410 ps
   * - ``dr_`` outputs, ``dr_ready``, ``dr_ack``
     - ``clk``
     - 455 ps
     - 455 ps
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out`` of ``clk`` chains
     - ``clk``
     - 365 ps, two cycles
     - 2 ns
   * - ``scan_in``, ``scan_out`` of ``ring_clk`` chains
     - ``ring_clk``
     - 4 ns, two cycles
     - 2 ns
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - 909 ps from pin to synchronizer
     - 10 ns

In ``func`` ``scan_en`` is held low by case analysis, and the scan ports carry
no data. Their paths get two cycles, because the slices' scan pins keep the
short budgets of their functional pins. Functional ports keep their ``func``
budgets in ``shift``, since their wires outside the block do not scale with the
period.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. The chip drives
them without synchronization, because the block synchronizes each with two
flops in its own domain and pipelines it to the slices. A change at the pin
reaches the top's registers at the fourth edge of their clock and the slices'
registers at the sixth.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - Sequencing
   * - ``rst_n``
     - 16 ``clk`` cycles, clocks running
     - May be asserted in any cycle, alone or with ``ring_rst_n``. L2 must
       reset its side of the drain link with it. The ``clk`` copy of the
       configuration reads zero until it is reloaded from the ring side,
       within 20 ``ring_clk`` cycles after the release.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles, clocks running
     - May be asserted in any cycle. The ``clk`` domain keeps running and
       takes the all-zero configuration within 20 ``ring_clk`` cycles after
       the release.

What the ports do during and after a reset is given in the interface
specification, Reset.

Scan
====

Every register is a scan flop, and the block has 104 chains of at most 500
flops. Both clocks run at 10 ns in ``shift`` with ``scan_en`` high, and every
clock gate is open. A chain shifts on the rising edge of its clock. On the
sixteenth pass's final netlists a pattern was shifted through every chain in
gate simulation (``make scan-shift-top``, 29,708 bits compared).

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 40

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Flops
     - Chains
   * - 0 to 38
     - ``clk``
     - 414 to 426
     - The top's own chains, 16,602 flops.
   * - 39
     - ``ring_clk``
     - 348
     - The top's ring chain.
   * - 40 + 16k + j, j = 0 to 14
     - ``clk``
     - 420 to 428
     - Chain j of slice k (k = 0 to 3).
   * - 40 + 16k + 15
     - ``ring_clk``
     - 282
     - Ring chain of slice k.

The 104 chains hold 43,726 flops. The chain order is set by placement and is
read from the netlist.

Routing over the block
======================

The chip may route over the block on M7 only. One M7 track in four stays free
of every shape of the block: the tracks at x = 0.016 + 0.256 k um from the
block origin, 1,755 over the box. The abstract gives the block's own M7 shapes
as obstructions of minimum design-rule width, so its M7 wires, the straps of
its grid and the slices' via stacks stand between the free tracks. M1 to M6 and
M8 are covered over the whole outline except for a band 0.24 um deep along the
edges that carry pins of the layer. M9 holds the supply pins.

Inside the block the same rule keeps one M6 track in four over each slice free
for the top, and the slice's own abstract shows it the same way.

Hand-off views
==============

``make views`` builds every view of both levels from the final databases of the
flow (variables ``VIEWS_SLICE_DB`` and ``VIEWS_TOP_DB``) into
``build/handoff/stlf_slice`` and ``build/handoff/stlf``, and checks each one
where it is built. The views are build output and are not kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``NAME.gds``
     - Final layout, rows filled with filler and decap cells. The top's holds
       the slice as drawn. The kit has no layout for fakeregfile_32x46 and
       fakeram7_128x64, so they are empty cells that the chip treats as black
       boxes. The platform has no metal fill rules, so no metal fill is drawn.
   * - ``NAME.lef``
     - Abstract with the pins, the supply straps and the obstructions
       described above.
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), written by OpenSTA from the routed database and its
       parasitics, one corner in each OpenROAD run. The supplies are pins without
       timing. The models are written without the input driver, so an arc
       does not count it twice. The slice's models are characterized at a
       60 ps input slew and carry it as the inputs' ``max_transition``. The
       top's models time each slice by the slice's model of the same corner.
   * - ``NAME.v``
     - Netlist of the final layout without filler, tap and decap cells,
       with the scan chains stitched.
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - Parasitics of the final layout. The kit's extraction rules have one
       corner, so the three files hold the same extraction.
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Constraints of each mode with the drivers and loads, written against
       the netlist with the reference registers resolved. Times are in ps and
       capacitances in fF.
   * - ``stlf_slice_latency_CORNER.tcl``
     - Mean register clock arrival inside the slice at each corner, which
       the top's tree is balanced against.

The checks are the project's own and run on every build. Each is shown to
fail on a view broken on purpose by ``make views-fault``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Check
   * - LEF
     - Read line by line, where a line it does not know fails. The SIZE
       equals the GDS outline. Every pin is labelled in the GDS on its layer
       inside its rectangles, and drawn under them. Every drawn shape of M1 to
       M9 lies under an obstruction or a pin of its layer, except wires that
       run on from a pin into the band. No obstruction, pin or drawn shape
       comes within spacing of a wire on a reserved track. The supply pins
       stand on M9 (M8 for the slice). No GDS cell is empty but the
       memories.
   * - Liberty
     - Read by OpenSTA without a warning. Its pins, less the supplies, equal
       the netlist's ports by name and direction.
   * - SDC
     - Read by OpenSTA against the netlist without a warning.

Estimates
=========

The two memories have only a typical Liberty view (0.7 V, 25 C) and an
abstract. The following figures rest on them and are estimates:

* The timing of every path through a bank or a descriptor macro at SS and
  FF, and so the model arcs of both levels that reach one.
* The power and IR drop, which assume 1.2 mW for each fakeregfile_32x46 and
  2.5 mW for each fakeram7_128x64.
* DRC and LVS, which cannot see inside the memories.

Open items
==========

Both levels pass the sign-off command on the sixteenth pass's final layouts of the
present RTL (record "Sixteenth pass") and on the clean build of the seventeenth pass
(record "Seventeenth pass"). The block is not released: two items are still listed,
and flat timing of the clean build fails on ``clk`` skew. The items below are those
and the ones worth the chip team's attention, each with its figure.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - Setup and hold at the top
     - Met at SS, TT and FF in both modes in the top's sign-off (setup +11.2 ps,
       hold +7.6 ps at FF), so the port budgets below and the ports' minimum delay
       of 0 hold.
   * - Flat timing through both levels
     - Passes in both modes at SS and FF. func SS: setup +4.2 ps, hold +1.6 ps; func
       FF: setup +120.2 ps, hold +3.5 ps.
   * - Trunk reports
     - 1,181 clock trunk segments below M6 at the top and 243 below M5 in the
       slice, against zero.
   * - Views
     - ``make views`` and ``make views-fault`` ran on the sixteenth pass's final
       layouts in the working folder: every Liberty file, SDC and abstract check
       passed at both levels, and every fault run failed as it must.
   * - Release
     - A clean ``make signoff`` of commit d0f17f3 passes the sign-off command at both
       levels (stlf_slice 29 passed, stlf 30 passed) and fails flat timing, so no
       release was made.
   * - Flat timing of the clean build
     - ``clk`` skew through both levels 104.1 ps at SS against 100 ps, from
       ``u_drain.g_slice[2].g_landing.landing[209]`` (387.1 ps) to
       ``u_slice3/u_entries.g_entry[7].mask_q[14]`` (491.2 ps); setup +1.1 ps and
       hold +18.3 ps at SS in mode func, the same skew in mode shift; at FF setup
       +127.7 ps, hold +4.4 ps, skew 96.4 ps. Open.
   * - Port-register skew at the top
     - Met on the clean build: ``clk`` 37.0 ps at SS, 34.4 ps at TT and 33.3 ps at
       FF against 45.45 ps (3,697 port registers), after the top's last ECO stage
       (``flow/top/eco_port_skew.tcl``) swapped two clock cells to faster flavours.
   * - Footprint
     - The abstract's SIZE is the whole box (see Outline).
