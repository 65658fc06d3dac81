====================================================
Vector store-to-load forwarding buffer: integration
====================================================

One ``stlf`` is placed in each vector core, in the L that the core's scalar
unit leaves free. The block is delivered as a routed hard macro that contains
four copies of the hardened slice ``stlf_slice``. The ports are specified in
the interface specification and the sizes derived in the specification,
Floorplan.

Outline
=======

The outline is an L inside a 3:2 box of 449.28 x 299.52 um. The north-east
third of the box, the notch of 299.52 x 149.76 um, belongs to the scalar unit
and holds no shape of the block. With the origin at the south-west corner the
outline has the corners (0, 0), (449.28, 0), (449.28, 149.76), (149.76, 149.76),
(149.76, 299.52) and (0, 299.52). The notch inner edges are the north edge of
the south arm (y = 149.76) and the east edge of the west column (x = 149.76).
They meet at the inner corner (149.76, 149.76).

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Pins
     - Edge
     - Position
   * - ``st_`` (377)
     - west
     - Hub part, y 1.08 to 122.65, above ``fw3_`` and ``fw2_``.
   * - ``fw2_``, ``fw3_`` (298 each)
     - west
     - Hub part, below the ``st_`` pins.
   * - ``fw1_``, ``fw0_`` (298 each)
     - west
     - Beside S1 (y 123.65 to 205.86) and S0 (y 215.81 to 298.02).
   * - ``ld0_``, ``ld1_`` (317 each), ``dr_`` (339)
     - south
     - Hub part, x 1.08 to 147.72.
   * - ``ld2_``, ``ld3_`` (317 each)
     - south
     - Below S2 (x 148.22 to 278.56) and S3 (x 288.0 to 418.34).
   * - ``ring_in`` (40)
     - notch
     - East edge of the west column, y 278.02 to 298.02, beside S0.
   * - ``ring_out`` (40)
     - notch
     - North edge of the south arm, x 422.34 to 442.34, east of S3.
   * - ``clk``, ``ring_clk``
     - notch
     - East edge of the west column, y 150.26 to 151.26, on M6.
   * - ``rst_n``, ``ring_rst_n``, ``scan_en``, ``scan_in`` (104),
       ``scan_out`` (104)
     - notch
     - East edge of the west column, y 151.26 to 174.26.

Pins on the west and east edges are on M4 and M6, and pins on the south and
north edges on M5 and M7. The west edge holds about 1,570 pins and the south
edge about 1,610. Every input is assumed to be driven by one
BUFx4_ASAP7_75t_R and every output to drive 4 fF. The budgets at the pins
are given in the specification, Timing.

Clocks
======

``clk`` (1.1 GHz) enters at the inner corner and has one tree in the block.
The insertion from the pin to every register is at most 595 ps and the skew at
most 100 ps, of which the slice takes at most 300 ps from its own clock pin.
The chip's clock tree can treat the ``clk`` pin as one sink with that
insertion. ``ring_clk`` (100 MHz) is asynchronous to ``clk`` and needs no
balancing against it. In scan shift both clocks run at 100 MHz. The block has
no generated clocks. The clock gates are ICGx1_ASAP7_75t_R, enabled by
``scan_en`` during shift.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. The chip drives
them without synchronization, because the block synchronizes each with two
flops in its own domain and pipelines it to the slices. They can be asserted
in any cycle, alone or together. ``rst_n`` must stay low for at least 16
``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with the
clocks running. L2 must reset its side of the drain link with ``rst_n``. The
effect of each reset is given in the interface specification, Reset.

The reset synchronizers and the ring handshakes are the only crossings between
the clocks. Every other port is synchronous to its clock in the interface
specification, Ports.

Scan
====

The block has 104 chains of at most 500 flops, stitched after placement, with
ports ``scan_en``, ``scan_in[103:0]`` and ``scan_out[103:0]``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Chain
   * - 0 to 38
     - Top ``clk`` chains.
   * - 39
     - Top ``ring_clk`` chain.
   * - 40 + 16k + j, j = 0 to 14
     - ``clk`` chain j of slice k.
   * - 40 + 16k + 15
     - ``ring_clk`` chain of slice k.

During shift ``scan_en`` is high and both clocks run at 10 ns. The chain
order is written with the netlist, since it is set by placement.

Power and routing
=================

The block's power pins are its M9 straps (VDD and VSS), which run over the
whole outline. The chip's grid connects to them from above. Inside the block
the top has M8 straps outside the slices, and each slice has M8 straps as its
own power pins, reached by the top's M9. Each slice has M1 and M2 rails and M5
straps.

The static IR-drop limit of 2% per rail is shared as 0.8% at the top and 1.2%
inside the slices. The chip's own drop to the M9 pins is outside that limit.

Signals route on M1 to M7 at the top and on M1 to M6 in the slices. One M7
track in four over the whole block is kept free of the block's shapes for chip
routing, and one M6 track in four over each slice is kept free for the top.
The LEF abstract must carry the block's own M7 shapes as obstructions, not a
blockage of the whole layer, so that the chip router sees the free tracks.
Clock trunks use M6 and M7 at the top and M5 and M6 in the slices. Every cell
with five or more signal pins has one site of padding on each side.

Hand-off views
==============

The Makefile builds every view from a clean checkout and the installed tools.
The views are build output and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - View
     - Built from
   * - GDS
     - The routed database of each level, merged with the kit's standard-cell
       layout and, for the top, with the slice's GDS. The kit has no layout
       for fakeregfile_32x46 and fakeram7_128x64, so the macros are empty
       cells that the chip fills or checks as black boxes.
   * - LEF
     - An abstract of each routed level, with its pins, power straps and
       obstructions. The slice also has a second abstract for the top's own
       flow (``stlf_slice_route.lef``), whose M5 and M6 obstructions are in a
       keep-out file beside it (``stlf_slice_route.keepout``, one rectangle a
       line, layer and microns from the slice origin). The top makes them
       routing blockages, which the global router reads as drawn, where as
       macro obstructions it widened them and closed the reserved M6 tracks and
       M7 over the slice. The first abstract is the one to integrate.
   * - Liberty
     - A timing model of each level written by OpenSTA from the routed and
       extracted database, at SS for setup, at FF for hold and at TT for the
       power and size figures, each corner in a session of its own.
   * - netlist
     - The Verilog of each routed level after the last repair, with the scan
       chains stitched.
   * - SPEF
     - The parasitics that OpenRCX extracts from each routed level.
   * - SDC
     - The constraints of each mode (``func``, ``shift``) by clock and
       interface, as used for signoff.

Estimates
=========

The two macros have only a typical Liberty view (0.7 V, 25 C) and an abstract
LEF. The following figures rest on them and are estimates:

* The timing of every path through a bank or a descriptor macro, at SS and at
  FF, and therefore the Liberty model arcs of both levels.
* The IR drop, which assumes 1.2 mW for each fakeregfile_32x46 and 2.5 mW for
  each fakeram7_128x64.
* DRC and LVS, which cannot see inside the macros.

Synthesis gives 26,027 cells for the slice (ENTRIES 19) and 65,212 for the
top, against the plan's 26,000 and 16,000. The slice outline is 130.336 x
82.208 um, and it sets the box.
