Slice clock tree and global route
=================================

The slice was taken through the tree and global routing on the 296-row outline
(ENTRIES 19) in four runs of ``make slice-views``. Each run was read at the tree and
at global route before the next.

Run 1: hold repair ran out of buffers
-------------------------------------

The tree step stopped in hold repair::

    [INFO RSZ-0046] Found 5897 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5982 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

3,629 of the 5,904 endpoints below the 10 ps hold margin were scan inputs. The chains
had been stitched by location after global placement, before the tree, so most scan
links joined registers on different leaves, and the tree put free and gated leaves
up to 67 ps apart at FF (a scan input at -52 ps read its data from a register
clocked 67 ps earlier). The chains are now stitched a second time after the tree,
leaf by leaf (``::scan_by_leaf`` in flow/common/scan_stitch.tcl), and the hold delay
cells HB1xp67 to HB4xp67, which the platform's weak-cell rule bars, are freed for
hold repair. On the same tree the endpoints below the margin fell to 2,557, 319 of
them scan inputs, and hold repair then needed 1,248 buffers.

Run 2: clock gate enables
-------------------------

With hold repaired, setup stayed at -34.6 ps after the tree and -80.8 ps after repair
at global route. Every worst endpoint was a clock gate enable::

    u_skid.u_icg_spare.u_cell/ENA (ICGx1_ASAP7_75t_R)  936.0 1128.5 -192.5 (VIOLATED)

A gate that drives 300 registers got a subtree of three levels, so its clock pin
stood about 190 ps ahead of its registers at SS, and the gate's setup time is 60 to
70 ps. Every gate with more than 32 registers is now copied, once for each group of up
to 32 nearby registers, before the tree (flow/common/icg_split.tcl: 67 gates, 220
copies). The clock pin of the spare register's gate moved from 129 to 192 ps. A
second script trims the tree builder's delay chain while the free registers arrive
more than half a buffer later than the gated ones (flow/common/clock_balance.tcl);
after the copies both groups arrived within 4 ps, so it removed nothing.

Run 3: two enables that waited for late logic
---------------------------------------------

Two enables still missed by 32 and 41 ps after repair: the skid's spare register,
whose load waited for the fragment writer's pop decision, and the parity error
counters, whose increment came from the parity tree of the bank data. The spare now
loads every word taken behind a full head (it is valid only when the head stays), and
the counters register their events before the clock gate. Both are in the RTL; the
bench passes at both levels.

Run 4: result
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS
     - Hold buffers
     - Overflow
   * - placement, after repair
     - +4.5 ps
     - 0.0 ps (with ideal clocks)
     - 79
     - 
   * - tree, after repair
     - -3.6 ps
     - +9.9 ps
     - 685
     - 
   * - global route, after repair
     - +0.1 ps
     - +10.0 ps
     - 339 more
     - 0

The trunks (607 nets that drive only tree buffers) were routed first with the clock
layer range held to M5 and M6 and their guides kept, then every net was routed with
the leaves free (flow/common/grt_before.tcl and grt_after.tcl). The router takes one
layer range for every clock net, and with the leaves held to M5 and M6 a trial had
overflowed by 242. Global routing now ends without overflow (M2 54%, M3 47%, M4 52%,
M5 18%, M6 36% of the derated capacity).
