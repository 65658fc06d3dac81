Top level, first pass with the slice's views
============================================

The top was taken from synthesis through the clock tree and global routing with
``make top-final``: the slice's abstract and its timing views, one Liberty file a
corner, written from the slice's global-route database (``STLF_VIEW_STAGE=5_1_grt``,
global-route parasitics), since the slice was still in detailed routing. The RTL is
that of the hub-end registers (runs/top_timing_rtl.rst). The run used four threads.

Placement
---------

With timing repair after placement, which ``make top-place`` does not run, func setup
at SS was -57.2 ps (TNS -4.87 ns, 4 endpoints left) on ideal clocks, against -190.7
ps without the repair on the boundary model of the slice. The worst endpoint was a
stage register of the S3 fragment queue in the spine builder::

    final | 8 | 508 | 40 | 7 | 90 | +0.0% | -57.164 | -4872.6 | -169.5 | 4 | u_builder_spine.g_queue\[1\].u_queue.stage_word\[336\]$_DFF_P_/D

Clock tree
----------

The slices stay on the tree, which reads their insertion from the clock tree path
arcs of the views (224 to 295 ps at SS from the slice's ``clk`` pin). 92 clock gates
were copied into 628 groups of at most 32 registers. The tree builder then delayed the
top's free registers by a chain of 16 delay buffers to balance them against the
slices, so the top's registers arrive at 659 ps at SS::

    clock balance: clk free registers at 658.9 ps, gated at 664.2 ps, 16 delay buffers on the free branch

That is over the insertion limit of 595 ps. The ``ring_clk`` chain was trimmed from 8 to
3 buffers (free registers from 651 to 522 ps, gated ones at 517 ps). After repair the
tree stage read setup -157.7 ps (a clock gate enable of the load port 0 sector
register) and hold -35.2 ps at ``u_load_port2.ld_data`` with 2,680 hold buffers::

    worst slack max -157.66
    worst slack min -35.15

Global route
------------

The first try stopped in the hook that routes the trunks first: with every leaf net
held to M6 and M7 as well, the router's edge count overran::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (419, 20) usage=65535 limit=3200

The trunk route now takes the trunk nets alone (every other net is marked special for
it, which the router skips): 1,674 trunk nets on M6 and M7 in about a second.

The main route then ran its 30 extra iterations against overflow twice, about two
hours at four threads, and was stopped in a third round before the landing. The
router wrote no congestion report, since it did not finish, so where the overflow
lies was not read; finding 7 of the review expects it at the hub-to-S2 cut.
Detailed routing, GDS and the top's sign-off run were not reached.

