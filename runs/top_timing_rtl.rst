Top timing by RTL changes
=========================

The top was placed again from the RTL of the final trial (``make top-place
top-timing``, slice abstract of 130.3 x 93.0 um) and gave the same func setup WNS of
-365.8 ps and TNS of -283.0 ns at SS. The slice leaves 180 ps of the cycle to its
outputs (arc of 729 ps in its boundary model) and needs its inputs by 210 ps, so a
top register at a slice port must sit within about 100 um of the pin. The report
FIFOs and the drain answer buffers were written straight from the slice pins, so the
placer put those of S2 and S3 beside the slices, while the logic that pops them and
selects among them stayed in the hub. Every decision then crossed the 300 um to S2
or S3 twice in one cycle: report head, completion, pop (-360.7 ps), and the drain's
slice walk, answer select and ``dr_data`` (-365.8 ps). In the spine the link FIFO's
read mux fed the 43-bit spill sector incrementer before the beat register
(-268.7 ps), and the builder's fragment logic ran on into the queue heads beside S3
(-205.2 ps). From ``place_func.txt`` of that run::

    u_drain.dr_data[113]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  857.89 1223.65 -365.76 (VIOLATED)
    u_group_table.g_report[2].next_select[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  851.24 1211.92 -360.68 (VIOLATED)

The changes kept are these. Each written report is registered beside its slice
before the group table's FIFO, so FIFO, head and completion logic sit together at the
hub. The answers of S2 and S3 land in a register beside the slice, which is also the
younger place of the two-answer buffer, so the request count stays at two and the
request loop at six cycles. Whether the landing register holds an answer is kept as
two toggles, one beside the slice and one at the hub, so the pop never travels to the
slice. S0 and S1 keep their straight-written buffers, because their drain pins face
the channel between them and the corner at the notch, where no rows are free. The
spine builder registers only the element sectors and increments the spill sector
after the beat register, which also drops 160 flops. The queues of S2 and S3 get a
stage register beside the builder, so the head beside the slice is loaded from
registers only. They hold three fragments and keep one a cycle with a registered room
signal.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Func WNS (ps)
     - Func TNS (ns)
     - Cells (Yosys)
   * - before
     - final trial
     - -365.8
     - -283.0
     - 45,634
   * - first
     - report register; landing register and a third request for every slice;
       link register at the spine end with a fifth credit; spill increment after
       the beat register
     - -1,595.1
     - -2,096.4
     - 47,716
   * - second
     - report register; landing register for every slice with two requests;
       spill increment; staged queues of S0, S2 and S3
     - detailed placement failed
     -
     - 46,969
   * - third
     - as second, landing register for S2 and S3 only
     - global placement did not converge
     -
     - 46,969
   * - final
     - as third, queue of S0 not staged
     - -190.7
     - -34.2
     - 46,553

The first run added 1,534 flops, most of them landing registers and buffer places of
S2 and S3, and drew the drain and the spine builder into the spine (54.6% full
against 37.6% before), with four crossings of the cut on the worst path. The baseline had
no violating endpoint at the link FIFO's inputs, so the link register was dropped
rather than kept as cells without a purpose. In the second run 46 cells, S0's landing
register with the ring entry register, were left in the corner between S0, S1 and
the notch, and detailed placement failed. In the third, global placement stayed at an overflow of 0.34 and
then rose to 0.93 after 6,900 iterations, so it was stopped. The staged head of S0,
drawn towards the 3.5 um channel between S0 and S1, is the likely cause, since the
next run without it converged. The final run left
two cells of S0's fragment path (``_85603_``, ``place20883``) in the notch, and
detailed placement failed on them with the flow's window of 100 rows. The figures of
the final run come from detailed placement run again on its resized database with
``DETAIL_PLACEMENT_ARGS='-max_displacement {1500 500}'`` on the command line. No
flow file was changed.

.. list-table:: Final run, SS, placement parasitics, ideal clocks
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - -190.7 ps
     - -34.2 ns
     - +11.8 ps
   * - shift
     - +688.6 ps
     - 0
     - +12.9 ps

Placed cells: 22,067 buffers, 31,530 logic, 16,296 flops, 92 clock gates. The hub
is 58.1% full, the spine 36.8% and the west strip 52.0%. From ``place_func.txt``::

    u_group_table.g_report[2].count[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  858.92 1049.58 -190.66 (VIOLATED)
    u_group_table.g_report[3].next_select[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  857.76 1024.89 -167.13 (VIOLATED)

Still open. The FIFO pointers of S2 were placed 130 um east of the completion
logic, and the squash distance of each report head (an 8-bit subtract and
compare) comes before the completion, so the pop path is -191 ps. A head
classification held in a register with the head would remove the compare from it.
The descriptor address (-152 ps), ``written_age`` (-149 ps), the intake's element
addresses (-105 ps) and the drain buffer of S3 (-74 ps) follow. S0's load and
fragment inputs (-88 and -82 ps) have no rows beside their pins, and the queue of S0
could not be staged without placement failing. The flow's detailed placement window
does not reach from the notch or the S0 corner to free rows.

The bench passes 11 of 12 runs. test=squash takes 32 squashes in its window against
its floor of 40. Each squash is checked, and the count depends on when the random
core finds an idle store cycle and an uncommitted group, which any change of store
latency moves. Over seeds 1 to 9 the final RTL gives 32 to 50 squashes (mean 38) and
the RTL before gives 33 to 55 (mean 41), and both fall below 40 for five of the nine
seeds. For the same reason the mutant check could not run on the final RTL. The RTL
of the third run, with the queue of S0 staged, passed the bench (51 squashes) and the
mutants (27 of 30, 18 of 20) but could not be placed. The one-beat rate is 0.514
groups a cycle and the load latency 8 cycles. The cell count grew by 919 to 46,553,
above the locked ceiling of 32,000 and within the size bar of 48,000.
