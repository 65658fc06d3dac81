Second floorplan pass
=====================

The trial slice was 164.9 x 71.7 um, so the west column of the L had to be 175 um
wide and the box grew to 525.3 x 350.2 um. Long wires and a hub at 24% density cost
the top most of its -430 ps. The slice was made squarer and the L sized to it.

The slice core follows from the cells after the scan swap and padding (5,209 um2) and
the banks (817 um2): 52% needs 11,589 um2, so at a 128 um core width the core is
90.7 um tall, which holds the bank stack (69.4 um with halos). The 1,126 south pins
fit on M5 alone. The top's u is the smallest 0.768 um step that holds the strip beside
S1 (6.144 um), a slice and the margin: 138.24 um, so the box is 414.72 x 276.48 um.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Outline
     - Setup WNS, SS
     - Setup TNS
     - Hold WNS
   * - slice func, before
     - 164.9 x 71.7 um
     - +18.3 ps
     - 0
     - 0.0 ps (FF)
   * - slice func, after
     - 130.3 x 93.0 um
     - +6.3 ps
     - 0
     - +0.1 ps (FF)
   * - top func, before
     - 525.3 x 350.2 um
     - -430 ps
     - -386 ns
     - +12.3 ps (SS)
   * - top func, after
     - 414.7 x 276.5 um
     - -418.6 ps
     - -97.8 ns (1,844 endpoints)
     - +11.8 ps (SS)
   * - top shift, after
     - 414.7 x 276.5 um
     - +688.6 ps
     - 0
     - +17.6 ps (SS)

Utilization after placement: hub 58.1%, spine 36.5%, strip 53.6%; the slice 51%.

The top's worst group is now logic: ``u_group_table.squash_point`` into the report
pointers, the descriptor address and the drain's prefetch age (-418.6 ps, about 800
ps of compares and 480 ps of buffered wire across the hub). Then the intake into the
hub's error counter (-221.7 ps), the spine link FIFO's read pointer into the spine
builder (-202.8 ps, fan-out), and the slice outputs to the hub and the west registers
(-125 ps, wire plus a slice budget of 180 ps on ``drd_*`` that leaves too little for
300 um).

Open: 1,895 nets cross the hub-to-S2 cut below S2 against 889 free M4 and 571 free
M6 tracks, so global routing will overflow there unless the spine grows or buses move
over the slices on M7. Top hold at FF was not read. Global routing was not run.
