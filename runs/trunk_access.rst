Clock trunk access below the trunk layers
=========================================

The trunk report (``make slice-rules``, ``make top-rules``) read 476 trunk segments
below M5 on the slice's final layout of the sixth pass (M2 185, M3 107, M4 184) and
923 below M6 on the top's (M2 587, M3 166, M4 92, M5 78). Neither level meets the
product rule yet. This record gives where the segments lie, one fix at global
routing with its measured effect, and a trunk-only detailed route on the routed slice
that did not finish.

Where the segments lie
----------------------

Each segment was matched to the nearest cell pin of its own net on the same final
layouts. The slice has 605 trunk nets. Only a few of them belong to the trunk proper
(the ports, the root and the levels of the register tree). Most are the small trees
under clock gate copies, from the gate to the first tree buffer and from that buffer
to its four leaf buffers.

.. list-table::
   :header-rows: 1

   * - Nets
     - Slice
     - Top
   * - gated clock nets of clock gate copies (gate to first buffer)
     - 201
     - 770 (682 nets, each with one buffer)
   * - first buffer under a clock gate copy to its leaf buffers
     - 219
     -
   * - register tree levels, region hubs and chains
     - 40
     - 84
   * - slice trunks and delay buffers
     - 4
     - 32
   * - ring node gates and other nets
     -
     - 31
   * - clock ports and root nets
     - 12
     - 6
   * - total
     - 476
     - 923

In the slice, the pin nearest to a segment is a tree buffer input for 301 of them, a
buffer output for 85, a clock gate output for 79 and a clock port for 11. Four of the
last lie wholly within 0.5 um of the port pin, which the report does not take as a
cell pin. 375 begin within 0.5 um of their pin and run past the reach, with a median
length of 0.78 um on M2, 0.83 um on M3 and 0.62 um on M4. The rest lie farther from every pin, among them
short pieces of M4 between M5 wires and runs up to 15.1 um long on M4.

Three causes were found:

* The trunk global route leaves spans below the trunk layers although the clock range
  holds it to them. Routed again from the tree databases of the sixth pass with
  flow/common/grt_before.tcl, the trunks kept 28 guides on M4 that span routing cells
  in the slice (the report's guide check) and 58 below M6 at the top.
* The router's guides at a pin cover the whole routing cell (0.57 um square in the
  slice) on every layer of the via stack, so the detailed router joins the pin to the
  trunk wire on M2 to M4 anywhere in that cell and often past the 0.5 um reach. The
  net ``clknet_0_u_lookup.e4_clk_copy14`` in the slice, for example, climbs 0.54 um
  on M3 from one buffer input and runs 0.8 um on M4 before it reaches M5.
* At the top, 938 trunk nets run from a clock gate copy to a single buffer. 46 of
  them have both cells in one row, and the gap between the two pins is 0.6 to 2 um
  for 789. 575 of their segments are on M2, with a median length of 0.88 um, about
  the gap between the pins, so the reach of neither pin covers them.

The slice's ``clk`` and ``ring_clk`` leave their M5 port pins on M4 to M2 and run 4.4
um and 2.6 um on M2 along the south edge, below the core rows. Why the router left M5
there, and what blocks each via stack above a pin (supply straps, the reserved M6
tracks, neighbouring pins), was not established pin by pin.

Fix at global routing
---------------------

flow/common/trunk_guides.tcl acts in the hook after global routing
(flow/common/grt_after.tcl) when ``STLF_TRUNK_GUIDES`` is 1, once the trunk guides are
restored. Each trunk guide below the trunk layers is cut to a square about the pin
that it serves, within 0.4 um of the pin, and a lower guide that spans routing cells
or serves no pin is replaced by guides on both trunk layers. It needs the level to be
routed again from global routing (``make slice-route`` and the stages after it).

Measured on the slice's tree database of the sixth pass (4_cts.odb), with these
commands in one OpenROAD run::

    read_db 4_cts.odb
    source flow/common/grt_before.tcl
    report_trunks
    source flow/common/trunk_guides.tcl
    trunk_guides_tighten $::trunk_nets
    report_trunks

with ``STLF_LEVEL=slice MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6
MIN_CLK_ROUTING_LAYER=M5`` in the environment (at the top ``STLF_LEVEL=top``,
``MAX_ROUTING_LAYER=M7``, ``MIN_CLK_ROUTING_LAYER=M6`` and ``STLF_TRUNK_HELD=0``, which
leaves out only the trunk loads that the held route sets for timing repair)::

    trunks: 605 trunk nets routed on M5 and M6, 1393 tree cells held in place
    trunk guide of clknet_3_7__leaf_clk on M4 at (82.08 36.48)
    trunks: 7690 lower guides cut to the pin reach and 54 lifted onto M5 and M6

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - With the cut guides
   * - Slice, trunk guides below M5 at global routing
     - 28
     - 0
   * - Top, trunk guides below M6 at global routing
     - 58
     - 0
   * - Slice, trunk segments below M5 on the final layout
     - 476
     - not measured
   * - Top, trunk segments below M6 on the final layout
     - 923
     - not measured

The guides do not bind the detailed router, which may leave them at a cost, so the
figure on the final layout has to come from a route.

Trunk-only detailed route on the routed slice
---------------------------------------------

A stage on the routed database was tried: it destroys the wires of the trunk nets,
cuts their guides as above, holds every other net as special wiring of the same
shapes, routes the trunks alone and puts the other nets back. It crashes in this
OpenROAD build (below), so its script is not kept in the flow.

A first trial ran the same steps from a script of its own on a copy of the slice's
final layout, with the pin guides cut to rectangles rather than squares, and with the
router stopped after its second iteration::

    [INFO DRT-0199]   Number of violations = 2473.
    [INFO DRT-0199]   Number of violations = 420.
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The iterations took 20 and 30 minutes on four threads, with a peak of 11.5 GB. The
420 markers left were metal spacing (242), shorts (107), end-of-line keep-out (49),
cut spacing (16) and end-of-line spacing (6). The router crashed while it wrote its
access points back, so the database was not written and the trial gave no trunk
count. The stage, run for one iteration, left 2,430 markers and crashed at the same place.

The first trial run again with ``-no_pin_access`` stopped at once with DRT-0218 (a
guide not connected to the design) on ``u_skid.head_clk_copy15``, after DRT-0215 (the
output of its clock gate copy not covered by a guide). An ordinary ECO route, with
the other nets left as routed wires, took every net of the slice into its track
assignment (154,423 vertical wires, against 4,979 with the other nets held) and was
stopped at 30% of its first iteration at 11.3 GB.

Routed with the cut guides
--------------------------

The slice of the eighth pass (runs/eighth_pass.rst) was routed from global routing
with ``STLF_TRUNK_GUIDES = 1``. The guides were cut as above (7,690 cut, 54 lifted),
the detailed route converged to no marker, and ``make slice-rules`` reads 421 trunk
segments below M5 on the final layout, against 476 on the sixth pass. This was the
third attempt.

.. list-table::
   :header-rows: 1

   * - Length
     - M2
     - M3
     - M4
   * - under 0.2 um
     - 0
     - 5
     - 42
   * - 0.2 to 0.5 um
     - 12
     - 7
     - 23
   * - 0.5 to 1 um
     - 132
     - 55
     - 65
   * - 1 to 2 um
     - 21
     - 24
     - 23
   * - 2 um and more
     - 5
     - 2
     - 5

The nets with the most segments are the gated clocks of clock gate copies and their
first buffers (``mask_clk`` 35 and 17, ``slot_clk_copy`` 34 and 28, ``e4_clk_copy``
24, ``tag_clk`` 17 and 14). Their pins stand about a micron apart, and the router joins
them on M2 or M4 outside the cut guides rather than climb to M5 and back. Since the
router left the guides for these joins, cutting the guides further is not expected to
close the report. The short M4 pieces are jogs within via stacks between M3 and M5.

Open
----

* The slice reads 421 and the top has not been routed with the cut guides. The
  remaining segments call for a structural change: a clock gate copy that drives its
  leaf cluster directly, so that its output is a leaf net and only its input, routed
  from the trunk layers down to the gate, is a trunk net.
* The trunk-only stage crashes in this OpenROAD build, so it is not part of the flow.
* The gated clock nets at the top need their via stacks to reach M6 on both ends of
  a wire shorter than 2 um. Whether the router keeps to the cut guides there has not
  been seen.
* The slice's clock port wires along the south edge are not explained, and the cut
  guides may not change them.
