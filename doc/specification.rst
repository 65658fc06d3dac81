=====================================================
Vector store-to-load forwarding buffer: specification
=====================================================

Design
======

The block ``stlf`` holds vector store data that has not yet been written to L2
and merges it into load sectors that return from memory. One instance sits in
each vector core. Store beats arrive on one 256-bit valid/ready link and are cut
into 32-byte sector fragments with byte masks. The fragments are routed to four
identical slices (``stlf_slice``) by address bits [6:5]. Each slice matches
the returning load sectors of its interleave against all of its entries, takes
each byte from the youngest store group that is older than the load, and sends
the merged sector out. Committed groups drain to L2 on a 256-bit valid/ready
port. A register ring on its own clock carries configuration and counters.

The block is built in ASAP7 for 1.1 GHz as a top level with four copies of one
hardened slice. It contains 34 SRAM macros. The measured cell counts exceed the
plan's estimate at both levels, as given under Floorplan, Size.

The ports and registers, and what is seen at them, are specified in the
interface specification.

Units
=====

.. list-table:: Top-level units (``stlf``)
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - intake
     - Skid register with a registered ``st_ready``. Computes the element
       addresses, splits elements that cross a sector boundary, rotates the
       bytes into sector position and merges pieces that fall in one sector.
       Sends at most one fragment a cycle to each slice through a queue per
       slice. The fragments of S0 and S1 are built here.
   * - spine fragment builder
     - A second copy of the split, rotation and merge stages, placed in the
       spine. It builds the fragments of S2 and S3 from the beat, which the
       intake sends east once together with its element addresses.
   * - group table
     - 128 groups in age order with intake, commit and drain pointers. A group
       is complete when all four slices have reported it written, each with
       its entry count. Handles squash and the protocol checks.
   * - descriptor memory
     - ``stlf_desc_ram``, a 128 x 128 single-port memory built from two
       fakeram7_128x64. One descriptor per group number, written once when the
       group is complete and read once by the drain into a four-group
       prefetch buffer, and by the ring in idle cycles.
   * - drain
     - Takes the oldest committed and complete group, reads its entries from
       all four slices in parallel, sends at most one sector a cycle on
       ``dr_``, routes each ``dr_ack`` to the slice of its write and pulses
       ``st_done``.
   * - load and forward registers
     - One register stage on each ``ldk_`` input near the south pins and on
       each ``fwk_`` output near the west pins, so all four ports have the
       same latency.
   * - ring node, reset synchronizers
     - The hub node of the ring with its counters, and one synchronizer with
       its reset pipeline for each reset.

Every slice port is registered at the top beside the slice, because the slice
leaves about 180 ps of the cycle to its outputs and needs its inputs 210 ps
after the edge. The wire between a slice and the hub logic then runs from
register to register.

.. list-table:: Top registers at the slice ports
   :header-rows: 1
   :widths: 22 78

   * - Ports
     - Register beside the slice
   * - ``rep_``
     - Report register of the group table. A report enters the group table's
       FIFO one cycle after the slice sends it.
   * - ``frag_``
     - Head of the fragment queue. The queues of S2 and S3, whose builder
       stands up to 150 um from their pins, first register each fragment in a
       stage beside the builder, which passes it on in the next cycle. Beside
       the slice they hold four fragments, the head and three behind it, which
       the builder fills against four credits. A credit is registered beside
       the slice when its fragment leaves the head and reaches the builder's
       count in the next cycle, so the slice's ``frag_ready`` only acts on
       registers beside the slice. A credit takes four cycles around the
       loop, and four credits keep one fragment a cycle. Their fragments
       reach the slice one cycle later than those of S0 and S1.
   * - ``drd_``
     - For S2 and S3 a landing register, the younger place of the two-answer
       buffer. S0 and S1 have no rows beside their drain pins, so their
       answers are written straight into the buffer. Its free place loads
       ``drd_`` in every cycle, and ``drd_valid`` only steps a counter.
   * - ``ld_``, ``ld_ack``, ``drd_req``
     - Load port register, drain acknowledge and request registers.

.. list-table:: Slice units (``stlf_slice``)
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - entry array
     - ``ENTRIES`` entries in flops (parameter, 19 in this design, 16 to 32
       allowed). Each holds valid, state, sector address [47:7], group age and
       a 32-bit byte mask. The array is a circular queue in age order,
       allocated at the tail and freed at the head.
   * - fragment writer
     - In one cycle compares a fragment with the entries of the open group,
       then coalesces (mask OR, bank write of the new bytes) or allocates the
       tail. The next fragment sees the entry just written.
   * - bank array
     - Eight ``stlf_bank`` (fakeregfile_32x46). Bank j holds bytes 4j to 4j+3
       of every entry at the word addressed by the entry number.
   * - load pipeline
     - Stages E1 to E6, described below.
   * - drain reader
     - Reads whole entries of the draining group for the top in drain order,
       one a cycle, on the bank read port.
   * - ring node
     - Slice configuration and counters.

Load pipeline
=============

A load sector accepted on ``ldk_`` in cycle 0 moves through the block as
follows when it needs one pass and meets no contention.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Cycle
     - Stage
     - Action
   * - 0
     - ``ldk_`` pins
     - Sector valid and accepted.
   * - 1
     - top load register
     - Sector on the slice's ``ld_`` inputs, written into the E1 queue (four
       sectors) at the end of the cycle.
   * - 2
     - E2
     - Sector address and age matched against all entries, giving the match
       vector.
   * - 3
     - E3
     - For each byte the youngest matching entry whose mask has the byte, and
       the pass count.
   * - 4
     - E4
     - Bank read addresses. The macro samples the address at the end of the
       cycle.
   * - 5
     - E5
     - Bank data and parity check, registered.
   * - 6
     - E6
     - Merge with the load bytes into the slice output register.
   * - 7
     - slice ``fw_``
     - Slice ``fw_valid``, captured by the top forward register.
   * - 8
     - ``fwk_`` pins
     - Merged sector valid.

The single-pass latency is 8 cycles (figure ``load_latency_cycles``) against
the limit of 9. Each port takes one sector a cycle, so with the drain idle the
block takes and returns four sectors a cycle (figure
``load_sectors_per_cycle`` = 4.00). Sectors leave each port in the order in
which they were accepted.

A group g is older than a load of age a when (a - g) mod 256 lies in 1 to 128.
A load can see groups from its age minus the in-flight limit up to its age
plus the limit minus one, so the age space must hold at least twice the
in-flight limit. The 256 ages meet this for 128 groups in flight with no
margin.

The match vector and the per-byte select of a sector are computed once, from
the entry state before the edge at which the sector enters E2, and stay with
the sector through every held stage. An acknowledge that frees an entry at
that same edge is ordered after the match. The select takes, for each byte,
the youngest older entry by position in the entry queue and not by age number,
because an entry of a group that is already done can still be in the queue
while younger groups reuse its age.

A bank whose four bytes are taken from k > 1 different entries costs k - 1
extra passes. The pass count of a load is 1 plus the largest k - 1 over its
eight banks, so at most 4. During extra passes the load stays in E4, E2 and E3
hold, and the E1 queue keeps taking arrivals. E2 is the head of the E1 queue,
so a sector that reaches the head during extra passes waits there. ``ld_ready`` is a register and
counts both sectors that can still arrive. It is set high for the next cycle
only when the places free in E1 after the edge, less one if ``ld_ready`` is
high in this cycle and one if it was high in the previous cycle, leave at
least one place. Counting only one of the two cycles loses a sector when E4
holds a load for three or more passes.

A drain read takes the bank read port for one cycle in which E4 holds no load.
If a drain read has waited four cycles, the slice lowers ``ld_ready`` until the
read is done.

An entry is pinned while any load in E2, E3 or E4, held stages included, has it
in its match vector. The tail does not allocate a pinned entry, and a coalesce
into a pinned entry waits. After eight cycles of waiting for a pin, by a
coalesce or by the tail, the slice lowers ``ld_ready`` until the pin clears, so
a stream of loads cannot stop the store link.

Under rule R1 no load matches an entry of the open group, so a coalesce never
waits on a pin. The pin wait then comes from a pinned tail only and ends once
the loads that matched the freed entry have left E4. The wait limit still
bounds the stall for a core that breaks R1.

Stores
======

Intake and fragments
--------------------

A beat carries up to four elements. Element i (0 to ``st_count``) is at
address ``st_addr`` + i x sign_extend(``st_stride``) modulo 2^48. Its bytes
are ``st_data`` bytes 8i to 8i + ``st_size``, the low bytes of the element's
eight-byte slot, so an element is 1 to 8 bytes long. An element that crosses a
32-byte sector boundary is split in two. Pieces that fall in one sector within
one beat are merged into one fragment, and a later element wins on a byte that
two elements write. The fragments of one beat for a slice are sent in the
order of the first element piece that each holds: element 0's piece, its
spill, element 1's piece, and so on.

A fragment consists of the sector address [47:5], the group age, a 32-bit byte
mask and 256 bits of data in sector position. It goes to slice k = address
bits [6:5]. The fragment writer coalesces a fragment into the open group's
entry for the same sector if there is one that the drain has not yet read,
with mask OR and a bank write of the fragment's bytes, so a later beat wins
within a group. Otherwise it allocates the tail entry. The restriction to
entries not yet read matters because ``st_done`` follows the acknowledges at
the pins, so a slice can still hold an entry of a done group when the core
starts a younger group of the same age. A group therefore holds at most one entry per sector in each
slice. Across groups, the youngest group older than the load wins, byte by
byte, at load time.

The last beat of a group sends an end mark to every slice, behind the group's
fragments. On the end mark the slice reports the group written with the number
of entries that it holds and that the drain has not read (0 if none), and its
capacity error flag. The group is
complete when all four reports are in. ``st_written`` then pulses for it, in
age order.

Intake rate
-----------

Each slice takes one fragment or mark a cycle. A group of n beats that give at
most one fragment to each slice therefore takes n + 1 cycles, and a beat that
gives m fragments to one slice holds that slice for m cycles. The intake takes
one beat a cycle, so from an empty block the beats of such a group are taken in
consecutive cycles with ``st_ready`` high throughout. The descriptor
memory has one port, and a group costs one write (on completion) and one read
(by the drain). When both are wanted in one cycle they alternate. A long
stream of one-beat groups with the drain running is therefore taken at one
group every two cycles at best. The drain reads descriptors into a four-group
prefetch buffer, so its reads can wait for the write cycles without starving
the ``dr_`` port. A stream of one-element groups sent to the slices in turn
runs at exactly one group every two cycles. When the slices are picked at
random, runs of groups in one slice meet the two reads outstanding to that
slice (see Drain), and the rate can fall slightly below one group every two
cycles.

test=onebeat measures the one-beat rate (figure ``onebeat_groups_per_cycle``,
limit 0.5), the beats a cycle on groups of 19 beats (figure
``intake_beats_per_cycle``, limit 1) and the cycles a group on a stream of
four-beat groups (figure ``intake_cycles_per_group``, limit 5).

Descriptor
----------

The descriptor of a group is written at the group number when all four
written reports are in. The drain reads bits [116:85], and the ring reads the
whole word through the hub's status4 to status7.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [47:0]
     - Base address of the group's first beat.
   * - [79:48]
     - Stride.
   * - [82:80]
     - Element size minus 1.
   * - [84:83]
     - Element count minus 1.
   * - [88:85]
     - Attributes of the first beat.
   * - [89+6k +: 6]
     - Entry count of slice k, k = 0 to 3.
   * - [113+k]
     - Capacity error flag of slice k.
   * - [127:117]
     - Zero.

Capacity rule
-------------

A group may need at most ``ENTRIES`` entries in any one slice. When the tail
entry is still held by an older group, or is pinned, the fragment waits until
the drain or the pin frees it, and ``st_ready`` falls once the queues fill.

If the slice must allocate while all valid entries belong to the group being
written, the group has broken the capacity rule. Entries of groups that are
already done do not count here. A slice whose other entries all belong to done
groups waits for their frees and reports no overflow. The slice then counts the
fragment in status5[31:16] and drops it, and later fragments of the group that
find no entry are counted and dropped the same way. The group is reported
written with its error flag set, and all drain writes of the group carry
``dr_err`` = 1. A violation does not stop the block.

Squash
------

``st_squash`` removes the uncommitted groups from ``st_squash_age`` to the
youngest. The group table drops them in the squash cycle, holds ``st_ready``
low and sends a squash mark into every fragment stream behind the fragments
already queued. Each slice removes the entries of the groups from the mark's
age to the youngest, so the tail moves back, and answers with a squash report.
``st_squash_done`` pulses when all four squash reports are in. Written reports
of squashed groups that reach the group table before ``st_squash_done`` are
dropped, and a group table slot clears its reports when it is freed.

A fragment of a squashed group can wait for a tail entry that is held by
squashed groups, which only the squash mark behind it would free. Two cuts
break that wait:

* From the accepted squash until ``st_squash_done`` the top's fragment queues
  drop data fragments and end marks of the squashed range at their head.
* The slice drops a data fragment that waits for the tail when a squash mark
  that covers its age is queued behind it, in the slice's input skid or on
  its fragment port.

Fragments of squashed groups queued ahead of a squash mark can therefore be
dropped before the slice writes them, so the slice counters (status5 and
status6) are not exact around a squash. A two-word skid that holds two
waiting words of squashed groups while the mark is not yet on the port is
not covered by the second cut (see Open items).

The group table keeps each group's first-beat fields in one of eight places
until the group is reported written, and a first beat takes its place when it
leaves the intake's skid. Squashed groups are never reported, so from the
accepted squash a first beat of the squashed range leaves the skid without a
place, the squash mark waits for no place, and an ignored squash pulses
``st_squash_done`` without waiting for the beats ahead of it. No step from a
squash to ``st_squash_done`` then waits for a place that only the squashed
groups could free. The mark still follows the fragments of older groups, so
``st_squash_done`` can wait for commits that free entries for them (interface
specification, rule R4).

A group whose last written report arrives in the cycle of ``st_squash``, with
an age at or younger than ``st_squash_age``, is held for one cycle. If the
squash covers it the group is dropped, and otherwise it is reported one cycle
later than it would have been.

Drain
=====

The drain takes the oldest committed group whose four written reports are in,
with its descriptor from the prefetch buffer. It requests the group's entries
from all four slices in parallel, by the entry counts in the descriptor, with
at most two reads outstanding to each slice and a two-entry answer buffer for
each slice. The younger place of the buffers of S2 and S3 is the landing
register beside the slice (see Units). The slice itself accepts up to four
outstanding reads. Each entry leaves as one ``dr_`` write, the slices in the
order 0, 1, 2, 3 and the entries of a slice in allocation order, so the answers
of later slices wait in their buffers. A group with at most two entries in
each slice drains at about one write a cycle. Further entries of a slice drain
at about two writes in six cycles, because only two reads to that slice are
outstanding at a time, as for a group held in one slice.

``dr_data`` is taken from ``drd_data`` without a mask. The slice clears every
byte of ``drd_data`` whose ``drd_mask`` bit is clear, and the top relies on
it.

L2 answers each accepted write with one ``dr_ack`` pulse, in order. The top
keeps a list of the slice of each outstanding write and passes each
acknowledge to that slice through the load port's register stage, so that it
reaches the slice together with the load accepted at the pins in the same
cycle. In the slice an ``ld_ack`` of cycle t rides on the sector of cycle t,
or on the youngest sector in the E1 queue when there is none. Each E1 place
counts the acknowledges that ride on it (up to ``ENTRIES``), and they free
that many head entries together at the edge at which that place enters E2,
after its match. When the E1 queue is empty after the edge, the acknowledge
frees the head entry at that edge. ``st_done`` pulses for the group once all
of its writes are acknowledged at the pins.

Hazards
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Hazard
     - Rule that closes it
   * - An entry freed and allocated again between a load's match in E2 and
       its last bank read, up to 11 cycles later with three extra passes and
       held stages.
     - Pins. The tail does not allocate a pinned entry.
   * - A coalescing write into an entry that a load in E2 to E4 has matched.
     - The coalesce waits while the entry is pinned. After eight cycles the
       slice lowers ``ld_ready`` until the pin clears.
   * - A drain that starts before a slice has written the group's last
       fragment.
     - The drain waits for all four written reports. The entry counts come
       from the slices and include coalescing.
   * - An entry freed at its acknowledge before a load accepted just before
       the acknowledge has matched.
     - The acknowledge travels behind those loads and frees the entry after
       they pass E2.
   * - A younger load that returns before an older group's fragments reach
       the slice.
     - Rule R1 of the interface specification. The core sends a load to
       memory only after ``st_written`` of every older group.
   * - A younger group that reaches L2 before an older load has read memory,
       so L2 returns the younger bytes to the older load.
     - Rule R2. The core commits a group only after every sector of every
       older load has left on ``fwk_``.
   * - A write already in L2 that overwrites newer data of another core in a
       load that L2 read later.
     - Rule R3. L2 acknowledges the write before it offers any load sector
       that it read after the write. The block keeps this order from the pins
       to E2.
   * - Written reports of squashed groups that cannot be told from those of
       the replacement groups.
     - ``st_written_age``, ``st_squash_done`` and the squash mark in each
       fragment stream. Every report of a squashed group is dropped before
       ``st_squash_done``.
   * - ``rst_n`` alone with drain writes outstanding.
     - The L2 side of the drain link is reset with ``rst_n``. A stray
       ``dr_ack`` is counted and ignored.
   * - A read and a write of one bank word in one cycle.
     - Excluded by the pin rule and by the drain, which reads only complete
       groups. Complete groups are never written again.
   * - A fragment written in the cycle of a load's match.
     - The match uses the entry state from before that edge. By rule R1 this
       concerns only groups younger than the load, which it ignores.
   * - A squash while loads are in flight.
     - Only uncommitted groups are squashed. Pinned entries stay unavailable
       until unpinned. A load that selected a squashed group is younger than
       the squash age, and the core discards it.
   * - A group that needs more entries in one slice than the slice holds.
     - The capacity rule. A violation is counted and flagged, never a hang.
   * - A fragment of a squashed group that waits for a tail entry held by
       squashed groups, ahead of the squash mark that would free it.
     - The squash cuts in the fragment queues and in the slice (Stores,
       Squash). One case remains open (Open items).

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 14 38

   * - Memory
     - Count
     - Macro
     - Wrapper
     - Use
   * - data bank
     - 8 per slice, 32 in all
     - fakeregfile_32x46, one read and one write port
     - ``stlf_bank``
     - Word = entry number. Bits [31:0] hold four bytes (byte 0 in [7:0]),
       bits [35:32] their parity, bits [45:36] are written 0 and not read.
   * - descriptor
     - 2 at the top
     - fakeram7_128x64, single port
     - ``stlf_desc_ram``
     - Side by side as 128 x 128. One descriptor per group number.

The parity bit of a byte is the XOR of its eight bits, so each byte and its
parity bit hold an even number of ones. The parity is written with the byte and
checked on every bank read. A load sector carries ``fwk_err`` = 1 when a byte
with ``fwk_hit`` set has a parity error. A drain write carries ``dr_err`` = 1
when a byte in its mask has a parity error or the group broke the capacity
rule. While bit 0 of a slice's config0 is set, every parity bit written into
that slice's banks is inverted, so a later read of the byte reports an error.

Both macros have only a typical Liberty view (0.7 V, 25 C), and the kit has no
layout for them. Their own simulation models are written from the LEF pins. A
read and a write of one word in one cycle return the old word in the model, and
the design never does it. The macro clock pins are moved from the macro tree to
the register tree after clock tree synthesis.

Clocks, resets and scan
=======================

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.909 ns (func), 10 ns (shift)
     - All registers outside the ring domain, and the macros.
   * - ``ring_clk``
     - 10 ns
     - Ring registers, configuration registers and status copies.
       Asynchronous to ``clk``.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
with ``scan_en`` high. Configuration crosses to ``clk`` and status to
``ring_clk`` by continuous toggle request and acknowledge handshakes through
two-flop synchronizers. The source captures into a hold register when it
answers a request. The destination copies the hold register when the
acknowledge toggle arrives and then requests again. A configuration write
reaches the ``clk`` side, and a status value reaches the ring side, within 20
``ring_clk`` cycles.

Clock gates are ICGx1_ASAP7_75t_R behind ``stlf_icg`` with the test enable on
``scan_en``. Every register bank of 16 or more bits that has a load enable is
gated, one gate per enable in the RTL. Before the clock tree is built, the flow
copies every gate that drives more than 32 registers, once for each group of up
to 32 nearby registers, so that each copy has at most one buffer level below it.
A gate with a large subtree would see its clock about 190 ps ahead of its
registers at SS, and its enable would lose that time. For the same reason the
status counters register their events before the gate, so a count appears one
cycle after its event.

A gate copy is clocked ahead of its registers by its own delay and the leaf buffer
below it, about 130 ps at SS at the top. Port budgets count from the mean register
arrival, so a gate whose enable came straight from a top-level input would keep the
input's share of the cycle less that lead, under 250 ps of the 409 ps that a load
return input leaves. No clock gate at the top takes its enable from a port. Each
load port's sector register is gated by its registered ``ldk_ready`` and takes the
pins in every ready cycle, and ``ld_valid`` alone tells the slice whether they hold a
sector. In the slice, the fragment skid buffer and the load queue gate their
registers with ``frag_valid`` and ``ld_valid`` from the slice pins. Their enable
budget is the slice's input delay of 210 ps, counted from the slice's mean register
arrival, less the lead of the gate copy, and the slice's own timing closes it at the
boundary slew below.

The top drives every slice input other than the clocks within 60 ps at SS. The
slice's timing views are characterized at that slew, because their setup and hold
constraints are single values that do not follow the slew at the pin. Each view
carries the limit as the ``max_transition`` of its input pins, so the top's repair
and its sign-off hold the top to it. Flat timing through the hierarchy checks the
remainder.

The tree is built from the clock pin of each level. Its trunk, from the root to
the last buffer level ahead of the leaf clusters, is routed on M5 and M6 in the
slice and on M6 and M7 at the top. The flow routes the trunks first with the
clock layer range held to those layers and keeps their routes, then routes every
other net with the leaves free. After the tree is built, each bank and descriptor
macro gets a copy of the nearest ungated leaf buffer beside its clock pins, fed by
the same net, so that it is clocked with the registers without a long wire on a
leaf.

In the slice the tree builder makes the tree. At the top its H-tree over the L put
branch points on the slices and in the notch, so the top builds its own tree of
``clk``. A root buffer beside the clock pin feeds chains of BUFx24 cells, at most
80 um apart and only over rows, to nine regions of the top's logic and to each
slice clock pin. Each region has a tree of equal depth, four ways at each level,
with one leaf buffer for each clock gate copy among its registers and one for each
group of up to 24 free registers behind a cell that stands for the gate's delay.
Delay buffers ahead of each region and each slice pin bring every region's mean
register arrival, and every slice's (its pin arrival plus the mean insertion that
its slow timing view states), to the latest one. The slices are never on a tree,
since their insertion would be stacked on its depth. ``ring_clk`` is built by the
tree builder, with a trunk to each slice the same way.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low at the pins. The
top synchronizes each in its own domain with two flops and pipelines the
result. Top registers use the synchronized reset one register later. Each
slice receives it through two more register stages, one at the top near the
slice and one inside the slice. Every register that needs a reset has a
synchronous reset, because scan flops have no asynchronous reset. Data-only
registers have no reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every ``clk``-domain register is cleared: entries, groups, queues,
       pointers, counters, the drain and the ``clk`` copy of the
       configuration, which reads as all zero until it is reloaded from the
       ring side within 20 ``ring_clk`` cycles after ``rst_n`` rises. The ring
       keeps working. A status read may show values from before or during the
       reset until the counters have crossed again, within the same 20
       ``ring_clk`` cycles.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - The ring registers, configuration registers and status copies are
       cleared, and ``ring_out`` carries all-zero words. The ``clk`` domain
       keeps running, and its configuration copy takes the all-zero
       configuration within 20 ``ring_clk`` cycles after ``ring_rst_n``
       rises.

Both minimum lengths apply while the clocks run. A change at the pin clears
or releases the top registers at the fourth edge of their clock and the slice
registers at the sixth, since the synchronizer takes two edges and the reset
pipeline one at the top and two more for the slices. A ``rst_n`` of 16 cycles
covers that with margin and is longer than one ``ring_clk`` period (11
``clk`` cycles), so the ring side of each handshake always samples the ``clk``
side in its reset state. After a ``rst_n`` alone the toggles of the ``clk``
side no longer match the ring side's, and a status copy or configuration answer
of the ring side may still be due. The ``clk`` side of both handshakes
therefore waits 64 cycles after ``rst_n`` rises before it captures status or
copies the configuration, which covers a full round trip. In silicon the
synchronizer can take one more edge. Resets may be asserted in any cycle, alone
or together, in any order. What the ports do
during and after a reset is given in the interface specification, Reset.

Scan
----

Every register is a scan flop. Chains hold at most 500 flops. The flow
stitches them by location after global placement and again after the clock
tree, then leaf by leaf, so that a scan input almost always takes its data from
a register on the same leaf net and needs no hold buffer. The ``ring_clk``
domain has chains of its own, and no chain ends on the first stage of a
synchronizer. With ``ENTRIES`` at 19 the slice's ``clk`` chains hold 427 flops
each and its ``ring_clk`` chain 282. The top's 15,586 flops do not fit in the 23 ``clk`` chains of the plan
(11,500 flops at most), so the top has 39 ``clk`` chains and 104 scan ports.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Chains
     - Assignment
   * - slice
     - 16
     - Chains 0 to 14 ``clk``, chain 15 ``ring_clk``.
   * - top
     - 104
     - Chains 0 to 38 ``clk`` and 39 ``ring_clk`` are the top's own. Bit
       40 + 16k + j of ``scan_in`` and ``scan_out`` connects to chain j of
       slice k.

In the RTL the ``scan_out`` bits of a level's own chains are tied to 0 and
``scan_in`` is not read.

Ring
====

The ring carries one 40-bit word per ``ring_clk`` cycle through the nodes S0
(number 0), S1 (1), hub (2), S2 (3) and S3 (4), in that order. The top
registers ``ring_in`` once, and each node registers the word once, so a word
leaves on ``ring_out`` exactly 6 ``ring_clk`` cycles after it entered, with a
read answered by its node. A node whose number equals the word's node field
handles a valid word. A write to address 0 or 1 sets that configuration
register, a write to addresses 2 to 7 is ignored, and a read replaces the
data field with the register's value. The other nodes pass the word
unchanged. The word format and the registers are given in the interface
specification, Ring.

Protocol errors
===============

The block counts each of the following and carries on. None of them causes a
hang.

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Error
     - Action
     - Counter
   * - First beat of a group whose ``st_age`` is not the expected next age
       (previous group + 1, the squash age after a squash, any age for the
       first group after reset).
     - The beat is taken with the expected age.
     - hub status2[15:0]
   * - ``st_attr`` that differs from the group's first beat, counted once
       for each beat that differs.
     - The group keeps the first beat's attributes.
     - hub status2[15:0]
   * - ``st_commit`` with no uncommitted group that has a beat accepted.
     - Ignored.
     - hub status2[15:0]
   * - ``st_squash`` whose age is not an uncommitted group with a beat
       accepted.
     - Ignored. ``st_squash_done`` still pulses.
     - hub status2[15:0]
   * - ``dr_ack`` with no write outstanding.
     - Ignored.
     - hub status2[31:16]
   * - A fragment that finds no entry because its group broke the capacity
       rule.
     - Dropped. The group's drain writes carry ``dr_err``.
     - slice status5[31:16]

``st_commit`` and ``st_squash`` in one cycle are not an error. The commit is
applied first.

Floorplan
=========

The outline is an L inside a 3:2 box whose north-east third, the notch, belongs
to the core's scalar unit. The west column and the south arm have equal width
u. The slice (130.336 x 82.208 um) sets u, not the logic: the column holds the
forward strip, a slice and a 12 um strip on the notch side, through which S0's
south buses reach the hub. With the column only as wide as the slice (u =
138.24 um) the top's global route overflowed in the 3.8 um channel between S0
and S1 and at the notch's inner corner. Slices stand on a 0.768 um grid from
the die origin, so their pins and reserved tracks fall on the top's tracks.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - Region
     - Extent (um)
     - Content
   * - box
     - 449.28 x 299.52, u = 149.76
     - L of 89,700 um2, notch x 149.76 to 449.28, y 149.76 to 299.52. The
       core keeps at least 1.08 um from the die.
   * - hub
     - x 1.08 to 148.5, y 1.08 to 123.6
     - Intake, group table, both descriptor macros, drain, hub ring node.
       The descriptor macros stand side by side in the upper half of the hub,
       pin edges facing across a 16 um channel, clear of the spine's entry.
       ``st_``, ``fw2_`` and ``fw3_`` pins on the west edge, ``ld0_``,
       ``ld1_`` and ``dr_`` pins on the south edge.
   * - forward strip
     - x 1.08 to 6.14, beside S1 and S0
     - Forward registers of ``fw1_`` and ``fw0_``, whose pins stand beside
       their slice on the west edge.
   * - S1, S0
     - x 6.14 to 136.48, y 123.65 to 205.86 and 215.81 to 298.02
     - The 9.95 um between them hold the via stacks of S0's south pins.
   * - strip beside S1 and S0
     - x 136.48 to 148.5
     - Top logic that carries S0's buses past S1, with M7 over S1; the
       clock, reset and scan pins at its lower end.
   * - S2, S3
     - x 148.22 to 278.56 and 288.0 to 418.34, y 66.05 to 148.26
     - ``ld2_`` and ``ld3_`` pins on the south edge below them. ``fw2_``
       leaves S2's west edge into the hub.
   * - spine
     - x 148.5 to 448.2, y 1.08 to 66.05, and east of S3
     - Beat east, ``fw3_`` and the drain data of S2 and S3 west, the spine
       fragment builder and the drain multiplexer stage of S2 and S3.
   * - notch inner edges
     - x = 149.76 from y 149.76 up, y = 149.76 east of S3
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``scan_in`` and ``scan_out`` within 25 um of the inner corner on the
       column's face, ``ring_in`` beside S0, ``ring_out`` east of S3.

Slice size
----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um2)
   * - scan flops SDFHx1_ASAP7_75t_R, 0.365 um2 plus two padding sites
     - 4,200
     - 1,650
   * - other cells, about 0.1 um2 each
     - 22,000
     - 2,200
   * - standard cells at 52% utilization
     - 
     - 7,400
   * - banks, 6.08 x 16.8 um each
     - 8
     - 820
   * - core with bank halos
     - 
     - about 8,400

The slice outline is planned at 110.112 x 80.032 um with a core of
108.064 x 77.760 um. Slice origins are placed on the top's 0.256 um grid (four
M6 or M7 tracks), so the reserved tracks of every slice fall on the top's. The
banks stand in two columns of four,
the west column placed MY and the east column R0, so that the pin edges (the
16.8 um sides, pins on M4) face the logic between them. A column is 6.08 um
wide and 67.2 um high, which leaves 10.6 um of the core height for the bank
halos. Banks are never rotated. The lower edge of the stack lies on the row grid
and on the M4 track grid, so that every bank pin (0.096 um apart) sits on an M4
track and is reached by a plain M4 wire. The entry array and the per-byte select sit
between the columns, towards the south pins. Lane order follows the ``fw`` pin
order, and the ``fw`` wires cross the west column on M5 and M6, which the banks
do not block.

Measured size
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Level and step
     - Cells
     - Detail
   * - slice, first synthesis (ENTRIES 24)
     - 30,989
     - 7,084 flops, 77 clock gates, 8 banks
   * - slice, synthesis after the size changes (ENTRIES 24)
     - 28,773
     - 
   * - slice, synthesis with ENTRIES 18 to 22
     - 25,487, 25,990, 26,575, 27,047, 27,608
     - about 540 cells an entry
   * - top, Yosys mapping
     - 46,553
     - 16,285 flops
   * - first plan, for comparison
     - 26,000 per slice, 16,000 at the top
     - 
   * - corrected plan
     - about 26,000 per slice, about 55,000 at the top
     - about 160,000 for the block

``ENTRIES`` is set to 19, the value whose slice comes nearest the planned
26,000 cells (25,990 at synthesis). It sets the store capacity of a slice
(19 sectors of one group, see Capacity rule), not the load throughput. At the top
the excess over the plan comes from the fragment queues, the two fragment
builders, the drain answer buffers and the port registers. In the slice the
load data travels through nine 256-bit registers, which the plan did not
count.

The corrected plan counts these registers. The top is planned at about 55,000
cells, because its port registers, fragment queues, spine link FIFO and drain
answer buffers hold about 17,000 flops, and the block at about 160,000 synthesized
cells with ``ENTRIES`` at 19. The top's ceiling in the limits is 110,000 cells. Both
outlines are fixed from the RTL freeze on, as goals on the die area: at most
10,750 um2 for the slice (130.3 x 82.2 um) and at most 134,600 um2 for the top's
449.28 x 299.52 um box.

Gaps between slices, or between a slice and the hub, that hold no logic are at
most 12 um wide. S0 and S1 stand 9.95 um apart, S2 11.74 um east of S1 and S3
9.44 um east of S2. The 29.9 um left east of S3 hold rows of the spine.

Buses and tracks
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Cut
     - Signals
     - Tracks
   * - hub to S2, in the spine
     - about 1,000 (beat 360, ``fw3_`` 300, drain 330)
     - 1,770: M4 833 and M6 625 across the 40 um spine, S2's reserved M6 312
   * - past S1
     - about 1,000 (S0's load 316, fragment 341, drain 332)
     - 1,290 M7 over S1 (three in four of 1,720), plus the strip

The spine height and the strip width are set from the top-level global-route
congestion map once the netlists exist.

Pins per edge
-------------

Pins on a north or south edge use M5 and M7, pins on a west or east edge M4
and M6. The slice uses M5 and M4 only. Capacity is counted at one pin every
second track, with three in four M7 tracks at the top.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Edge
     - Pins
     - Places
     - Layers
   * - top west, hub part (80 um)
     - 973
     - 1,458
     - M4 833, M6 625
   * - top west, beside S1 and beside S0 (80 um each)
     - 298 each
     - 833 each
     - M4
   * - top south, hub part (120 um)
     - 973
     - 1,953
     - M5 1,250, M7 703
   * - top south, below S2 and below S3 (110 um each)
     - 317 each
     - 1,147 each
     - M5
   * - top notch inner edges (360 um)
     - 261
     - more than 3,000
     - M4 to M7
   * - slice west (80 um)
     - 298
     - 833
     - M4
   * - slice south (110 um)
     - 1,126
     - 1,147
     - M5

The slice south edge carries the fragment, report, load, drain, ring, scan,
clock and reset pins. It is the tightest edge of the design at 98% of the
places, so its pins must use adjacent M5 tracks where needed (2,294 tracks, 49%
full).

Power grid
==========

The slice grid has M1 and M2 rails, M5 straps in pairs on a 5.376 um pitch and M8
straps in pairs on a 10.752 um pitch, which are its power pins. Each bank also has a
second M5 strap pair over its M4 supply bars, joined to every bar. The top adds M8 straps outside the slices and M9 straps over the
whole block, which are the block's power pins. Power vias on M6 and M7 keep off
the reserved tracks.

The static IR-drop limit of 2% per rail is shared between the levels, since
their drops add: 1.2% inside the slice, measured from its M8 pins, and 0.8% at
the top, from the M9 pins to the slice M8 pins. The analysis assumes 1.2 mW for
each fakeregfile_32x46 and 2.5 mW for each fakeram7_128x64. The top's analysis
loads each slice's M8 pins with that slice's measured power, banks included,
and the slice analysis feeds its M8 only where the top's M9 straps cross it.

Product layout rules
====================

The rules come from the product's yield review and are fixed. The set-up
script applies them to the installed kit at build time as restrictions only,
so the kit's decks still hold.

* Clock trunks, from the root to the last buffer level ahead of the leaf
  clusters, route on M6 and M7 at the top and on M5 and M6 in the slices.
* Every cell with five or more signal pins, scan flops included, has one site
  of padding on each side.
* One M7 track in four over the block and one M6 track in four over each slice
  stay free for chip and top routing.
* Signals route on M1 to M6 in the slices and M1 to M7 at the top. M8 and M9
  carry power.

Each level must report zero trunk segments below the trunk layers, zero
unpadded listed cells and zero shapes of its own on the tracks reserved for the
level above.

Timing
======

Timing is signed off at SS, 0.63 V, 100 C with OCV, and hold is also checked
at FF. Paths through the macros rest on their typical-only Liberty view, so
their figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - ``clk`` in ``func``
     - 1.1 GHz (0.909 ns)
   * - ``ring_clk``, and both clocks in ``shift``
     - 100 MHz (10 ns)
   * - setup and hold uncertainty
     - 27 ps and 8 ps
   * - clock insertion, top pin to every register
     - at most 595 ps, of which at most 300 ps inside the slice
   * - clock skew, through the hierarchy
     - at most 100 ps
   * - SLVT cells
     - at most 28% of the cells at each level, LVT unrestricted
   * - starting utilization in the slices
     - 52%
   * - plain channel width
     - at most 12 um
   * - load latency, single pass, no contention
     - at most 9 cycles (8 by design)

The top's part of the clock tree balances the hub's registers to the slices'
leaves. Every input is driven by BUFx4_ASAP7_75t_R and every output drives
4 fF.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 28 14 58

   * - Interface
     - Edge
     - Budget
   * - store intake and group control (``st_``)
     - west
     - inputs 365 ps, outputs 365 ps
   * - forwarded sectors (``fw0_`` to ``fw3_``)
     - west
     - outputs 410 ps
   * - load return (``ld0_`` to ``ld3_``)
     - south
     - inputs 500 ps, ``ldk_ready`` 500 ps
   * - drain (``dr_``)
     - south
     - outputs 455 ps, ``dr_ready`` and ``dr_ack`` 455 ps
   * - ring (``ring_in``, ``ring_out``)
     - notch
     - 4 ns in and out

A ready or acknowledge that runs against an interface's main direction gets the
same share of the cycle as the interface's data. Every output of the block is
driven from a register.

Verification
============

A Python reference model (``model/stlf_model.py``) and this specification come
before the RTL. The self-checking top-level testbench is written from the
specification with its own scoreboard and a core and L2 model that keep rules
R1 to R5. The slice is tested where it stands, inside the top, and on its own
ports by ``tb/stlf_slice_tb.sv`` for requests that the top never makes.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Run
     - Content
     - Result
   * - test=workload
     - Sustained loads on all four ports with stores and drain, and a phase
       with the drain idle. Writes the switching activity for power.
     - ``load_sectors_per_cycle`` (at least 4.00), ``load_latency_cycles``
       (at most 9)
   * - test=random
     - Random stores, loads, commits, squashes and acknowledges against the
       reference model.
     - mismatches (0)
   * - test=multipass
     - Back-to-back four-pass loads on every port, a full slice, loads on the
       oldest entry while it is acknowledged and a fragment waits.
     - every tag returned once, data checked
   * - test=reset_clk
     - ``rst_n`` alone in mid-traffic and in mid-drain, at the minimum length,
       from a random state, and an access in the first cycle after reset.
     - port checks during and after reset
   * - test=reset_ring
     - ``ring_rst_n`` alone and together with ``rst_n``, at the minimum
       length, in each cycle of a transfer between the clocks.
     - configuration and status checks
   * - test=protocol
     - Each protocol error in the table above, and a stray ``dr_ack``.
     - counter values
   * - test=parity
     - Parity inject, ``fwk_err`` on forwarded bytes, ``dr_err`` on drain
       writes.
     - flags and counters
   * - test=capacity
     - Groups above the capacity rule in slice 0 and in slice 3, each with
       entries in other slices, loads on their sectors and a drain of every
       entry.
     - ``dr_err`` on every write of the group, descriptor, counter, no hang
   * - test=squash
     - Squashes with fragments, reports and loads in flight. Squashes of a
       fragment that waits for the tail of a full slice 0, and of a group
       whose fragments fill the input skid of a full slice 0 or 3 and its
       fragment queue ahead of the squash mark. A squash of the eight groups
       that hold the group table's eight places, waiting on a full slice 3:
       with the filling group uncommitted; with a ninth group's first beats
       waiting for a place and the filling group committed in the squash
       cycle; and with the ninth group waiting and no commit.
     - ``st_written_age`` and ``st_squash_done`` order, no hang
   * - test=onebeat
     - A stream of one-beat groups of 32 contiguous bytes at random sectors,
       each committed at once, with ``dr_ready`` high and the drain running.
       The one-beat figure counts the groups taken in 800 cycles that start
       300 cycles into the stream, so neither the start nor the end is in it.
       Then groups of 19 beats from an empty block, each beat giving one
       fragment to S0, to S0 and S1 in turn, to S2, to S3 or to every slice,
       or coalescing into the sectors of earlier beats, and a stream of
       four-beat groups with the drain running.
     - ``onebeat_groups_per_cycle`` (at least 0.5), drain progress, every
       beat of a 19-beat group taken in the cycle after the one before,
       ``intake_beats_per_cycle`` (1), ``intake_cycles_per_group`` (at most 5)
   * - test=order
     - A younger load in the cycle after ``st_written``, an acknowledge
       behind a multi-pass load, and L2 reads around an acknowledge. Loads
       that break R1 and keep the open group's entry pinned, to reach the
       pin wait limit of a coalesce. From 2 up to 13 acknowledges (the most
       that can ride one place) on a sector held in E1 by four-pass sectors,
       with the next sector taken in the cycle before the held one enters
       E2 (also alone as test=acks).
     - every byte checked, leave cycle of each of those sectors
   * - test=ring
     - Each ring register read and written, and the ring latency.
     - latency (6 ``ring_clk`` cycles), values

The group protocol and the slice pipeline are also model-checked in Murphi by
``make model``, outside CI. The message model ``model/murphi/group_protocol.m``
covers intake, written reports, commit, squash, drain, acknowledge and loads,
and checks data, order and deadlock. The pipeline model
``model/murphi/slice_pipeline.m`` follows the entry array, the fragment writer,
the load stages, the drain reader and the free rule cycle by cycle, and checks
that no load reads an entry that has been reused. Both are built at the
smallest size at which requests collide. The message model has two slices of
two entries, sectors of two bytes, four ages with two groups in flight and
two loads, so it leaves out the sector address and the pass count, which the
pipeline model covers. The rules that the models required are stated in the
sections above: the age space, the ``ld_ready`` count, the match held through
the stages, the acknowledge order through E1, the handling of entries of done
groups, the select by queue position, the dropping of squash reports and the
pin wait under R1.

Signoff runs the testbench on RTL and netlists, coverage, mutants, equivalence,
clock-domain crossings, timing, physical checks and IR drop. The project's own
scripts add a short four-state simulation in Icarus (no control output unknown
after reset), the floorplan checks (``make check-floorplan-slice`` and
``make check-floorplan-top``), a scan shift simulation through every chain
(``make scan-shift-slice`` and ``make scan-shift-top``) and flat timing across
the hierarchy (``make flat-timing``).

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - A slice input skid that holds two waiting data words of squashed
       groups while the squash mark is not yet on the fragment port.
     - Does not occur inside ``stlf``. Each fragment stream is in age order,
       so every word between the skid and the mark is squashed, and the top's
       queue cut stays on until ``st_squash_done``, which needs this slice's
       report, so the mark always reaches the port. test=squash reaches the
       state in slices 0 and 3 and passes. A slice used without the top's
       queue cut would need the cut inside the slice.
