=======================================================
Vector store-to-load forwarding buffer: design review
=======================================================

The architecture plan was reviewed before any design work by working concrete
cases through it: ordinary operation, limits, errors and mode changes, and the
area, pin, timing, clock and power budgets. Every finding came with a failing
case. The plan was fixed for each finding, and the fixes are part of the
specification and the interface specification.

Runs named ``test=`` are runs of the top-level testbench. ``make model`` runs
the Murphi message model (``model/murphi/group_protocol.m``) and pipeline
model (``model/murphi/slice_pipeline.m``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A four-beat group is taken in cycles 0 to 3, and a younger load of its
       last sector is taken in cycle 1 and matches in cycle 4, before that
       fragment exists. With a full slice the window has no bound.
     - serious
     - ``st_written`` reports each group once its fragments are in the
       slices, and the core sends a load only after every older group is
       reported (R1). Holding loads in the block instead would deadlock,
       because ``dr_ack`` waits for loads to be accepted.
     - ``make model`` (message), test=order
   * - 2
     - Loads arrive one a cycle and load A finds an extra pass in cycle 5. A
       registered ``ldk_ready`` still takes load F in cycle 5, which has
       nowhere to go.
     - serious
     - E1 is a four-sector queue, and ``ldk_ready`` is a register that
       counts every sector that can be on its way to the queue.
     - test=multipass
   * - 3
     - A freed entry is reused four cycles later, while a load that matched
       it can read the banks up to 11 cycles after its match. The load reads
       the new word with good parity and wrong data.
     - serious
     - An entry is pinned while a load in E2 to E4 has it in its match
       vector, and the tail does not allocate a pinned entry.
     - ``make model`` (pipeline), test=multipass
   * - 4
     - Load P needs three extra passes, load X behind it reaches E2 in cycle
       6, and an acknowledge in cycle 2 has freed X's entry in cycle 3.
     - serious
     - The acknowledge travels to the slice behind the loads taken up to its
       cycle and frees the head entry after they pass E2.
     - ``make model`` (message), test=order
   * - 5
     - ``rst_n`` alone while a drain write is outstanding. The acknowledge
       arrives after the reset and frees the entry of a new write before L2
       holds it.
     - serious
     - L2 resets its side of the drain link with ``rst_n``. ``dr_ack`` is
       ignored in reset, and one with no write outstanding is counted and
       changes nothing.
     - test=reset_clk, test=protocol
   * - 6
     - The bank pins are all on the 16.8 um edge, so a row of eight banks
       with pins towards the logic is at least 134 um long, more than the
       slice.
     - serious
     - Two columns of four, MY on the west and R0 on the east, pins facing
       the logic. ``fw`` wires cross the west column on M5 and M6.
     - ``make check-floorplan``
   * - 7
     - In a 330 x 220 um box the cut between the hub and S2 carries about
       1,300 signals against at most 1,230 usable tracks. The scan flops
       alone take half of the area budget of the slices.
     - serious
     - A 360 x 240 um box with slices of about 9,000 um2. The beat crosses
       the spine once and a second fragment builder makes the fragments of
       S2 and S3, which brings the cut to about 1,000 signals. S3's buses may
       use S2's reserved M6 tracks.
     - top-level global route without overflow; the first run with the slice
       views did not clear its overflow in 30 iterations, so the cut is
       still open
   * - 8
     - A misaligned unit-stride group gives two fragments in every slice but
       entries 2, 1, 1 and 1 after coalescing. Counts taken from the
       fragments make the drain read three entries of the next group.
     - serious
     - Every group ends with an end mark in each slice's stream, and each
       slice reports its own entry count, which the descriptor keeps.
     - test=random, test=ring, ``make model`` (message)
   * - 9
     - The last fragment of a group waits on a pinned entry while the drain
       reads the group. Bytes 16 to 31 are then coalesced into an entry
       already sent and never reach L2.
     - serious
     - A group is complete only when all four slices have reported it
       written. ``st_written`` and the drain wait for that.
     - ``make model`` (message), test=multipass
   * - 10
     - A stream of one-beat groups needs a descriptor write and a read every
       cycle on a single-port memory. With writes first the drain starves.
     - serious
     - Two-group prefetch buffer for the drain, writes and reads alternate
       when they meet, and the rate of one group every two cycles is stated.
     - test=onebeat
   * - 11
     - ``st_attr`` comes with every beat, but the descriptor keeps one value,
       so a beat with another value drains with the wrong attributes.
     - minor
     - ``st_attr`` is constant within a group, and a change is a counted
       protocol error.
     - test=protocol
   * - 12
     - Loads of the open sector every three cycles keep its entry pinned, so
       the coalescing fragment waits for ever and the store link stops.
     - minor
     - After eight cycles of waiting for a pin the slice lowers
       ``ldk_ready`` until the pin clears. Under R1 no load matches the open
       group, so the case needs loads that break R1.
     - test=order with such loads, ``make model`` (pipeline)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A load of age 10 waits in memory while group 10 is committed and
       drained. L2 then serves the load with group 10's bytes, although the
       group is younger than the load.
     - serious
     - Fixed in the specification by rule R2. The core commits a group only
       after every sector of every older load has left on ``fwk_``.
     - ``make model`` (message), test=random, test=order
   * - 2
     - After a squash, reports of squashed groups are still in flight and old
       fragments with the same ages are still in the queues, so a
       ``st_written`` cannot be matched to a group.
     - serious
     - Fixed by ``st_written_age`` and ``st_squash_done``. ``st_ready`` is
       low from the squash until ``st_squash_done``. Squash marks travel in
       order in every fragment stream and each slice answers with a report,
       so every report of a squashed group is dropped first.
     - test=squash
   * - 3
     - A write already in L2 overwrites newer data of another core in a load
       when L2 returns a later read before ``dr_ack``.
     - serious
     - Fixed by rule R3, under which L2 sends ``dr_ack`` before any load
       sector that it read after the write. The block keeps that order from
       the pins to E2.
     - test=order, ``make model`` (message)
   * - 4
     - The top-level IR analysis has no load for the four slices, and a slice
       analysis that feeds its M8 pins as ideal sources counts the M8 drop at
       neither level.
     - serious
     - The top's analysis loads each slice with the power of the slice's own
       sign-off run, 20.04 mW with its banks, and the current through the M8
       to M9 cuts over each slice adds up to it. The slice analysis feeds its
       M8 pins only where the top's M9 straps cross them, with the crossings
       of S2, the worst of the three sets that the placements give. At the
       top's first M9 pitch of 10.8 um that read 1.68% on VDD at the west bank
       column, so M9 is at 5.4 um and crosses every bank column. The slice then
       drops 1.11% on VDD and 1.07% on VSS against 1.2%.
     - signoff IR drop at both levels, sixth pass; the slice's IR run with
       the crossings (run record IR budget between the levels)

Review of changes after the plan
================================

The following changes were made while the RTL and the testbench were built.
Each came with a failing case, and the specification and the interface
specification state the result.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Second review case 2. The plan's port list has no way to tell the
       ``st_written`` of a squashed group from that of its replacement with
       the same age.
     - serious
     - Ports ``st_written_age[7:0]`` and ``st_squash_done`` added.
       ``st_ready`` is low from the squash until ``st_squash_done``, and the
       core waits for it (R5).
     - test=squash, ``make model`` (message)
   * - 2
     - The top's 15,586 flops in the plan's 23 ``clk`` chains give about 680
       flops a chain, above the limit of 500.
     - serious
     - 39 ``clk`` chains and one ``ring_clk`` chain at the top, slice chains
       from bit 40, 104 scan ports in all.
     - the top's floorplan check counts the chains after stitching; the scan
       shift simulation through every chain is not written yet
   * - 3
     - A stream of one-beat groups with the drain running. Descriptor writes
       and reads alternate, and with a two-group prefetch buffer the drain's
       reads fall behind, so the block takes 0.366 groups a cycle against
       the required 0.5.
     - serious
     - Four-group prefetch buffer. The block takes one-beat groups at one
       group every two cycles at best.
     - test=onebeat
   * - 4
     - A squash while a slice is full of entries of the squashed groups. A
       fragment of a squashed group waits for the tail, which only the
       squash mark queued behind it would free, and ``st_squash_done`` never
       pulses. Found by test=random and test=squash.
     - serious
     - The fragment queues drop words of the squashed range at their head
       until ``st_squash_done``, and the slice drops a data fragment waiting
       for the tail when a squash mark covering its age is queued behind it.
       A skid holding two such words with the mark not yet on the port is
       still open.
     - test=random, test=squash
