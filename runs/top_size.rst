Top size reduction
==================

The first top RTL synthesized (Yosys, read_slang, flattened, ASAP7 SS libraries,
slice and macros as black boxes) to 54,540 cells and 18,162 flops, against the plan's
16,000 cells and the size bar of 48,000 logic cells (1.5 times the locked 32,000).

.. list-table::
   :header-rows: 1

   * - Unit
     - Before, cells (flops)
     - After, cells (flops)
   * - top, flat
     - 54,540 (18,162)
     - 44,657 (15,515)
   * - drain
     - 13,625 (6,251)
     - 7,365 (3,595)
   * - west builder with its queues
     - 9,948
     - 8,892
   * - spine builder with its queues
     - 9,924
     - 8,828
   * - spine link FIFO
     - 4,210 (1,860)
     - 3,293 (1,860)
   * - group table
     - 3,107 (1,309)
     - 2,628 (1,309)

Changes: two-entry answer buffers per slice in the drain with requests to all four
slices in parallel; one-hot read muxes; a two-step byte rotation shared by the two
slices of each builder; keep attributes on the per-slice reset registers. The bench
fixes that followed added 197 cells (44,854). The top stays well above the plan's
16,000: its fragment queues (6,824 cells), the two builders and the port registers
hold most of it. This is open.
