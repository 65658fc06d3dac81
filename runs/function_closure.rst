Function closure: mutant survivors and the last branch
======================================================

The sign-off runs of the sixth pass left three mutants alive at the top (11, 97 and
102) and three in the slice (9, 24 and 103), and one branch of the top unreached, the
else arm of ``commit_after`` at ``rtl/stlf_intake.sv`` line 147. The bars were met at
both levels. Two slice survivors and the branch are now caught or reached by new
stimulus in existing runs of the testbench. Two top survivors are shown by proofs to
change no output of the block, and two survivors remain open. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - top, sixth pass
     - 100% (915 of 915)
     - 99.7% (371 of 372)
     - 29 of 30
     - 18 of 20
   * - top, now
     - 100% (915 of 915)
     - 100% (372 of 372)
     - 29 of 30
     - 18 of 20
   * - slice, sixth pass
     - 100% (332 of 332)
     - 100% (150 of 150)
     - 28 of 30
     - 19 of 20
   * - slice, now
     - 100% (332 of 332)
     - 100% (150 of 150)
     - 30 of 30
     - 19 of 20

The draw is the same as in the sixth pass, since the RTL did not change. The bench
still passes all twelve runs at both levels in 15.8 s of simulation at the top, with
``load_sectors_per_cycle`` 4.00, ``load_latency_cycles`` 8 and
``onebeat_groups_per_cycle`` 0.509. Sign-off does not read the project's proofs, so
mutants 97 and 102 still count as survivors in its figures.

Bench additions
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Added
   * - test=ring
     - Before the ring traffic, with slice 0 fresh from reset: byte 14 of one sector
       is written by an old group into entry 0 and by a young group into entry 17,
       with sixteen groups of other sectors between them, so the tail stands at 18.
       A load of the sector must return the young byte, which the per-byte select
       finds only among the entries below the tail. Entry 15 is then pinned by a
       stream of 800 loads, one a cycle, and slice 0's status7 must read 18 valid
       entries and one pinned entry.
   * - test=protocol
     - The first group after reset is committed in the cycle of its first beat. The
       run's count of five protocol errors shows that the commit was applied.

Slice mutant 24 (``leaf[49]`` of lane 14's select stuck at 0) drops entry 17 from the
half of the select tree that holds the entries below the tail. It survived because no
run had a candidate in entry 17 with the tail at 18. test=ring now fails on it with a
data mismatch on port 0. Slice mutant 9 (``pin_leaf[15]`` stuck at 0) drops entry 15
from the pinned count in status7. It survived because no run read status7 while
entries were pinned. test=ring now reads 18 entries and none pinned on it, and fails:

::

    ERROR clk 582 ring 52: entries in use and pinned under a load stream: node 0 addr 7 reads 00001200, expected 00001201 (mask ffffffff)

The branch at line 147 is taken by a commit in the same cycle as the first beat after
reset, when no group has been seen yet. The bench never committed a group in the cycle
of its first beat. Note that the interface specification gives the order of a beat
and ``st_squash`` in one cycle (the beat first) but not that of a beat and
``st_commit``. The bench expects the beat first here too, which is what the group
tracker does.

Proofs
------

Mutants 97 and 102 take the reset away from a register that is written in every
cycle, so they differ from the design only within a reset. ``make proofs`` shows with
SymbiYosys (abc pdr) that no output of the block changes, and ``make proofs-fault``
runs the same proofs on variants that do change an output, which must fail. Each proof
adds the mutant's register beside the original one in a generated copy of the module
(``formal/mutate.py``), feeds the module through the clk reset synchronizer from a pin
``rst_n`` that stays low for at least 16 cycles (the interface minimum), starts from
zeros, and leaves every other input free, so every behaviour inside the top is
covered.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Mutant
     - Property
     - Proof
     - Bad input
   * - 102, ``written_held`` of the group table without reset
     - Where the mutant's ``written_held`` differs, the table is in reset and no
       group is complete. ``written_held`` is read only by ``desc_write_request``,
       which is then low either way, and by ``st_written`` outside reset.
     - PASS, 1 s
     - reset to 1: FAIL at step 37
   * - 97, ``rep_valid`` of slice 2 without reset
     - Where the mutant's ``rep_valid`` differs, the top's reset is low. A slice's
       ``rep_valid`` is read only by the group table's report register beside it,
       which is cleared in that cycle. Skid and entry array are wired as in the
       slice.
     - PASS, 2 s
     - held through reset: FAIL at step 75

Steps count both clock edges, two a cycle. With the pin reset shortened, the
``written_held`` proof fails at one cycle and holds from two, and the ``rep_valid``
proof fails at two and holds from three, because the slice's reset trails the top's
by one cycle.

Open
----

Mutant 11 (slice 3's drain read error stuck at 0) and slice mutant 103 (the occupancy
guard of ``free_now`` stuck true) remain survivors, with no test and no proof. Both
remove logic that is redundant at the level of the block. An entry's error flag is
only set by a capacity violation, whose group is reported written with its flag, and
the top's drain ORs the group's flag from the descriptor into ``dr_err``. test=capacity
drains such a group through slice 3 and checks ``dr_err`` on all 21 writes, and it
passes with mutant 11 as well. Every ``ld_ack`` that the top sends answers a drain
write of an entry that is still valid, so ``free_head`` never arrives with the entry
array empty. A proof of either needs a model of the top's report, descriptor and
drain bookkeeping around the slice, which was not written.

Second attempt on the last survivors
------------------------------------

Slice mutant 103 is now caught by a bench of the slice on its own ports,
``tb/stlf_slice_tb.sv``, run as test=acknowledge through an ``[[extra_bench]]`` of
``signoff/stlf_slice.toml``. Top mutant 11 stays a survivor. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - top, before
     - 100% (915 of 915)
     - 100% (372 of 372)
     - 29 of 30
     - 18 of 20
   * - top, now
     - 100% (915 of 915)
     - 100% (372 of 372)
     - 29 of 30
     - 18 of 20
   * - slice, before
     - 100% (332 of 332)
     - 100% (150 of 150)
     - 30 of 30
     - 19 of 20
   * - slice, now
     - 100% (332 of 332)
     - 100% (150 of 150)
     - 30 of 30
     - 20 of 20

Sign-off counts an extra bench for the coverage and mutant checks but not at a
release. By the design's own bench alone the slice's control draw is still 19 of 20
(95%), as its note says. The twelve runs of the top bench are unchanged, and the slice
bench adds one run of 426 cycles that prints no figure.

The slice bench drives the ports as the interface specification defines them under
Slice partition, and checks ``fw_``, ``rep_`` and ``drd_`` against the merge rule and
the drain rules. It sends ``ld_ack`` with no entry valid straight after reset, writes a
group of three sectors with one coalesce, loads, drains and acknowledges them one at a
time with loads after each acknowledge, sends a second ``ld_ack`` with the array empty
and the head in mid queue, and then writes a group of 20 sectors, which breaks the
capacity rule. That group must report 19 entries with ``rep_err`` set, and all 19
drain answers must carry ``drd_err``. With mutant 103 the first stray acknowledge
moves the head, so the first real acknowledge frees the second entry instead of the
first:

::

    ERROR clk 174: load after acknowledge 1: fw_hit 00ff0fff, expected 00000000
    ERROR clk 175: load after acknowledge 1: fw_hit 00000000, expected f0f00000

The interface specification does not say what the slice does with an ``ld_ack`` that
finds no entry valid. The bench expects it to be ignored, and the Slice partition
section needs a sentence that says so. A proof at the top that no slice receives an
acknowledge with its entry array empty was not tried, since the bench settles the
mutant on the slice's own terms.

Top mutant 11 removes the entry's capacity flag from slice 3's ``drd_err`` and leaves
the parity term as it is, so a parity error in slice 3 cannot catch it. test=parity
already drains 238 writes from slice 3 with a parity error, each checked for
``dr_err`` (counted by a copy of the bench that prints the count), and passes with
the mutant (the run of ``mutants/runs/11.log.cmd`` with +test=parity). A soft error
deposited into a bank word by a hierarchical reference would take the same parity
path, and sign-off's design check refuses a bench that reaches inside the design. The
capacity term is masked at the pins because the drain ORs the group's capacity flags
from the descriptor into ``dr_err``, and the drop that marks an entry also sets its
slice's flag in the report. While the reports and the drain work as specified, no
bench of ``stlf`` can catch the mutant. Only a proof could replace it, and that needs
the top's report, descriptor and drain bookkeeping around slice 3, which was not
written. The slice bench checks the same term on ``drd_err``, and a copy of the slice
with the term removed fails it on all 19 capacity answers, but that mutant is not in
the slice's draw.

Gate simulation was not run with the slice bench, and ``make proofs`` was not
repeated, since the proofs and the RTL are unchanged.

Commands
--------

::

    signoff run signoff/stlf.toml --only lock,design,bench,coverage
    signoff run signoff/stlf_slice.toml --only lock,design,bench,coverage
    signoff run signoff/stlf.toml --only mutants -j 4
    signoff run signoff/stlf_slice.toml --only mutants -j 4
    make proofs proofs-fault

The second attempt ran the four sign-off commands with ``--out`` into folders of its
own.

Third attempt on top mutant 11
------------------------------

The third attempt tried to prove that mutant 11 changes no output of ``stlf``. The
proof was not decided, so the mutant stays open and neither ``make proofs`` nor
``make proofs-fault`` changed. The RTL is unchanged.

The proof, ``formal/drain_error.sby``, is a miter inside one copy of the top. Slice
3's drain reader computes its answer error twice, as the design does and without the
entries' capacity flags, and the second bit travels beside the first through the
landing and older registers, the answer select, the spare and the output register of
the top's drain (``formal/drain_error.json``, now a list of module variants for
``formal/mutate.py``). The assertion is that ``dr_err`` and its copy are equal in
every cycle. ``drd_err`` reaches no other output. The copy drops the flag of every
entry, so a proof of it would also cover a drop at any one step of the OR chain,
since ``dr_err`` can only lie between the two.

Everything outside the path is cut and left free, which only widens the behaviour.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cut, left free
     - What the model may then do
   * - Slices 0 to 2 at their outputs, and their counts, flags and attributes as the drain reads them
     - The group table and the drain may see any reports and answers from them. Slice
       3's own stream is unchanged
   * - Element addresses, beat data, the spine builder's piece valid, slot and sector
       compare, the west builder's ready
     - The spine builder may cut a beat into any number of fragments for S3. The
       marks and ages still come from the intake
   * - Slice 3's banks, parity, address compare, pins, load pipeline hold and bank busy
     - The writer may coalesce or allocate, and the drain read may wait, at any time
   * - The ring's descriptor address
     - Ring reads never write the descriptor memory

The proof assumes that ``rst_n`` stays low for at least 16 cycles from power-up,
that ``scan_en`` is 0, and that inputs change only at rising edges of ``clk``.
``ring_clk`` is tied to ``clk``, and the load pins of ports 0 to 2 to 0, since that
logic leaves the cone. It assumes none of the rules R1 to R5. Under R4, which allows
at most ``ENTRIES`` entries of a group in a slice, no capacity flag is ever set and
the mutant changes nothing. The claim only matters for inputs that break R4, which
the specification's Capacity rule defines. The latch of ``formal/icg_cell.v`` gives
this model a loop through the enables and gated clocks of the spine builder, so the
proof uses ``formal/icg_cell_falling.v``, whose enable is taken at the falling edge
with a free first value.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Result
     - Time
   * - abc pdr, the proof
     - TIMEOUT, undecided at frame 16 with about 20,500 clauses
     - 20 min, 1.5 min of it for the model
   * - abc bmc3, the same model
     - no counterexample up to step 91 (45 cycles), stopped by hand
     - 21 min
   * - ``make proofs proofs-fault``, with the changed ``formal/mutate.py``
     - written_held and rep_valid PASS, both bad inputs FAIL
     - 11 s

The model holds 4,451 state bits after the clock and gate translation, with 23,273
gates. Steps count both clock edges, so frame 16 is eight cycles, fewer than the 16
of the reset. The bounded run proves nothing beyond its depth, which is too short to take a group
of 20 fragments for slice 3 through the reset, the writer and the drain. No bad
variant was run against this model.

The argument fails as a proof because it needs a relation across all groups in
flight. An entry with the flag is read by the drain while its own group is being
drained only when, for every group between the drain and the newest written one,
the slice-3 count in its descriptor word, its report FIFO entry and its prefetch
buffer entry equal the run of that group's entries in slice 3's array, squashed
groups included. Up to 128 descriptor words take part. PDR would have to find these
sums as clauses over single bits, and it did not in the time given. A hand-written
inductive invariant, checked with smtbmc and z3, is the route left. It was not
written. A smaller lemma of the slice alone, that an answer with the flag comes only
from a group reported with ``rep_err`` and 19 entries, was not tried either.

Sign-off's mutant run was not repeated, since nothing that it reads changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
   * - top, before
     - 29 of 30
     - 18 of 20
   * - top, now
     - 29 of 30
     - 18 of 20

::

    bash formal/run_proof.sh drain_error formal/drain_error.json $(pwd)/build/func3/drain_error
    make -f flow/verify.mk proofs proofs-fault FORMAL_BUILD=$(pwd)/build/func3/formal

The bounded run used a copy of ``formal/drain_error.sby`` with mode bmc, depth 120
and abc bmc3, which is not kept.
