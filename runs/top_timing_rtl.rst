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

Second round
------------

The slice abstract is now 130.3 x 82.2 um with ``ENTRIES`` at 19, and the top was
placed again from the committed RTL with it (``make top-place top-timing``, slice LEF
from the slice views). The func setup WNS at SS was -132.6 ps with a TNS of -49.9 ns.
With the shorter slices the worst paths were no longer the crossings to S2 but
long logic chains inside single units:

* The intake's group tracker ran from ``open`` through the beat age, the end of the
  uncommitted window, the commit decision, a second subtract from the committed
  point and the window compare to ``next_age`` and the squash guard, about 30
  cells (-132.6 ps at ``next_age``, -130.8 ps at ``squash_cut_age``).
* The spine builder's spill sector, ``beat_sector + beat_wrap``, was mapped as a
  41-bit carry ripple of OR gates (-116.0 ps into the stage of S3's queue).
* The group table's pop still began with the squash distance of each report head
  (-100.3 ps at S2's FIFO count), and ``written_age`` and the descriptor address
  followed it.
* The skid read pointer stood in front of the intake's element adders (-90.3 ps).
* ``drd_valid`` of S0, which reaches the hub late in the cycle, fed the count and the
  clock gate enables of its answer buffer (-114.8 ps, -93.7 ps).
* The control of the staged queue of S3 (valid flags and the gate enables behind
  ``frag_ready``) was placed 145 um from S3's pins, between them and the builder,
  because the stage's hold decision needed both the push and the slice's ready in
  the same cycle (-93.5 ps).

From ``place_func.txt`` of that run::

    u_intake.next_age[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  857.84  990.48 -132.63 (VIOLATED)
    u_group_table.squash_cut_age[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  845.19  975.95 -130.77 (VIOLATED)

The changes kept are these, none of which moves a latency:

* The group tracker takes the end of the window as one past the beat age, whether
  the beat closes its group or not, with the increments taken from the registers
  before the age is selected. The squash window is measured from the base before
  the cycle's commit and excludes only the base when the commit is taken, so it no
  longer waits for the commit decision. Both forms were checked against the old
  equations for every value of the ages and flags involved.
* The spill sector's carry is a prefix tree of the sector bits, six levels deep.
* Each report FIFO keeps the class of its head (ready, squash mark, stale) in three
  registers. The class for the next cycle is worked out for the head and for the
  report that would replace it, each against the held and the starting squash
  point, and the pop and the squash start only select among the four. The pop then
  starts from flops. The older test is the top bit of point + ~age, which is clear
  exactly for a distance of 1 to 128.
* The element adders run on both skid entries, and the read pointer selects the
  sums.
* The answer buffers of S0 and S1 keep write and read counts, so ``drd_valid`` only
  steps a counter, and the free place loads the answer bus in every cycle.
* The staged queues of S2 and S3 never hold their stage. It passes its fragment on
  in the next cycle to three places beside the slice (the head and two behind it),
  and the builder pushes against three credits, each returned one cycle after its
  fragment leaves the head. Everything that ``frag_ready`` decides sits beside the
  slice, one push a cycle is kept, and the fragment latency is unchanged. It costs
  339 flops for each queue.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Func WNS (ps)
     - Func TNS (ns)
     - Placed logic, flops, gates
     - Synthesized cells
   * - before
     - committed RTL, new slice abstract
     - -132.6
     - -49.9
     - 47,918
     - 61,850
   * - first
     - tracker, spill prefix, head class, element adders, drain counts
     - -240.7
     - -24.2
     - 50,164
     - 64,387
   * - second
     - as first; older test as a top bit; older place and head choice of the S2
       and S3 answer buffers beside the slice
     - -346.8
     - -150.8
     - 49,996
     - not kept
   * - third
     - as second, credit queues for S2 and S3
     - -372.0
     - -163.4
     - 51,417
     - 65,305
   * - fourth
     - as third without the answer buffer change (final)
     - -104.9
     - -18.6
     - 50,756
     - 65,212
   * - fifth
     - as fourth without the credit queues
     - -403.5
     - -151.2
     - 50,193
     - 63,747

The logic chains left the lists in the first run, whose TNS halved. Its WNS came
from the load register of port 0, placed 130 um below S0 and driving the slice pin
through an INVx1 (``u_slice0/ld_data[161]``, -240.7 ps). In the second run the
buffer's head choice beside S2 hung 330 selects on one flag, and a tree of 315 ps
and weak mux cells on the 250 um to the hub gave -214 ps at ``dr_data``, while the
landing register of S3 still moved towards the hub. In the same run and the third
the spine builder itself was spread from x = 103 to 216 um, and its own control
paths reached -280 to -347 ps. The answer buffer change was dropped. The placer
moves the registers that only pass a slice signal on by tens of microns from run
to run. The fifth run, whose RTL differs from the first only in the older test,
gave -403.5 ps at ``dr_data`` (the answer path from S2 and S3 spread across the
spine) against -240.7 ps, so one run's figures carry 100 ps or more of noise and
the table ranks the changes only roughly. The credit queues are kept because the
fourth run is the best of the five and because they take the queue control of S3
off a path that needed the builder and the slice in the same cycle.

.. list-table:: Fourth run, SS, placement parasitics, ideal clocks
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - -104.9 ps
     - -18.6 ns
     - +11.8 ps
   * - shift
     - +688.6 ps
     - 0
     - +20.1 ps

Placed cells: 20,949 buffers, 33,664 logic, 16,998 flops, 94 clock gates. The hub
is 50.7% full, the spine 28.9% and the west strip 51.9%. From ``place_func.txt``::

    u_drain.g_slice[3].g_landing.arrival_toggle$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  858.81  963.73 -104.92 (VIOLATED)
    u_slice0/frag_data[128] (stlf_slice)  183.00  278.77  -95.77 (VIOLATED)
    u_drain.g_slice[3].g_landing.landing[160]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  836.81  920.13  -83.32 (VIOLATED)
    u_slice0/ld_data[216] (stlf_slice)    183.00  255.64  -72.64 (VIOLATED)

The control of S3's queue now sits beside S3 (x = 311 um), and its worst path is
-56.0 ps, against -93.5 ps before.

The target of -45 ps is not met. All but one of the paths worse than -45 ps run
between a slice pin and a register that the placer left far from it, not through
logic. The exception is ``dr_ready`` into the drain's acknowledge count (-56.2 ps),
where the count's adder follows the transfer, and both sums could be formed ahead
of ``dr_ready``. The
landing register and the arrival toggle of S3 were placed 110 um west of S3's drain
pins (-104.9 ps). The fragment, load and reset inputs of S0 are driven from
registers below S1 or in the west strip, about 90 um from pins that face the
3.5 um channel (-95.8 ps and -72.6 ps), and the S0 queue control and answer count
wait for S0's ``frag_ready`` and ``drd_valid`` across the same distance (-72 ps).
These registers drive their long wires through x1 flops and inverters, which only
the repair after placement sizes, and the flow's placement stage has none. The
bench passes 12 of 12 runs at both levels (load latency 8 cycles, 4 sectors a
cycle, 0.509 one-beat groups a cycle against 0.514 without the credit queues),
the four-state check passes, and 28 of 30 mutants and 18 of 20 control mutants
are caught, which meets the bars of 28 and 18 exactly. test=squash reaches its 40
squashes after 11,029 cycles (16,040 without the credit queues). The synthesized
cell count grew by 3,362 to 65,212 (the two copies of the element adders, the
prefix trees and two more 339-bit places).
