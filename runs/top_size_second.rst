Top size, second round
======================

Sign-off's size check counts 61,071 logic cells (buffers and ties aside) in the top's
synthesized netlist of the flow at commit feaed24, against its bar of 48,000. The
fourth pass's netlist, made before the synthesis hook of commit c0f9b44, gave 60,898.
The count was taken apart by unit, with every logic cell charged to the registers
that it feeds, since synthesis drops the unit names from logic cells.

.. list-table:: Synthesized netlist at commit feaed24
   :header-rows: 1

   * - Unit
     - Flops
     - Inverters
     - Other logic
     - Counted
   * - spine builder with its two staged queues
     - 3,374
     - 2,958
     - 12,492
     - 18,832
   * - west builder with its two queues
     - 2,174
     - 1,507
     - 9,943
     - 13,629
   * - drain
     - 3,649
     - 1,201
     - 5,177
     - 10,041
   * - intake
     - 1,251
     - 489
     - 4,011
     - 5,754
   * - load and forward ports, resets, ring entry
     - 2,506
     - 2,504
     - 50
     - 5,074
   * - group table
     - 1,503
     - 220
     - 1,445
     - 3,212
   * - spine link FIFO
     - 1,858
     - 251
     - 106
     - 2,220
   * - ring hub
     - 540
     - 234
     - 853
     - 1,633
   * - total
     - 16,992
     - 9,405
     - 34,580
     - 61,071

The builders held most of the logic. abc had copied each element's byte rotation
into every lane of every queue (about 1,700 cells for each spine queue), and the
sector compares took 2,133 cells in the spine and 1,819 in the west.

The only scan flop, SDFHx1, has an inverted output alone, so synthesis puts an
inverter behind each flop, which abc can hide only in the logic that follows. About
2,450 of the 9,405 stay in any mapping, one for each bit of the port registers
between pins. Mapping the inverter to the flop's input side saved 1,357 cells, but
every register would then hold the inverted value, which the register-by-register
RTL comparison would have to accept. The area script of abc saved 486 cells and
gave up the speed mapping. Neither was taken.

Changes to the fragment builder, each measured on top of the one before:

.. list-table::
   :header-rows: 1

   * - Change
     - Counted cells
     - Flops
   * - element rotation by eight bytes: a covered lane b always takes element byte
       (b - offset) mod 8, so one rotation serves all four lane groups
     - 61,071 to 58,674
     - 16,976
   * - west builder: ten redundant sector compares dropped (28 to 18)
     - 58,674 to 58,186
     - 16,966
   * - spine builder: no incrementer, compares of 41 bits instead of 43 with a carry
       term, since a spill piece bound for S2 or S3 has sector bit 1 set and its
       increment never carries past bit 1
     - 58,186 to 55,804
     - 16,950
   * - one-hot winner for each lane, so each byte is a plain AND-OR select
     - 55,804 to 54,605
     - 16,950

Lanes that no element covers now carry other bytes than before, which the byte mask
drops. The top bench (``signoff run --only lock,design,bench,coverage``) passed on
every step with the same figures: load latency 8 cycles, 4 sectors a cycle, 0.509
one-beat groups a cycle. Timed with OpenSTA at SS on the synthesized netlist without
wires, the spine builder's stage word address path went from 15 gates (731 ps) to 8
(415 ps) and its data path from 14 gates (712 ps) to 13 (612 ps). abc's mapping of an
unchanged unit moves by about 500 cells for each builder when other RTL changes, so
smaller differences lie within that spread.

Two more changes were measured and not taken. Moving the rotation into the intake
gave 52,446, but put 12 gates on the path from the skid buffer to the command
register, which had 2. A one-hot head select in the staged queue gave 400 cells,
within abc's spread.

The top stays about 6,600 cells above the bar after this round. The 16,950 flops
alone exceed the plan's 16,000 cells. Closing the rest needs one of these: taking
back timing fixes (the doubled intake adders, about 1,500 cells, and the staged
credit queues, about 1,465), a registered slice select in the drain, or a per-register
flop polarity, which Yosys has no pass for. This is open.

Sign-off's mutation check (``signoff run signoff/stlf.toml --only mutants``) on the
final RTL of this round passed; the survivors are 11, 97 and 102, and 7 no longer
survives. Not run on this round: the four-state check, the gate-level simulation and
the RTL comparison, which the next full pass runs.
