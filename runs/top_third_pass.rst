Top level, third pass: a column with room for S0's buses
========================================================

The second pass ended in a global route that did not clear its overflow (5,600 to
7,300 from iteration 10 to 22), at three places that the floorplan made: the 3.8 um
channel between S0 and S1, where S0's south pins are reached; the notch's inner
corner, where the clock, reset, scan and ring pins stood with no rows beside them;
and the spine under S2.

Floorplan
---------

The column was as wide as the slice and its forward strip, so the strip of top
logic beside S1 that the plan puts on the notch side did not exist, and S0's 1,000
south signals had only M7 over S1. The box now grows from u = 138.24 to 149.76 um
(449.28 x 299.52 um), which leaves a 12 um strip beside S0 and S1. S0 and S1 stand
9.95 um apart, for the via stacks of S0's south pins. S2 stands 11.74 um east of S1
and S3 9.44 um east of S2, and the 29.9 um east of S3 hold rows of the spine, which
is now 65 um tall. The clock, reset and scan pins all stand on the column's face of
the notch within 25 um of the inner corner, above the strip, and ``ring_out`` east
of S3, since the arm's face of the notch lies on S2 and S3. The floorplan check now
also fails on two pins on one spot, which the first try of this floorplan had at the
south edge where the hub's pins met S2's (GRT-0080, "Invalid pin placement").

Global route
------------

A global route of the placed top without its tree (a scratch run of the flow's
global-route hook) showed the floorplan's effect and what was left::

    M7 adjustment 0.25:  overflow 3,052 after 30 iterations (M6 2,842, M7 133)
    M7 adjustment 0.10:  overflow 0

The M6 figure there comes from the unbuffered clock nets, which the router holds to
M6 and M7 when no tree exists. The rest sat on M7 over S1, the only vertical layer
there, and in the hub's corner below it. Over the slices M7 carries straight wires
without pins, so the top's M7 adjustment is now 0.1 (flow/common/fastroute.tcl).

The flow's global route with the clock tree (make top-final-grt), from the
congestion reports of the step::

    iteration   5: 327 gcells, overflow 394
    iteration  10: 100 gcells, overflow 119
    iteration  15:  26 gcells, overflow  28
    iteration  20:   2 gcells, overflow   2

.. list-table::
   :header-rows: 1

   * - Pass
     - Box
     - Overflow at iteration 5
     - Overflow at iteration 20
   * - second, slices on the tree
     - 414.7 x 276.5 um
     - 11,439
     - 5,824
   * - third
     - 449.3 x 299.5 um
     - 394
     - 2

The flow's route then ended with 1,191 overflow after the layer assignment, 1,186 of
it on M6, although the two-dimensional route held only 2. M6 carries the clock
trunks and crosses the slices only on their reserved tracks. Global routes of the
tree database with the M6 adjustment at 0.1 (M6 and M7 at 0.1, the rest at 0.25)
cleared it on every layer, and so did one with M4 and M5 at 0.15 and M6 at 0.05.
The first, the smaller change, is the flow's setting.

Clock tree
----------

On this placement the tree builder's tree put the top's registers between 459 and
733 ps at SS (mean 619 ps, placement parasitics with the M5 clock estimate), 9,269
of 16,650 more than 40 ps from the mean. Its H-tree spans the bounding box of the L
(``CTS-0024 Normalized sink region: [(2.04, 4.59), (265.04, 208.72)]``), so branch
points fall on the slices and in the notch and are legalized to the nearest rows:
the latest register's clock runs from the root near the corner west to (122,101),
south to (125,60), east to a leaf at (304,40) and back to (260,21). The builder also
makes one tree of the clock gate copies, which it takes for macro sinks, and one of
the free registers, and balanced them with 95 delay buffers, 14 of them in a row at
the root of the register tree.

The top's tree of clk is now built by flow/top/clock_tree.tcl before the tree
builder, which is left with ring_clk. A root buffer beside the port feeds chains of
BUFx24 cells, one every 80 um or less, along shortest paths over the rows to nine
regions (hub, forward strip, channel, strip beside S1, three spans of the spine, the
gap between S2 and S3 and the rows east of S3), and to each slice clock pin. Each
region has a tree of equal depth, four ways at each level. Every clock gate copy has
one leaf buffer among its registers, and a gate group wider than 40 um is split
between copies. Free registers hang in groups of 24 behind a leaf buffer and a
BUFx4 cell that stands for the gate's delay. Delay buffers ahead of each region and
slice bring every mean arrival to that of the latest. flow/top/slice_trunk.tcl pads
the slice trunks again after legalization.

Figures of the tree stage on the same placement (SS, placement parasitics, M5 clock
estimate; the stage's run time on six threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree builder
     - Own tree
   * - Top registers, mean
     - 618.8 ps
     - 468.8 ps
   * - Top registers, earliest and latest
     - 458.8 and 733.3 ps
     - 451.9 and 495.0 ps
   * - Registers more than 40 ps from the mean
     - 9,269
     - 0
   * - Slices S0 to S3 against the top's mean
     - +22.5, +18.5, +37.5, +35.9 ps
     - -5.9, +11.9, -7.5, +2.9 ps
   * - Setup and hold after the stage's repair
     - -168.4 and -7.8 ps
     - -25.4 and +9.0 ps
   * - Hold buffers
     - 3,021
     - 557
   * - Run time of the stage
     - 55 min
     - 15 min

The latest slice register then arrives at about 492 ps (S1's pin at 228 ps and the
264 ps that the view states inside the slice), against the specification's 595 ps.
The balance was made on the M5 estimate. With the M6 estimate S1 stands 24 ps late,
and the trunks are routed on M6 and M7, so the slice offsets must be read again on
the routed top. The worst setup path after the stage is the enable of a new clock
gate copy in the strip beside S1, fed over a long wire from the spine.

Flat timing of the tree database through the hierarchy (make flat-timing on
4_cts.odb, SS, the placement estimate at the top and the final SPEF in the slices)::

    clock clk: 42332 register clock pins, insertion max 528.7 ps (u_slice3/u_banks.g_bank[3].u_bank.u_macro/rclk), min 431.1 ps (u_slice0/u_lookup.e4_done[0]$_SDFF_PN0_/CLK), skew 97.6 ps
    u_slice3: clk at its first clock cell 270.2 ps, insertion inside the slice 258.5 ps (limit 300 ps, reported only)
    clock pin slew: 62656 pins, worst 328.8 ps at wire24058/A, limit 320.0 ps (Liberty default, the SDC sets none), 1 pins over

The skew is within the 100 ps limit by 2.4 ps only, and one clock pin misses the slew
limit, so both are read again on the routed top.

Global route with the own tree
------------------------------

The flow's global route of the tree database (make top-final-grt, four threads) ended
without overflow on every layer (1,588,501 um of wire, 81,061 nets). The repair
that follows it, on global-route parasitics, left::

    repair_design: 294 slew and 7 capacitance violations, 470 buffers in 286 nets
    setup:  final WNS -45.2 ps, 8 endpoints left (RSZ-0062)
    hold:   1,792 endpoints found, 1,717 hold buffers, final WNS -62.5 ps at
            u_load_port3.ld_data[239] (RSZ-0064)

On placement parasitics after the tree, hold had been +9.0 ps. The misses sit on the
load port inputs of the spine's east end, whose registers hang on the longest trunk
chains. Their input delays count from the register that stood nearest the mean
arrival when the tree stage read the constraints, so a trunk that comes out later
on global-route parasitics than on the M5 estimate, by which the tree was padded,
moves these registers against it. The padding is to be made on the parasitics of
the routed trunk layers (M6 and M7) in the next pass. After the repair the stage
went on to its antenna repair (``Repair antennas...``, then ``GRT-0246 No diode
with LEF class CORE ANTENNACELL found``) and was still in it after more than an hour
on four threads, when these records were written. Detailed routing was therefore not
started, and the top still has no detailed route, GDS or sign-off run. The kit has
no antenna rules for sign-off to judge, so that step is the first thing to look at
in the next pass.
