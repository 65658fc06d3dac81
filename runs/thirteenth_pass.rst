Thirteenth pass: clock trees of the slice's banks and of ring_clk
=================================================================

Two clock faults that the twelfth pass's flat timing showed (runs/twelfth_pass.rst)
are mended in the flow, and both levels are laid out again from the clock tree on.
Neither layout was finished when this record was written; what follows is read at the
clock tree and global route stages, which is as far as the runs had come.

Causes and changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and change
     - Figure, before and after
   * - ``clk`` skew through the hierarchy 124.1 ps at SS on the twelfth pass, its
       high end at the slice's bank clock pins.
     - Each bank's two clock pins hang on a copy of the nearest ungated leaf buffer,
       fed by the leaf's own input net. The copy's input wire runs out to the
       memory's pin edge (input slew 72 to 84 ps at SS) and it drives both pins (50
       fF, 77 ps through the copy), so on the twelfth pass's routed slice the bank
       pins arrived at 295 to 311 ps against registers at 220 to 290 ps (mean of
       early and late arrival, SS, the flow's extraction). Each copy now hangs on
       the level of its branch, the leaf's input or one or two tree buffers above
       it, that clocks its pins nearest the mean register arrival of its clock; the
       copies move up one at a time, the latest first, while the summed distance
       shrinks (flow/common/bank_clock.tcl, sourced by flow/common/cts_after.tcl,
       at both levels).
     - Slice at the tree, RTL of this commit, same placement: bank pins +45 to +62
       ps from the registers' mean before, -4.0 to +13.3 ps after (all eight on
       the branch one level above their leaf). Register clock pins 243.5 to 319.6
       ps (76.1 ps) before, 243.6 to 287.7 ps (44.1 ps) after (SS, M5 estimate).
   * - ``ring_clk`` skew through the hierarchy 182.9 ps at SS on the twelfth pass's
       routed top.
     - The tree builder's tree over the top's own ``ring_clk`` registers (the hub
       in the south-west corner, the ring links and reset pipelines beside each
       slice) does not balance leaves that lie up to 450 um apart. Its leaves now
       get delay buffers ahead of their driver until each leaf's mean arrival
       meets the latest leaf's, the pad delay learnt from each round
       (flow/common/clock_pad.tcl, STLF_PAD_CLOCKS = ring_clk in the top's
       configuration). The slices' ``ring_clk`` trunks are then padded to the top
       registers' mean, as before (flow/top/slice_trunk.tcl). This is the first
       attempt at the ``ring_clk`` tree.
     - Top at the tree, SS, M5 estimate: 72 leaves from 223.8 to 431.9 ps before
       the pads, 414.3 to 445.1 ps after, on 368 delay buffers (37.0 ps each). The
       slices' ``ring_clk`` trunks end -10.1 to +16.7 ps from the top registers'
       mean (12 delay buffers).

Both scripts were first run on the twelfth pass's databases of the clock tree stage
(the slice of commit 294b9c7, the top with the twelfth pass's slice views) and read
there: the first version of the bank script judged the largest distance and stopped
after four moves, the second left bank 0 on its leaf's level at +59.3 ps because a
copy whose move did not pay was never tried again; the committed version tries it
again in later rounds.

Runs
----

Slice, RTL of this commit (the per-slot compare of commit 294b9c7 is the last RTL
change). Synthesis, floorplan and placement come from the twelfth pass's second slice
build folder, whose RTL and flow files up to placement are those of this commit; the
clock tree, global and detailed route run here (``make slice-views``).

- Tree (4_1_cts): setup -39.8 ps, hold +10.0 ps in the flow's view after its repair;
  the twelfth pass's build of the same RTL read -39.8 ps.
- Global route: overflow 0; setup -100.9 ps at SS in the flow's view after repair
  (66 endpoints, the input skid's clock gate copies), against -89.1 ps in the twelfth
  pass's build of the same RTL and -38.9 ps on the RTL of commit 4dea1b0.
- Detailed route: started 14:44, not finished at this record.

The per-slot compare does not remove the setup miss. The worst path at global route
(global-route parasitics, SS) now runs from the skid head word
(``u_skid.head_word[328]``, clocked at 220.6 ps) through the 41-bit address compare
with each E1 slot (XOR, four levels of OR), the slot select and the pop logic to the
enable of ``u_skid.u_icg_head.u_cell_copy10``, whose clock pin sits on the tree at
107.6 ps: the gate is clocked 113 ps before the registers whose word starts the path,
since the gated branch below it (gate, two buffers) is that deep. Before the change
the same enable was reached from the E1 read pointer. Neither has been mended; the
gate depth (a stronger gate driving its registers directly) or a conflict bit
computed a cycle earlier are the two ways that the path shows.

Top, RTL of this commit (unchanged since the twelfth pass; synthesis and placement
of the twelfth pass kept), slice views of the twelfth pass's slice (RTL of commit
4dea1b0, flavour-swap round eco1), since the slice's new views were not written; the
clock tree and later stages run here (``make top-final-grt`` with those views).

- Tree: the top's own tree of ``clk`` 449.5 to 470.0 ps at its taps' means (SS, M5
  estimate); slice ``clk`` trunks -11.1 to +7.0 ps against the top registers' mean
  of 460.6 ps. Setup +0.017 ps and hold +10.0 ps in the flow's view after repair.
- ``ring_clk`` as in the table above.
- Global route: running at this record.

Flat timing at the tree stage
-----------------------------

``make flat-timing`` at SS in mode func on tree-stage databases of both levels (each
level's 4_cts, both netlists, SPEFs written from each placement with the clock wires
on M5, as both flows build and judge their trees; commit of this record). The
twelfth pass's pair (top and slice of the RTL of commit 4dea1b0 at the tree) was read
the same way for the comparison:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (SS, func)
     - Twelfth pass at the tree
     - Thirteenth pass at the tree
   * - ``ring_clk`` insertion, skew
     - 314.2 to 511.6 ps (``ring_link[177]``, ``u_ring_hub.u_node.ring_out[38]``),
       197.4 ps
     - 387.0 to 432.2 ps (``u_slice1/u_ring_node.ring_out[6]``,
       ``u_slice3/u_ring_node.config0[1]``), 45.3 ps
   * - ``clk`` insertion, skew
     - 406.3 to 506.3 ps (max at ``u_slice1`` bank 3 ``rclk``), 99.9 ps
     - 401.2 to 468.0 ps (max ``u_slice1/u_skid.next_valid``, min the top's
       descriptor memory), 66.7 ps
   * - clock pin slew
     - 136.6 ps at most
     - 136.6 ps at most
   * - setup WNS, TNS
     - -36.2 ps, -2.013 ns (skid gate enables)
     - -79.8 ps, -3.422 ns (skid gate enables, present RTL)
   * - hold WNS
     - +13.8 ps
     - +12.3 ps

The same run with the platform's clock wire values (51 ohm/um, the estimate before
this commit) read ``ring_clk`` 400.6 to 587.6 ps and ``clk`` 422.9 to 558.7 ps on the
thirteenth pass's pair: the long wires to the hub's registers and to slice 3 read
slower there than the flow's trees are built for. On the twelfth pass the routed
figures came out below the tree stage's (``ring_clk`` 312.9 to 495.8 ps routed). Both
clocks now meet both limits at the tree stage; they are judged met only on the
routed layouts.

Open
----

- Both levels still have to be routed, given their ECO rounds and signed off; the
  slice's setup miss at the skid gate enables stands (above).
- ``ring_clk`` and ``clk`` skew meet the limits at the tree stage only (45.3 and 66.7
  ps); the routed figures of flat timing come with the finished layouts.
- The top was placed and its tree built against the twelfth pass's slice views, not
  the views of the slice laid out here.
