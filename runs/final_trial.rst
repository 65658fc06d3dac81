Final placement of the trial
============================

Both levels were placed again after the bench fixes, the top's logic-depth changes
(one-hot report heads and write pointer, one-hot spine FIFO select, duplicated intake
pointers, registered error events) and the slice drain's one-hot select, on the
second floorplan (``make slice-place slice-timing top-place top-timing``).

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup WNS, SS
     - Setup TNS
     - Hold WNS
   * - slice func
     - +11.1 ps
     - 0
     - +7.5 ps (SS), +0.3 ps (FF)
   * - slice shift
     - +3,852 ps
     - 0
     - +35.0 ps (SS)
   * - top func
     - -365.8 ps (was -418.6)
     - -283.0 ns (was -97.8)
     - +11.8 ps (SS)
   * - top shift
     - +688.6 ps
     - 0
     - +18.9 ps (SS)

The slice has 28,773 cells after synthesis and 31,876 after placement, SLVT 5.8%,
50% utilization. The top's flow synthesis gave 57,494 cells (slices and macros
counted as cells).

The top's worst setup paths now end in ``u_group_table.g_report[2]`` (next select and
count, -360.7 ps): the written report of S2 enters the one-hot write select of its
report FIFO without a register at the hub, after about 300 um of wire. TNS grew
because the one-hot selects spread each late input over more endpoints
(``u_drain.g_slice`` 2,696, ``u_spine_fifo.g_entry`` 1,848 and the builders' queues
1,364 each among the violating endpoints). The next change is a register on every
slice output at the hub end (reports, drain answers) and on the spine link, with the
FIFO room counts extended by one place. Not yet run: global routing, hold at FF at
the top.

From ``place_func.txt``::

    u_group_table.g_report[2].next_select[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  851.24 1211.92 -360.68 (VIOLATED)

After this run the slice started global placement at 49.7% (the one-hot drain select
and the squash cut had shrunk it), below the floorplan check's window of 50% to 55%.
The core was cut from 336 to 320 rows (die 130.336 x 88.864 um); global placement in
a clean checkout then started at 52.0% and the floorplan check was clean. Neither
level was placed to completion on the new outline in this session.
