Choice of ENTRIES
=================

The slice was synthesized by the flow (Yosys with read_slang, SS libraries, the
project's mapping settings) at five values of ``ENTRIES``, each in a work folder of
its own with ``VERILOG_TOP_PARAMS``.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells after synthesis
   * - 18
     - 25,487
   * - 19
     - 25,990
   * - 20
     - 26,575
   * - 21
     - 27,047
   * - 22
     - 27,608
   * - 24 (planned)
     - 28,773

An entry costs about 540 cells. 19 comes nearest the planned 26,000 cells a slice
and was chosen. The entry array is a circular queue whose pointers wrap at
``ENTRIES - 1``, so a size that is not a power of two needs no change. The bench's
multi-pass run filled slice 0 with a fixed eight groups beyond its sixteen entries of
four-pass loads; it now fills the slice by ``ENTRIES``, and all twelve runs pass at
both levels with 19.

The outline estimate (``make slice-outline``) asked for a core 82.1 um tall at 52%.
At ENTRIES 24 the same estimate had asked for 88.8 um, and 320 rows (86.4 um) had
given 52.0% at global placement, so the core was set to 296 rows (79.92 um, die
130.336 x 82.208 um). Global placement then read 51.9% in the floorplan check.

After the two clock-gate changes in the slice (registered counter events, spare
register loaded behind a full head) the slice synthesizes to 26,035 cells.
