Slice timing ECO on the routed layout
=====================================

The routed slice missed setup at SS by 16.5 ps on 14 clock gate enables of the skid
head, after the first threshold-voltage ECO. Every data cell on those paths was SLVT
already. The path ends at a clock gate whose clock pin sits on a leaf of the ungated
tree (141 ps after the edge), while its launching register sits behind another copy of
the same gate (255 ps), so about 114 ps of the cycle go to skew. The gate's enable
setup time at SS is 76 ps in its RVT flavour and about 50 ps in SLVT.

Two faults in the ECO script were found while reading these paths. The pins of a
timing path run from the endpoint back to the clock source, and the loop had walked
all of them, so it also swapped buffers of the launching clock tree. It also skipped
every clock gate, including the one that ends the failing path.

The ECO (flow/slice/eco_timing.tcl) now walks each failing path from its endpoint to
the launching register or memory and stops there, so the clock tree is left as built.
A clock gate that ends a path is swapped to SLVT with the data cells. The footprints
are equal, so the routing stands and only a new GDS is written.

::

    worst slack max -42.38
    worst slack min 7.38
    eco: round 0, 57 failing endpoints, 105 cells swapped
    eco: round 1, 8 failing endpoints, 18 cells swapped
    eco: 123 cells swapped to another flavour
    worst slack max 1.28
    worst slack min 3.53

The full sign-off run of the slice on this layout (``signoff run
signoff/stlf_slice.toml --record``) gave ``SIGNOFF PASS stlf_slice: 27 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO
     - This ECO
   * - Setup, func, SS
     - -16.5 ps (14 endpoints)
     - +1.3 ps
   * - Hold, FF
     - +7.3 ps
     - +3.5 ps
   * - Hold, SS
     - 
     - +12.6 ps
   * - Power, TT
     - 20.2 mW
     - 20.0 mW
   * - IR drop, VDD and VSS
     - 1.06%
     - 1.05% and 1.06%
   * - Clock port skew, SS
     - 
     - 21.1 ps (limit 45.5 ps)
   * - Clock pin slew, TT
     - 37.8 ps
     - 37.8 ps

Hold at FF fell by 3.8 ps, because faster data cells shorten the short paths too. It
is the first figure to watch in the flat timing of the top, which read a block's hold
4 to 6 ps worse than the block alone on other designs.
