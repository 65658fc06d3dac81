Top level, second pass: routing capacity over the slices and the clock trunks
=============================================================================

The top was taken again from synthesis through the clock tree and global routing,
with the slice's abstract and timing views from the slice's global-route database of
the same landing (make top-final-grt, four threads).

Capacity over the slices
------------------------

The first pass's global route had not cleared its overflow. Of the 20,000 gcell
edges in its congestion report, about 18,600 read ``capacity:0`` over all four
slices, horizontal and vertical, although the top may use the slices' reserved M6
tracks and M7 over them. Routing a few test nets across a slice, with every other net
held out, showed why: the global router widens the obstructions of a macro by the
wide-metal spacing (0.072 um on M6), which closes the 0.096 um bands left open at
the reserved tracks; it copies the obstructions of M6, the layer below its top
layer, onto M7; it halves M6 over an M5 obstruction of a macro; and it counts the
top's own blockages on its reserved M7 tracks against the tracks beside them,
although those tracks are out of the grid already. The same shapes as routing
blockages of the top are read as drawn.

The slice now writes a second abstract for the top's flow without M5 and M6, and a
keep-out file that the top turns into routing blockages over each slice: the M5
rectangle and one wire-wide strip on every M6 track that is not reserved
(flow/common/write_abstract.tcl, flow/top/slice_keepouts.tcl). The hand-off
abstract keeps every obstruction. At the top the reserved-track blockages are lifted
for the global routes of the step and put back after them (flow/common/grt_before.tcl
and grt_after.tcl). On the first pass's database the capacity over the four slices
went from 0 to 249,336 track edges on M6 and from 0 to 865,728 on M7, and test nets
crossed S1, S2 and S3 on M6 and M7 without overflow.

Descriptor macros
-----------------

A congestion report of that trial put about 7,000 of the 9,877 overflow at the cut
between the hub and S2 into the column of the two descriptor macros, which stood one
above the other at the hub's east end and blocked M1 to M4 over most of the spine's
entry. They now stand side by side in the upper half of the hub, the low half
mirrored so that the pin edges face a 16 um channel (a 12 um channel left one padded
cell that legalization could not place).

Clock tree
----------

With the slices on the tree, which reads their insertion delay from the clock tree
path arcs of their views, the tree builder clustered the clock gates and slices four
at a time within 261 um, and every register arrived at about 650 ps at SS::

    clock balance: clk free registers at 653.2 ps, gated at 649.2 ps, 15 delay buffers on the free branch
    worst slack max -104.06
    worst slack min -18.98

The clock gates are now clustered like the registers (ten within 50 um), and the
slice clock pins leave the tree. After the tree each slice gets a trunk of its own
from the clock port, one buffer every 60 um, and the top's tree and the trunks are
padded with buffers until the mean register arrival of each slice (its pin plus the
261.7 ps that its slow view states) meets that of the top's registers
(flow/top/slice_trunk.tcl)::

    clock trunk: u_slice3/clk from clk, 306.8 um, 6 buffers
    clock trunk: clk top registers at 530.4 ps, latest slice -15.1 ps
    clock trunk: u_slice0/clk +7.3 ps against the top's registers at 525.5 ps
    clock trunk: u_slice1/clk -1.2 ps against the top's registers at 520.2 ps
    clock trunk: u_slice2/clk -8.0 ps against the top's registers at 514.7 ps
    clock trunk: u_slice3/clk +15.2 ps against the top's registers at 508.9 ps
    clock trunk: 8 trunks, 38 delay buffers
    worst slack max -47.47
    worst slack min -21.91

.. list-table::
   :header-rows: 1

   * - Tree
     - Top registers, SS
     - Setup after the tree
     - Hold after the tree
     - Hold buffers
   * - slices on the tree
     - 650 ps
     - -104.1 ps
     - -19.0 ps
     - 1,599
   * - slices on trunks
     - 509 ps
     - -47.5 ps
     - -21.9 ps
     - 522

The figures rest on placement parasitics and on the slice's views from its global
route. The insertion and skew through the hierarchy are not yet measured on a routed
top by the flat timing script.

Global route
------------

The global route with the slices on the tree (the capacity fix and the descriptor
move in place) ran 30 extra iterations and started a second round, which was stopped.
The listed overflow fell from at least 36,600 in the first pass to 5,901 at
iteration 25, 1,762 of it in gcells without capacity::

    iteration   5: 9,653 edges, overflow 11,439
    iteration  10: 4,948 edges, overflow  6,638
    iteration  20: 4,765 edges, overflow  5,824
    iteration  25: 5,101 edges, overflow  5,901

Three places hold nearly all of it: the channel between S0 and S1 at x = 100 to 120
um (about 900), where S0's south pins are reached; the inner corner of the notch at
x = 120 to 160 um, y = 120 to 160 um (about 1,300), with the clock, reset, scan and
ring pins, where wires also cross the blocked notch; and the spine under S2 at x =
140 to 240 um (about 900). These follow from the floorplan (a 3.8 um channel between
S0 and S1, no row beside S1 on the notch side, the pins at the inner corner), which
is the next work at the top. Detailed routing, GDS and the top's sign-off run were not
reached.
