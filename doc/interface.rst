====================================================
Vector store-to-load forwarding buffer: interface
====================================================

The block ``stlf`` has five interfaces in the ``clk`` domain (store intake and
group control, four load return ports, four forwarded sector ports, the drain
to L2) and the configuration ring in the ``ring_clk`` domain. Every output is
driven from a register. A transfer on a valid/ready link takes place at a
rising edge of ``clk`` at which valid and ready are both high, and the cycle
that this edge ends is the cycle of the transfer. Cycle numbers below count
``clk`` cycles from such a transfer.

Ports
=====

Ports ``ldk_`` and ``fwk_`` exist for k = 0 to 3. Port k carries only sectors
whose address bits [6:5] equal k. Budgets apply in mode ``func`` at the block
pins, with every input driven by BUFx4_ASAP7_75t_R and every output loaded with
4 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 8 9 41

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``st_valid``
     - 1
     - in
     - clk
     - west
     - 365 ps
     - Store beat valid.
   * - ``st_ready``
     - 1
     - out
     - clk
     - west
     - 365 ps
     - Block takes a beat.
   * - ``st_age``
     - 8
     - in
     - clk
     - west
     - 365 ps
     - Group age, a 7-bit group number with a wrap bit.
   * - ``st_addr``
     - 48
     - in
     - clk
     - west
     - 365 ps
     - Byte address of element 0.
   * - ``st_stride``
     - 32
     - in
     - clk
     - west
     - 365 ps
     - Signed byte stride between elements, any value.
   * - ``st_size``
     - 3
     - in
     - clk
     - west
     - 365 ps
     - Element size in bytes minus 1.
   * - ``st_count``
     - 2
     - in
     - clk
     - west
     - 365 ps
     - Number of elements in the beat minus 1.
   * - ``st_last``
     - 1
     - in
     - clk
     - west
     - 365 ps
     - Last beat of the group.
   * - ``st_attr``
     - 4
     - in
     - clk
     - west
     - 365 ps
     - Memory attributes, passed to ``dr_attr``.
   * - ``st_data``
     - 256
     - in
     - clk
     - west
     - 365 ps
     - Element i in bytes 8i to 8i+7, low bytes used.
   * - ``st_commit``
     - 1
     - in
     - clk
     - west
     - 365 ps
     - Commit the oldest uncommitted group.
   * - ``st_squash``
     - 1
     - in
     - clk
     - west
     - 365 ps
     - Discard the uncommitted groups from ``st_squash_age`` to the youngest.
   * - ``st_squash_age``
     - 8
     - in
     - clk
     - west
     - 365 ps
     - Age of the oldest group to discard.
   * - ``st_written``
     - 1
     - out
     - clk
     - west
     - 365 ps
     - Pulse, a group has every fragment in its slices.
   * - ``st_written_age``
     - 8
     - out
     - clk
     - west
     - 365 ps
     - Age of the group reported by ``st_written``.
   * - ``st_done``
     - 1
     - out
     - clk
     - west
     - 365 ps
     - Pulse, the oldest committed group is written to L2.
   * - ``st_squash_done``
     - 1
     - out
     - clk
     - west
     - 365 ps
     - Pulse, the last squash is complete.
   * - ``ldk_valid``
     - 1
     - in
     - clk
     - south
     - 500 ps
     - Load sector valid.
   * - ``ldk_ready``
     - 1
     - out
     - clk
     - south
     - 500 ps
     - Port k takes a sector.
   * - ``ldk_addr``
     - 43
     - in
     - clk
     - south
     - 500 ps
     - Sector address [47:5], bits [6:5] equal to k.
   * - ``ldk_age``
     - 8
     - in
     - clk
     - south
     - 500 ps
     - Age of the oldest store group younger than the load.
   * - ``ldk_tag``
     - 8
     - in
     - clk
     - south
     - 500 ps
     - Load tag, returned on ``fwk_tag``.
   * - ``ldk_data``
     - 256
     - in
     - clk
     - south
     - 500 ps
     - Sector data from memory.
   * - ``fwk_valid``
     - 1
     - out
     - clk
     - west
     - 410 ps
     - Merged sector valid, one cycle, no back-pressure.
   * - ``fwk_tag``
     - 8
     - out
     - clk
     - west
     - 410 ps
     - Tag of the load.
   * - ``fwk_data``
     - 256
     - out
     - clk
     - west
     - 410 ps
     - Merged sector.
   * - ``fwk_hit``
     - 32
     - out
     - clk
     - west
     - 410 ps
     - Bytes taken from stores.
   * - ``fwk_err``
     - 1
     - out
     - clk
     - west
     - 410 ps
     - Parity error in a byte with ``fwk_hit`` set.
   * - ``dr_valid``
     - 1
     - out
     - clk
     - south
     - 455 ps
     - Drain write valid.
   * - ``dr_ready``
     - 1
     - in
     - clk
     - south
     - 455 ps
     - L2 takes a write.
   * - ``dr_addr``
     - 43
     - out
     - clk
     - south
     - 455 ps
     - Sector address [47:5].
   * - ``dr_mask``
     - 32
     - out
     - clk
     - south
     - 455 ps
     - Bytes to write.
   * - ``dr_data``
     - 256
     - out
     - clk
     - south
     - 455 ps
     - Sector data, bytes outside the mask 0.
   * - ``dr_attr``
     - 4
     - out
     - clk
     - south
     - 455 ps
     - Attributes of the group.
   * - ``dr_err``
     - 1
     - out
     - clk
     - south
     - 455 ps
     - Parity error in a masked byte, or capacity violation of the group.
   * - ``dr_ack``
     - 1
     - in
     - clk
     - south
     - 455 ps
     - Pulse, one per accepted write, in order.
   * - ``ring_in``
     - 40
     - in
     - ring_clk
     - notch
     - 4 ns
     - Ring word in, near S0.
   * - ``ring_out``
     - 40
     - out
     - ring_clk
     - notch
     - 4 ns
     - Ring word out, near S3.
   * - ``clk``
     - 1
     - in
     - 
     - notch
     - 
     - Core clock, 0.909 ns.
   * - ``ring_clk``
     - 1
     - in
     - 
     - notch
     - 
     - Ring clock, 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - 1
     - in
     - async
     - notch
     - 
     - Reset of the ``clk`` domain, active low.
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - notch
     - 
     - Reset of the ``ring_clk`` domain, active low.
   * - ``scan_en``
     - 1
     - in
     - both
     - notch
     - shift
     - Scan shift enable, also the test enable of the clock gates.
   * - ``scan_in``
     - 104
     - in
     - both
     - notch
     - shift
     - Chain inputs. Bits 0 to 38 are the top's ``clk`` chains and bit 39
       its ``ring_clk`` chain. Bit 40 + 16k + j is chain j of slice k, of
       which j = 15 is a ``ring_clk`` chain.
   * - ``scan_out``
     - 104
     - out
     - both
     - notch
     - shift
     - Chain outputs, numbered as ``scan_in``.

Store intake
============

A beat is taken at a transfer on ``st_valid`` and ``st_ready``. ``st_ready``
is a register and can fall in any cycle (queues full, squash in progress,
descriptor alternation, reset). The core may raise and lower ``st_valid``
freely, and a beat that is not taken has no effect.

The element addresses, byte selection, sector split and merge rules are given
in the specification, Stores. A group consists of its beats up to and
including the one with ``st_last`` set. The first beat of a group must carry
the expected next age, and every beat of a group the same ``st_attr``. The
intake rates are given in the specification, Stores. ``st_ready`` also falls
while a slice waits for a free entry.

``st_commit`` and ``st_squash`` are one-cycle commands, taken in every cycle
outside reset whatever ``st_valid`` and ``st_ready`` are. A command held for
n cycles counts as n commands.

Group reports
=============

``st_written`` pulses once for each group that is not squashed, in age order,
once every slice holds all of the group's fragments. ``st_written_age``
carries the group's age in the same cycle. A group that becomes complete in
the cycle of an ``st_squash`` whose ``st_squash_age`` is at or older than the
group's age is reported one cycle later, unless the squash covers it. A load accepted on ``ldk_`` in any
cycle after the ``st_written`` pulse of an older group receives that group's
bytes, except those that a younger group older than the load wrote again. The
bytes come from the entries until the group's write is acknowledged and from
L2 after that (R3).

A commit applies to the oldest uncommitted group that has at least one beat
accepted, which may still be open. The drain takes committed groups in age
order once they have been reported written. ``st_done`` pulses once for each
committed group, in age order, in a cycle after the last ``dr_ack`` of the
group. After ``st_done`` the group's number may be used again.

A squash discards every uncommitted group from ``st_squash_age`` to the
youngest, with their fragments, entries and reports. None of them gives
``st_written``, a drain write or ``st_done``. ``st_ready`` is 0 in every
cycle from the one after ``st_squash`` to the one before the
``st_squash_done`` pulse. Every report of a squashed group is dropped before
``st_squash_done``. Fragments of squashed groups can be dropped before they
are written, so the slice counters in status5 and status6 are not exact
around a squash. The next expected age is then the squash age, so the next
``st_written`` with that age belongs to the replacement group. A squash that
the block ignores as a protocol error also ends with ``st_squash_done`` and
leaves the expected age unchanged.

Load return and forwarded sectors
=================================

A sector is taken at a transfer on ``ldk_valid`` and ``ldk_ready``.
``ldk_ready`` is a register. L2 may raise and lower ``ldk_valid`` freely, and
a sector that is not taken has no effect. The merged sector leaves on ``fwk_`` of the same
port, with ``fwk_tag`` equal to ``ldk_tag``, for one cycle and without
back-pressure. Sectors leave each port in the order in which they were
accepted. Ports are independent, and there is no order between them.

A sector accepted in cycle 0 that needs p passes (1 to 4) and meets no
contention leaves in cycle 7 + p, so a single-pass sector leaves in cycle 8.
Sectors behind it on the same port wait while it makes extra passes, and a
drain read that has waited four cycles can hold the port for a cycle. With the
drain idle and every sector single-pass, each port takes and returns one
sector a cycle.

Merge rule
----------

For a load of age a, a store group g is older when (a - g) mod 256 lies in 1
to 128. The entries that a load sees are those of its slice that hold its
sector address, belong to a group older than the load and have not been freed
by their acknowledge (see Requests that meet, below). For byte i:

* ``fwk_hit[i]`` is 1 when a seen entry has mask bit i set.
* ``fwk_data`` byte i is then the byte of the youngest such group, and
  otherwise ``ldk_data`` byte i.
* ``fwk_err`` is 1 when any byte with ``fwk_hit`` set has a parity error.

A group holds at most one entry for a sector in a slice, and that entry
carries the group's final bytes for the sector (a later element wins within a
beat, a later beat within a group).

Drain
=====

``dr_valid``, once high, stays high with ``dr_addr``, ``dr_mask``,
``dr_data``, ``dr_attr`` and ``dr_err`` unchanged until the write is taken at
a transfer with ``dr_ready``. The block sends at most one write a cycle.

Each committed group that has been reported written is drained once, groups in
age order. Its writes leave in slice order 0, 1, 2, 3 and, within a slice, in
the order in which the entries were allocated. Each sector that the group
wrote gives exactly one write:

* ``dr_addr`` is the sector address, ``dr_mask`` the bytes that the group
  wrote and ``dr_data`` those bytes, with every other byte 0.
* ``dr_attr`` is the attribute value of the group's first beat.
* ``dr_err`` is 1 when a masked byte has a parity error or the group broke
  the capacity rule of the specification, Stores.

L2 answers each accepted write with one ``dr_ack`` pulse, in the order of the
writes, in the cycle after the transfer or later. The writes of the next group
can leave before the earlier ones are acknowledged. At most 31 writes are
outstanding, so L2 must acknowledge each write without waiting for a later
one.

Ring
====

A ring word is registered at ``ring_in`` and at each of the five nodes, so the
word on ``ring_out`` is the word that was on ``ring_in`` exactly 6
``ring_clk`` cycles earlier, with reads answered. Every node passes every
word on. Only the node whose number equals the word's node field acts on a
valid word.

.. list-table:: Ring word
   :header-rows: 1
   :widths: 16 14 70

   * - Field
     - Bits
     - Meaning
   * - valid
     - 39
     - Word valid. An invalid word passes every node unchanged.
   * - write
     - 38
     - 1 write, 0 read.
   * - node
     - 37:35
     - S0 = 0, S1 = 1, hub = 2, S2 = 3, S3 = 4. Words for 5 to 7 pass
       unchanged.
   * - addr
     - 34:32
     - Register address.
   * - data
     - 31:0
     - Write data, or on a read the register value returned.

A write to address 0 or 1 sets the configuration register, which reads back at
once and takes effect in the ``clk`` domain within 20 ``ring_clk`` cycles. A
write to addresses 2 to 7 is ignored. A read of a status register returns the
ring-side copy, which is at most 20 ``ring_clk`` cycles old, except the hub's
status4 to status7 (see the hub's registers). Counters are in
the ``clk`` domain, wrap at the width of their field and are cleared by
``rst_n``.

.. list-table:: Slice registers (nodes 0, 1, 3, 4 for S0 to S3)
   :header-rows: 1
   :widths: 12 18 70

   * - Addr
     - Name
     - Content
   * - 0
     - config0
     - Bit 0 parity inject: while set, the parity bit of every byte written
       into the slice's banks is inverted. Bits [31:1] read back as written.
   * - 1
     - config1
     - Reads back as written.
   * - 2
     - status2
     - Load sectors accepted.
   * - 3
     - status3
     - Extra passes.
   * - 4
     - status4
     - [31:16] drain writes with a parity error, [15:0] forwarded sectors
       with a parity error.
   * - 5
     - status5
     - [31:16] fragments dropped by a capacity violation, [15:0] coalesces.
   * - 6
     - status6
     - Fragments written (allocations plus coalesces).
   * - 7
     - status7
     - [31:16] 0, [15:8] valid entries, [7:0] pinned entries.

.. list-table:: Hub registers (node 2)
   :header-rows: 1
   :widths: 12 18 70

   * - Addr
     - Name
     - Content
   * - 0
     - config0
     - [6:0] group number whose descriptor status4 to status7 return.
       Bits [31:7] read back as written.
   * - 1
     - config1
     - Reads back as written.
   * - 2
     - status2
     - [31:16] stray ``dr_ack`` count, [15:0] protocol error count.
   * - 3
     - status3
     - [31:24] 0, [23:16] groups in flight (first beat accepted to
       ``st_done``), [15:8] the age that the next group's first beat must
       carry (the open group's age + 1 while a group is open), [7:0] age of
       the oldest group in flight, equal to [15:8] when none is.
   * - 4 to 7
     - status4 to status7
     - Descriptor bits [31:0], [63:32], [95:64] and [127:96] of group
       config0[6:0]. They are copied when the descriptor memory has a free
       cycle, so while it is busy in every cycle they can be of any age. The
       layout is given in the specification, Descriptor.

Reset
=====

Cycle 0 below is the ``clk`` cycle in which ``rst_n`` changes. The ``clk``
logic is in reset from at most 4 cycles after ``rst_n`` falls until at most 6
cycles after it rises. In that window:

* ``st_ready``, every ``ldk_ready``, every ``fwk_valid``, ``dr_valid``,
  ``st_written``, ``st_done`` and ``st_squash_done`` are 0, and every other
  output holds its reset value.
* No port takes a transfer, and ``dr_ack``, ``st_commit`` and ``st_squash``
  are ignored.

Transfers in the cycles between the fall of ``rst_n`` and the window may be
taken and are then lost in the reset. The block leaves the reset empty, with
the configuration at zero until the ring side reloads it within 20
``ring_clk`` cycles, and raises ``st_ready`` and every ``ldk_ready`` at most 8
cycles after ``rst_n`` rises. A transfer may be taken in the first cycle in
which ready is high, and the first group may have any age.

For ``ring_rst_n``, counted in ``ring_clk`` cycles, ``ring_out`` carries
all-zero words from at most 6 cycles after the fall, and words on ``ring_in``
are carried again from at most 6 cycles after the rise. The ``clk``
domain keeps running. Its configuration copy becomes all zero within 20
``ring_clk`` cycles after ``ring_rst_n`` rises, and status reads show the
counters again once the next copy has crossed. A ``rst_n`` alone leaves the
ring running, and a status read may show values from before or during the
reset until the counters have crossed again, within 20 ``ring_clk`` cycles
after ``rst_n`` rises.

In silicon a synchronizer can take one more edge, which moves each bound by
one cycle. The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8
``ring_clk`` cycles for ``ring_rst_n``, with the clocks running. The resets
may be asserted in any cycle, alone or together, in any order.

Rules for the core and L2
=========================

The block relies on the following rules. The testbench's core and L2 models
keep them, and a design that breaks one can receive wrong data.

R1
  The core sends a load to memory only after ``st_written`` of every older
  group.

R2
  The core pulses ``st_commit`` for a group only after every sector of every
  older load has left on ``fwk_``. Otherwise L2 could return the younger
  group's bytes to an older load.

R3
  L2 pulses ``dr_ack`` for a write only when the write is visible to every
  later L2 read and every load sector that L2 read before it has been accepted
  on a load port. L2 pulses ``dr_ack`` for a write before it offers any load
  sector that it read after the write became visible. L2 resets its side of
  the drain link with ``rst_n`` and acknowledges no write from before the
  reset.

R4
  Groups arrive and commit in age order, the beats of a group are contiguous,
  and at most 128 groups are in flight from the first beat accepted to
  ``st_done``. ``st_attr`` is constant within a group. A group needs at most
  ``ENTRIES`` entries in any one slice. Because a young group can wait for
  entries that only the drain of older groups frees, the core must be able to
  commit older groups while a beat waits on ``st_ready`` or a squash waits for
  ``st_squash_done``.

R5
  After ``st_squash`` the core presents no beat and no further squash before
  the cycle after the ``st_squash_done`` pulse. The first beat after it
  carries the squash age.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - A load matches (E2) in the cycle in which a fragment is written into
       its slice.
     - The match uses the entries from before that edge. By R1 the fragment
       belongs to a group younger than the load, which the load ignores.
   * - A coalesce into an entry that a load in E2 to E4 has matched.
     - The coalesce waits until no load holds the entry, so the load sees the
       entry's bytes from before the coalesce. After eight cycles of waiting
       the slice holds ``ldk_ready`` low until the entry is free.
   * - A drain read and a load read of one bank in one cycle.
     - The load goes first. The drain read takes the port in a cycle in
       which E4 holds no load, and after four cycles of waiting the slice
       holds ``ldk_ready`` low until the read is done. Both see the same
       bytes, because a drained group is never written again.
   * - ``dr_ack`` in cycle t and loads on the port of the write's slice.
     - A load accepted in cycle t or earlier sees the entry. A load accepted
       after cycle t does not see it and takes its bytes from L2.
   * - ``st_squash`` with loads or fragments in flight.
     - Fragments of squashed groups already in the queues are either dropped
       before they reach the entries or written and then removed. A load that matched a squashed entry reads it
       unchanged, since the entry stays allocated until no load holds it.
       Such a load is younger than the squash age and is discarded by the
       core. Loads older than the squash age are not affected.
   * - A beat and ``st_squash`` in one cycle.
     - The beat is taken first and is discarded with its group when that
       group is in the squashed range.
   * - A beat and ``st_commit`` in one cycle.
     - The beat is taken first. With no other uncommitted group, a commit in
       the cycle of a group's first beat commits that group.
   * - ``st_commit`` and ``st_squash`` in one cycle.
     - The commit is applied first. A squash that names the group just
       committed is then an ignored protocol error.
   * - ``st_commit`` between ``st_squash`` and ``st_squash_done``.
     - Applied to the oldest uncommitted group older than the squash age,
       since the squashed groups leave the group table in the squash cycle.
       With no such group it is an ignored protocol error.
   * - Two loads of one sector on one port.
     - Each is matched against the entries at its own E2, in acceptance
       order, and each returns once. An acknowledge between them can make
       the first hit and the second miss, as in the ``dr_ack`` row.
   * - Loads of one sector on two ports.
     - Cannot happen, because the sector address selects the port.
   * - One group writing a byte twice.
     - Within a beat the later element wins, across beats the later beat. L2
       receives the byte once, in the group's single write for that sector.
   * - Two groups writing one byte.
     - Each has its own entry. A load takes the youngest group older than
       itself, and L2 receives both writes in age order.
   * - ``rst_n`` or ``ring_rst_n`` against any request.
     - As given under Reset. Any transfer that the window covers is lost,
       including loads in the pipeline, queued fragments and outstanding
       drain writes.

The counted protocol errors are listed in the specification, Protocol errors.

Slice partition
===============

``stlf_slice`` is the hardened partition, instantiated four times with
``node_id`` tied to 0, 1, 3 and 4. Its parameter ``ENTRIES`` is 19. Its
``rst_n`` and ``ring_rst_n`` are synchronous active-low resets already
synchronized and pipelined by the top. ``frag_ready``, ``ld_ready`` and the
``fw_`` and ``drd_`` outputs are register outputs.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 9 8 51

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk``, ``ring_clk``
     - 1 each
     - in
     - 
     - south
     - Clocks.
   * - ``rst_n``, ``ring_rst_n``
     - 1 each
     - in
     - own
     - south
     - Synchronous resets, active low.
   * - ``scan_en``
     - 1
     - in
     - both
     - south
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - both
     - south
     - Chains 0 to 14 ``clk``, chain 15 ``ring_clk``.
   * - ``node_id``
     - 3
     - in
     - static
     - south
     - Ring node number.
   * - ``frag_valid``, ``frag_ready``
     - 1 each
     - in, out
     - clk
     - south
     - Fragment handshake, transfer when both are high.
   * - ``frag_kind``
     - 2
     - in
     - clk
     - south
     - 0 data, 1 end mark, 2 squash.
   * - ``frag_addr``
     - 41
     - in
     - clk
     - south
     - Sector address [47:7].
   * - ``frag_age``
     - 8
     - in
     - clk
     - south
     - Group age, or the squash age for a squash mark.
   * - ``frag_mask``, ``frag_data``
     - 32, 256
     - in
     - clk
     - south
     - Byte mask and data in sector position.
   * - ``rep_valid``
     - 1
     - out
     - clk
     - south
     - Report, one per end mark or squash mark, in stream order.
   * - ``rep_squash``
     - 1
     - out
     - clk
     - south
     - 1 squash done, 0 group written.
   * - ``rep_age``
     - 8
     - out
     - clk
     - south
     - Age from the mark.
   * - ``rep_count``
     - 6
     - out
     - clk
     - south
     - Entries that the group holds in the slice.
   * - ``rep_err``
     - 1
     - out
     - clk
     - south
     - The group broke the capacity rule in the slice.
   * - ``ld_valid``, ``ld_ready``
     - 1 each
     - in, out
     - clk
     - south
     - Load sector handshake (see below).
   * - ``ld_addr``
     - 41
     - in
     - clk
     - south
     - Sector address [47:7].
   * - ``ld_age``, ``ld_tag``
     - 8 each
     - in
     - clk
     - south
     - Load age and tag.
   * - ``ld_data``
     - 256
     - in
     - clk
     - south
     - Sector data from memory.
   * - ``ld_ack``
     - 1
     - in
     - clk
     - south
     - Acknowledge of the slice's oldest outstanding drain write.
   * - ``fw_valid``, ``fw_tag``
     - 1, 8
     - out
     - clk
     - west
     - Merged sector valid and its tag.
   * - ``fw_data``, ``fw_hit``, ``fw_err``
     - 256, 32, 1
     - out
     - clk
     - west
     - Merged sector, bytes from stores, parity error.
   * - ``drd_req``
     - 1
     - in
     - clk
     - south
     - Request for the next entry in drain order.
   * - ``drd_valid``
     - 1
     - out
     - clk
     - south
     - Answer, in request order.
   * - ``drd_addr``, ``drd_mask``, ``drd_data``
     - 41, 32, 256
     - out
     - clk
     - south
     - Entry address [47:7], mask and bytes, other bytes 0.
   * - ``drd_err``
     - 1
     - out
     - clk
     - south
     - Parity error in a masked byte, or capacity violation of the group.
   * - ``ring_in``, ``ring_out``
     - 40 each
     - in, out
     - ring_clk
     - south
     - Ring word in and out, one register in the slice.

Address bits [6:5] are implied by the slice, so entries and the slice's
address ports hold bits [47:7].

The fragment stream is in order. A data fragment is coalesced or allocated. An
end mark closes group ``frag_age`` in the slice, and the slice reports it once
every earlier fragment is in the entry array and the banks. A squash mark
removes every entry of the groups from ``frag_age`` to the youngest (the tail
moves back) and is answered by a report with ``rep_squash`` = 1. Pinned
entries stay unavailable for allocation until unpinned. A data fragment that
waits for the tail is dropped when a squash mark that covers its age is
queued behind it, in the slice's input skid or on ``frag_``. Reports are not
back-pressured, and the top keeps room for them.

``ld_ready`` is a register. After it is low in cycle t the slice can still
receive ``ld_valid`` in cycles t and t+1 and keeps every such sector.
``ld_ack`` is never back-pressured. An ``ld_ack`` in cycle t, with or without
``ld_valid``, is ordered after the load of cycle t and frees the head entry
once that load and every earlier one have passed E2. The top delays
``dr_ack`` through the load port's register stage, so a ``dr_ack`` at the pins
in cycle t reaches the slice together with the load accepted at the pins in
cycle t. An ``ld_ack`` that would free the head entry while no entry is valid is
ignored.

The slice accepts up to four outstanding drain reads. The top keeps at most
two in flight to each slice, with a two-entry answer buffer for each. The
slice returns 0 in every byte of ``drd_data`` whose ``drd_mask`` bit is clear,
and the top passes ``drd_data`` to ``dr_data`` relying on it. ``fw_`` has no
back-pressure. Slice port budgets are set by the
slice's own constraints from the top's placement.
