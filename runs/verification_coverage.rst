Coverage and mutant survivors
=============================

Line and branch coverage and the mutant draw were taken at both levels with the
twelve runs of the top-level testbench (``signoff run signoff/stlf.toml --only
coverage``, ``--only mutants``, and the same for ``signoff/stlf_slice.toml``, where the
slice is measured inside the top). Coverage was above the bar of 90% before any
change. The one branch that no run reached and one of the four survivors at the top
led to new stimulus and checks in existing runs. No run was added, and no coverage
exclusion was needed.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - top, before
     - 100% (876 of 876)
     - 99.7% (349 of 350)
     - 28 of 30
     - 18 of 20
   * - top, after
     - 100% (876 of 876)
     - 100% (350 of 350)
     - 29 of 30
     - 18 of 20
   * - slice, before
     - 100% (327 of 327)
     - 99.3% (147 of 148)
     - 30 of 30
     - 19 of 20
   * - slice, after
     - 100% (327 of 327)
     - 100% (148 of 148)
     - 30 of 30
     - 19 of 20

The branch not reached was the first arm of ``mark_age`` (``rtl/stlf_slice.sv:97``),
a squash mark in the second word of the slice's input skid. A mark that arrives while
the head fragment waits for a valid tail cuts that fragment from the port in the
same cycle, so the mark only stops in the skid while the head waits for a pin. Under
R1 no coalesce waits for a pin, and a pinned tail is released a few cycles after its
acknowledge. The specification lists loads that break R1 in test=order, but the run
had none. They are now there, and the branch is reached.

Bench additions
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Added
   * - test=order
     - 160 loads that break R1 on the sector of the open group, one a cycle, so that
       the group's next coalesce waits for the pin. The group must be written within
       60 cycles of its second beat, and it is written after 25. With the pin wait
       limit removed from a scratch copy of the RTL the run fails. In a second round
       the group is squashed while its fragment waits. The data of these loads is not
       checked, since they break R1.
   * - test=squash
     - Slice 0 filled with 24 entries of older uncommitted groups and a fragment of a
       younger open group waiting for the tail, squashed alone and then together with
       the younger half of the older groups. With the slice's cut of a waiting
       fragment removed from a scratch copy of the RTL this part hangs, while
       test=random still passes.
   * - test=ring
     - Descriptors of four drained groups, selected through hub config0 and read in
       status4 to status7, against the layout of the specification, Descriptor.
   * - test=capacity
     - The descriptor of each group above the capacity rule (24 entries and the error
       flag in slice 0, one entry in slice 1).
   * - test=reset_clk
     - ``rst_n`` for 16 cycles at each of 48 offsets from the first beat of a
       committed four-beat group. The group is written about 15 cycles and done about
       38 cycles after its first beat, so every stage from the intake to ``st_done``
       meets a reset.
   * - test=parity
     - Parity inject under random traffic on slices 0 and 2 as well as 1 and 3.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Mutant
     - Change
     - Result
   * - top 24, ``rtl/stlf_sync.sv:12``
     - first stage of the hub's ``u_sync_config_answer`` stuck at 1
     - The ``clk`` side of the hub's configuration crossing copies once, 64 cycles
       after reset, and never again, so hub config0 no longer selects the descriptor
       that status4 to status7 return. Caught by test=capacity and test=ring.
   * - top 7, ``rtl/stlf_frag_builder.sv:167``
     - bit 0 of ``group`` stuck at 1 in the spine builder
     - No output changes. The bit is masked with ``candidate[j][0]``. When that bit is
       set, piece 0 is the first piece and ``group`` already holds
       ``beat_same[0][0]``, which is 1 because ``beat_same`` is loaded from
       ``prep_same`` (diagonal 1) at every take that loads ``remaining``.
   * - top 96, ``rtl/stlf_slice_entries.sv:251``
     - ``rep_valid`` of slice 2 without reset
     - No output changes with a reset of the minimum length. The slice enters and
       leaves reset two cycles after the group table. In its first reset cycle
       ``rep_valid`` can still take a report, which the group table ignores in reset,
       and from the second the skid is empty.
   * - top 100, ``rtl/stlf_group_table.sv:296``
     - ``written_held`` without reset
     - No output changes with a reset of two cycles or more. ``written_held`` can be
       set in the first reset cycle, while ``st_written`` is held at 0, and is
       cleared in the next, because ``info_count`` is then 0 and no group completes.
   * - slice 103, ``rtl/stlf_slice_entries.sv:144``
     - ``occupancy != 0`` stuck at 1 in ``free_now``
     - No output changes. An acknowledge reaches a slice only for an outstanding
       write, whose entry stays valid until that acknowledge frees it. A squash
       removes only entries of uncommitted groups, and a stray ``dr_ack`` is counted
       at the hub and not passed on.

The equivalence proof of the mutant check did not finish for 7, 96, 100 and 103, so
they stay survivors and count against the bars. With 7, 96 or 100 switched on alone,
all twelve runs still pass.

Bench time
----------

The twelve runs simulate 132,484 ``clk`` cycles, against 121,188 before. The bench
checks of the two levels report 13.7 s and 19.0 s of RTL simulation for all twelve
runs (the figure follows the load of the machine), within the limit of 40 s. Every
run passes at both levels, and ``make fourstate`` passes.

With the later RTL
------------------

The figures above were taken on the RTL before ``ENTRIES`` went to 19 and before the
top's hub-end registers. With both, and these bench changes merged, all twelve runs
pass at both levels, and the top's mutant check draws a new survivor while the one
in the hub's synchronizer stays caught (28 of 30 and 18 of 20, bars 26 and 14):

* 11, ``stlf_slice_drain.sv:83``: the drain read error of slice 3 stuck at 0. An
  entry's error flag reaches ``dr_err`` only when a group that broke the capacity
  rule in slice 3 is drained, and no run drains such a group through slice 3. It
  needs a better test.

Slice 3 capacity and the two-word skid
--------------------------------------

test=capacity has a third group, which breaks the capacity rule in slice 3. It
writes ``ENTRIES`` + 2 sectors of slice 3, coalesces into the first of them, writes
once more into a dropped sector and holds one entry in each of slices 0 and 2, so
three of its fragments are dropped in slice 3. Loads are issued on the coalesced
sector, on both dropped sectors and on the two other entries, and the group is then
committed and drained. The testbench expects what the specification gives for such a
group: ``st_written``, a descriptor with 19 entries and the error flag in slice 3,
21 drain writes in slice order with ``dr_err`` = 1 on every one, loads that take
the dropped bytes from memory, three more drops in slice 3's status5[31:16], and no
hang.

Mutant 11 still survives, and no run can catch it. The top's drain sets ``dr_err``
from the capacity flags of the group's descriptor as well as from ``drd_err``, and a
slice sets the error flag of its entries only when it drops a fragment, which also
sets its flag in the group's written report. The capacity term of slice 3's
``drd_err`` therefore never decides ``dr_err``, and the mutant changes no output.
Scratch copies of the RTL show both halves:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Change in the scratch copy
     - test=capacity
   * - none
     - passes
   * - entry error term removed from ``drd_err`` in all four slices
     - passes, and so do the other eleven runs
   * - group flags removed from ``dr_err``
     - fails on the writes outside the overflowing slice. The 19 writes of slice 3
       keep ``dr_err`` ("slice 3 capacity group gave 19 drain writes with dr_err,
       expected 21").
   * - group flags removed and ``drd_err`` of slice 3 held at 0
     - fails, also on the 19 writes of slice 3

The equivalence proof of the mutant check gave no result for 11. The mutant check
still draws the same 30 and 20 mutants and catches 28 of 30 and 18 of 20.

test=squash has four more rounds, two in slice 0 (direct fragment queue) and two in
slice 3 (staged queue). The slice is filled with 19 one-entry groups that are written
and not committed, and a two-beat group of eight fragments for that slice follows.
Its first fragment waits for the tail at the head of the slice's input skid, the
second stands behind it, and the rest wait in the top's fragment queue and builder,
ahead of the end mark. The first round of each slice squashes the waiting group
alone. The second squashes the younger ten filler groups with it, so the tail is
held by entries that only the squash mark frees. This is the case listed as open in
the specification. Every round finishes. A probe in a scratch build traced the second
round in slice 3 (cycles of the run):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Slice 3 and its fragment queue
   * - 2049
     - ``st_squash`` with age 84. Skid head and spare hold fragments of group 94
       that wait for a valid tail, the port holds its third fragment, 19 entries
       are valid.
   * - 2051 to 2059
     - The queue's squash cut is on from 2051 and drops the word at the queue head
       in every cycle, except 2054 and 2058, in which the staged queue's head is
       empty. The end mark of group 94 is dropped in 2059.
   * - 2060
     - The squash mark is on the port, and the slice drops the skid head.
   * - 2061
     - The spare is at the head and is dropped, and the mark enters the skid.
   * - 2062 to 2071
     - The mark removes ten entries, one a cycle.
   * - 2072, 2076
     - Squash report, then ``st_squash_done``.

The state is reached for 11 cycles and ends through the queue cut. Each stream is in
age order and a squash covers its age and every younger group, so every word between
the skid and the mark belongs to the squashed range. The queue cut stays on until
``st_squash_done``, which waits for this slice's squash report, so the mark always
reaches the port. In a scratch copy without the queue cut, with every new round
squashing the younger filler groups, slice 0 stays in the state from ``st_squash`` in
cycle 1441 (skid head and spare of group 47 waiting, its third fragment on the port,
19 entries valid, ten of them squashed) and the run fails at cycle 1500 ("squash
behind two waiting words in slice 0 did not finish"). The older rounds with one
waiting word pass there. The deadlock therefore needs a slice without the top's
fragment queues in front of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs passed
     - ``clk`` cycles, all runs
     - RTL simulation, all runs
   * - top, before
     - 12 of 12
     - 131,890
     - 18.9 s
   * - top, after
     - 12 of 12
     - 133,736
     - 15.0 s
   * - slice, after
     - 12 of 12
     - 133,736
     - 14.2 s

test=capacity grew from 8,615 to 9,736 cycles and test=squash from 11,029 to 11,754.
The simulation time follows the load of the machine, and both levels stay within
the limit of 40 s.

Open
----

* The survivors that change no output: top 7, 11, 97 and 102 in the current draw (97
  and 102 are 96 and 100 of the table above) and slice 103.
* The specification, Verification, does not yet mention the descriptor reads of
  test=ring and the reset sweep of test=reset_clk.
* The specification's open item on the two-word skid describes the slice alone.
  Inside ``stlf`` the queue cut closes it.
