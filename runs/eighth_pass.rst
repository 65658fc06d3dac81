Eighth pass: the slice closed at the boundary slew, trunk guides routed, port 3's forward registers
===================================================================================================

The eighth pass took the open items of the seventh (runs/seventh_pass.rst) at their
causes. The slice was rebuilt from synthesis with the flow of commit 5874811. The top
was placed three times from its global placement, each try judged at global routing,
and the seventh pass's routed top got the two-session hold stage. Like the seventh,
the pass ran one make target at a time in the working folder and is not a clean
``make signoff`` run.

Slice
-----

Two changes went into the slice's flow:

* Its functional constraints set a 60 ps transition on every data input, the slew
  that the top guarantees and that the timing views carry as their inputs'
  ``max_transition``. Until now the flow closed the slice behind a BUFx4 driver, whose
  slew into a slice pin is about 15 ps, and flat timing read S0's skid buffer clock
  gate enables at -6.6 ps on the seventh pass.
* ``STLF_TRUNK_GUIDES`` is on: after global routing each trunk guide below M5 is cut
  to a square within 0.4 um of the pin that it serves, and a guide that spans routing
  cells is lifted onto M5 and M6 (runs/trunk_access.rst).

The flow's detailed route now takes ten threads, so that a top run fits beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixth pass
     - Eighth pass
   * - Global route, setup after repair (flow's view)
     - +0.094 ps
     - +0.094 ps
   * - Global route, hold after repair
     - +10.0 ps, 890 hold buffers
     - +6.4 ps, 152 hold buffers (RSZ-0064 at the bank inputs within the 10 ps margin)
   * - Trunk guides cut to the pin reach, lifted
     - none
     - 7,690 cut, 54 lifted
   * - Detailed route
     - 77 min on 14 threads, 16.4 GB; 8 iterations
     - 95 min on 10 threads, 14.9 GB; violations 18,270, 3,058, 2,552, 132, 12, 8,
       8, 0
   * - Setup ECO (flow's view)
     - -32.7 to +0.2 ps
     - -38.9 to +0.7 ps, 113 cells to a faster flavour

Fewer hold buffers were needed because the inputs' slew now delays the paths from the
pins, which held most of the sixth pass's hold repair.

``signoff run signoff/stlf_slice.toml --record -j 8`` on the final layout::

    SIGNOFF PASS stlf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Eighth pass
   * - setup, func, SS, TT, FF
     - +0.2, +197.0, +267.9 ps
     - +0.7, +170.0, +224.9 ps
   * - setup, shift, SS, TT, FF
     - +3.83, +3.87, +3.89 ns
     - +3.83, +3.87, +3.90 ns
   * - hold, SS, TT, FF (both modes)
     - +14.0, +10.2, +4.0 ps
     - +14.4, +10.2, +4.2 ps
   * - IR drop, VDD and VSS (feed at the top's M9 crossings)
     - 1.11%, 1.07%
     - 1.11%, 1.06%
   * - clock latency, skew, port skew
     - 262 ps, 37.5 ps, 22.9 ps
     - 262 ps, 37.6 ps, 22.6 ps
   * - trunk segments below M5
     - 476 (M2 185, M3 107, M4 184)
     - 421 (M2 170, M3 93, M4 158)
   * - padding, reserved tracks
     - clean
     - clean
   * - SLVT share, rows used
     - 7.1%, 58.3%
     - 7.2%, 58.3%

The views' mean register arrivals moved by less than 3 ps (clk 252.2 ps at SS, 160.4
ps at FF), and both abstracts are the same files as before, so the top's layouts stand
against the new slice.

The cut guides took the trunk segments from 476 to 421, not to zero. Of the 421, 132
are M2 pieces 0.5 to 1 um long and 65 are M4 pieces of the same length, most on the
nets from a clock gate copy to its first buffer (``mask_clk``, ``slot_clk_copy``,
``e4_clk_copy``), whose two pins stand about a micron apart. The detailed router joins
such pins on M2 outside the cut guides rather than climb to M5 and back. 42 M4 pieces
are shorter than 0.2 um, jogs in the via stacks between M3 and M5. This is the third
attempt on the trunk report (runs/trunk_access.rst gives the first two). The next is
structural: a clock gate copy that drives its leaf cluster without a buffer, so that
its output net is a leaf net and only its input comes from the trunk.

Top
---

Four changes were made for the top:

* Port 3's forward registers move west after global placement
  (flow/top/forward_registers.tcl). They stood beside S3, 157 to 299 um from the
  west edge, and their outputs missed their budget by 15.6 ps while their inputs had
  390 ps to spare (the seventh pass's layout in the flow's view).
* ``repair_design`` at the global route step now runs to its end. The resizer's own
  legalization stopped it with DPL-0036 on a buffer over a slice, after 57,000 of
  78,722 nets on the seventh pass, and the 21,722 nets that it had not reached kept
  their slew misses to the routed layout (147 pins at SS, worst 0.695 ns at S3's
  drain landing registers, behind a BUFx3 driving 146 um of wire). The command now
  runs again after that error for the nets it had not reached.
* The flow's global route keeps the 0.16 um band along the notch edge free on M2 to
  M4, as the ECO route stage already did (the seventh pass's one router marker).
* ``STLF_TRUNK_GUIDES`` is on.

Each try started again from global placement and was judged at global routing.

.. list-table::
   :header-rows: 1

   * - Try
     - Port 3's registers
     - Global route
   * - Seventh pass
     - where global placement put them
     - overflow 0; setup -148.4 ps before repair, +0.1 ps after
   * - 1 (commit 5874811)
     - every forward register's chain moved to the west core edge at its pin's
       height (4,180 cells, 112.7 um on average)
     - overflow 0; setup -202.6 ps before repair, -67.2 ps after at 58 endpoints in
       the drain, the spine builder and the west builder; placement repair 4,082
       buffers in 1,430 nets (2,154 in 834 before)
   * - 2 (commit aab7492)
     - moved onto the west column's east edge (x = 150.8 um) at their own height
       (1,407 cells, 92.9 um on average)
     - 93 overflows (M2 40, M4 31, M6 21, M5 1), all 89 congested cells between x =
       140 and 160 um and y = 0 and 60 um; the step stops (GRT-0116)
   * - 3 (commit 2e6abf1)
     - moved into a band from 110.8 to 150.8 um in the order of their distance from
       the edge (1,407 cells, 95.8 um on average)
     - overflow 0; setup -166.9 ps before repair, -32.3 ps after at one endpoint
       (``u_load_port0.ld_data[220]``, behind a 585 ps slew); hold +10.0 ps; port
       3's outputs at +168 ps and its registers' inputs at +176 ps; the first
       ``repair_design`` ran to its end (909 buffers in 606 nets); 43 slew misses
       left after the timing repair, which removed 17 buffers

In try 1 the rerun of ``repair_design`` worked as intended. The first run repaired
442 nets with 718 buffers and stopped after 70,000 of 80,538 nets (DPL-0036 on
``wire37318`` and ``wire37299``). The second went through every net and repaired 215
more with 278 buffers.

Hold stage on the seventh pass's layout
---------------------------------------

The seventh pass's final layout (after the hold ECO by flavour) was given the hold
stage in its two-session form (commit 7c25f4c), in a copy of the working folder, with
the eighth pass's slice views. A first start with a 20 ps margin found 13,908
endpoints to repair and was stopped; the stage keeps its 10 ps margin.

The stage's first session found 115 endpoints under the margin, inserted 47 hold
buffers and took 220 nets to route again, among them the net with the router marker
and the 6 nets through the notch band. The router's session ran on fourteen threads
at about 31 GB, with 267, 29, 29, 4 and 4 markers after its first five iterations.
In the sixth, its first on stubborn tiles, it grew to 45 GB and was killed by the
kernel::

    Out of memory: Killed process 6328 (openroad.bin) total-vm:58591944kB, anon-rss:45073400kB

So the growth comes from the router's own workers, not from the timing data that the
single-session form also held (killed at 48.9 GB in the same iteration). The router of
the ECO stage now runs on six threads (commit 1ba6476). The stage was not repeated on
the seventh pass's layout, since the machine went to the eighth pass's detailed route.

Open
----

Try 3 went on to detailed routing. It stopped at once::

    [ERROR DRT-0218] Guide is not connected to design for net u_group_table.g_info\[6\].u_icg_entry.u_cell_copy3_gclk
    [ERROR DRT-0218] Guide is not connected to design for net net31676

On four nets from a clock gate copy to its first buffer the two pins lie in one
routing cell, whose guide was on M2 only, and the cut guides left two squares that do
not touch. Commit 746944b joins every cut guide to the lowest trunk layer by a column of
squares, and gives a net with no trunk layer guide left (92 of 1,180) one over its cut
guides. The column was added to the global route's database of try 3 by a script that
runs the same procedure, and the detailed route started again from it. The slice of
this pass was routed before that change, without the columns.

The detailed route then converged to no marker in ten iterations (38,194, 7,917,
6,430, 446, 56, 14, 5, 3, 3, 0) and 70 minutes on fourteen threads, with a clean-clone
CI run beside it, at a peak of 34 GB, against 49 iterations and two markers left on the
seventh pass, so the band along the notch edge took the marker away. ``make
top-rules`` on the routed database (before fill)::

    trunks: 1180 trunk nets on M6 and M7, 3432 pin access wires below them
    trunks: 893 MISSES
    padding: clean
    reserved_tracks: clean
    cells: 75228 standard cells, 3583 SLVT (4.8%, at most 28%)
    cells: utilization 29.8% (12701 um2 of cells on 42618 um2 of rows)

The trunk segments went from 944 to 893 (M2 582, M3 192, M4 55, M5 64). 523 of the M2
pieces are 0.5 to 1 um long, the joins between a clock gate copy and its buffer that
the slice shows as well.

The ECO stages of ``make top-eco`` followed in the flow's view, with the extracted
parasitics of the routed layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seventh pass
     - Eighth pass
   * - Setup ECO by flavour
     - -93.0 to +0.05 ps, 1,200 cells
     - -72.6 to -22.1 ps, 1,618 cells; two endpoints left without a faster flavour
   * - Hold ECO by flavour
     - -1.7 to +1.3 ps
     - -22.3 to -19.0 ps at FF, 214 cells; 163 endpoints below its 5 ps margin
   * - Slew and hold buffers, then the detailed route
     - killed (out of memory)
     - hold -17.3 to +7.1 ps at FF in the flow's view (289 buffers), setup +0.24 ps; routed
       again in full, no marker (below)

Top: the ECO stages to the end (commit 3598efe)
-----------------------------------------------

The ECO stages ran on the eighth pass's routed top (try 3) in the working folder, in
the flow variant ``eco``, with the slice's views of the eighth pass.

**Hold at FF.** The stage that inserts hold buffers read -19.0 ps at FF on entry, at 374
endpoints under its 10 ps margin. The resizer's hold repair inserted 126 buffers and
stopped at -17.3 ps (RSZ-0064) at ``u_load_port3.ld_data[207]``, whose path is::

    ld3_data[207] (in)   hold34147 (HB4xp67)   input1177 (BUFx2)   D at 323.7 ps
    clock at the register 329.7 ps at FF, the inputs' reference 249.9 ps: hold -17.3 ps
    setup at SS on the same path: +157.9 ps

The load port 3 registers are clocked about 80 ps after the mean register arrival at
FF, against which the ports' minimum input delay of 0 counts, so each of these inputs
needs 20 to 30 ps more. The setup slack is there, but the resizer put no further buffer
on these paths. With ``-allow_setup_violations`` (a trial in a copy) it mended every
hold miss with 384 buffers and took setup to -44.9 ps elsewhere, so that switch was not
taken. ``flow/top/hold_delay.tcl`` now gives each endpoint still under the margin the
smallest hold buffer whose delay at FF covers it (the kit's tables at 1.44 fF and 20 ps:
13, 20, 27 and 35 ps for HB1 to HB4), where the setup slack at SS keeps 10 ps after the
buffer's delay there (50 to 130 ps, from the measured HB4 delay on these paths), and
else a hold slack of +1 ps. The resizer's ``insert_buffer`` stopped with a segmentation
fault in its naming of the new instance on the flat netlist, so the stage makes the
buffer in the database. In the flow's view: 163 buffers in three passes, hold +7.1 ps at
FF (21 endpoints between 0 and 10 ps, none negative), setup +0.24 ps.

**Detailed route of the ECO.** The router of the touched nets only (1,378 nets, on six
threads) stopped in its third iteration, 79 minutes in, with::

    [ERROR DRT-1231] Pin u_builder_spine.g_queue\[0\].u_queue.frag_data\[248\]$_DFF_P_/D does not have access point

The register and its D net had been touched by no ECO stage: same cell, same place
(240.246, 38.610) as the routed layout, its net routed. Pin access had reported every
pin with an access point. The error came when the search and repair took that net up
again. So the stage now clears the wires of every signal net and routes all of them
again from their guides, on fourteen threads, as the route step does: 79,244 nets,
markers 39,180, 7,947, 5,848, 247, 18, 2, 0 in 62 minutes at a peak of 34.2 GB.
The issue asked for a route of the touched nets only; that form is not met and is
listed.

**Sign-off.** ``signoff run signoff/stlf.toml --record`` on the ECO's final layout
(commit 3598efe with the eighth pass's build, 72 minutes) ended::

    SIGNOFF FAIL stlf (not signed off): 26 passed; failed: routing, slack; open: electrical
    figures: ... cell_area_um2=12779 wire_length_um=1.3997e+06 power_mw=108.62 period_ns=0.909
             setup_slack_ns=-0.1346 hold_slack_ns=0.009247 timed_endpoints=79018 ...

The routing check failed only on the pending list's row for the seventh pass's router
marker, under which nothing fails any more; that row, and those for output setup and
hold, are now removed from signoff/pending, and a setup row is added. Against the seventh
pass, and against the same run on the routed layout before the ECO (``-D variant=base``,
no record; it ended SIGNOFF FAIL with 26 passed, failed slack, routing on the same stale
row and record, whose figures are those of the layout after the ECO):

.. list-table::
   :header-rows: 1

   * - Item
     - Seventh pass, after its ECO
     - Eighth pass, routed, before the ECO
     - Eighth pass, after the ECO
   * - Setup func SS
     - output -15.6 ps (13 endpoints)
     - -72.6 ps, 311 endpoints, -6.08 ns in all
     - -134.6 ps, 77 endpoints, -3.29 ns in all
   * - Setup func TT
     - met
     - met
     - -30.2 ps at ``ld0_data[223]``, one endpoint
   * - Hold, both modes, FF
     - -9.4 ps, 33 endpoints
     - -16.2 ps, 101 endpoints
     - met (no item fails)
   * - Slew at SS
     - 147 pins, worst 0.695 ns
     - 80 pins, worst 0.529 ns (and ``u_slice0/frag_age[0]`` 0.421 ns against 60 ps)
     - 162 pins, worst 0.861 ns
   * - Routing check
     - 1 marker
     - clean
     - clean
   * - IR drop
     - VDD 0.69%, VSS 0.57%
     - VDD 0.56%, VSS 0.49%
     - VDD 0.56%, VSS 0.49%
   * - DRC, LVS
     - pass
     - pass
     - pass

The ECO took hold and the router marker away and cut the setup endpoints from 311 to 77,
but its worst setup and its slew are worse than before it. The worst path shows why::

    place21006/Y (BUFx3)       at (145.6, 86.4) um
    wire36293/Y  (BUFx10)      at (146.2, 83.2) um, 54.7 fF
    place21005/Y (BUFx3)       at (220.4, 57.5) um   net and cell 333.8 ps at SS
    ...  u_builder_spine.g_queue[1].u_queue.g_stage.stage_word[220]/D   slack -134.6 ps

``wire36293`` is one of the 294 buffers that the ECO's slew repair put on 358 nets (it
is not in the layout before the ECO). Its output reaches a load 79 um away with 54.7 fF
and 333.8 ps. The worst slew pins are driven the same way, each by a buffer of the ECO's
slew repair standing 95 to 160 um from its load:

.. list-table::
   :header-rows: 1

   * - Load pin (slew at SS)
     - Driver
     - Distance
   * - ``u_drain.g_slice[0].g_direct.g_entry[0].value[11]`` D (0.861 ns)
     - wire36475, BUFx6f at (104.2, 206.6)
     - 125 um
   * - ``_51614_/A`` (0.773 ns)
     - wire36422, BUFx10 at (228.5, 63.2)
     - 99 um
   * - ``place21015/A`` (0.749 ns)
     - wire36292, BUFx6f at (146.4, 91.8)
     - 101 um
   * - ``u_load_port0.ld_data[223]`` D (0.636 ns)
     - wire36571, BUFx12f at (92.6, 99.6)
     - 160 um
   * - ``u_drain.g_slice[3].g_landing.landing[165]`` D (0.617 ns)
     - wire36503, BUFx6f at (230.3, 63.7)
     - 95 um

So the ECO's slew repair split long drain and spine nets and left segments of 95 to
160 um behind buffers that stand at one end, and these segments read far more
capacitance and delay on the routed layout than the resizer planned for. The routed
length of these nets was not read, so whether the new nets were detoured by the
incremental global route of the congested, routed layout, or only placed as the
resizer's estimate put them, is not settled. Either way the repair on the extracted
wires made these nets worse, not better. The next attempt keeps the slew repair before
detailed routing (at the global route step, where the resizer runs on the global
route's parasitics and the nets are routed with all others) and leaves the ECO stage
only hold buffers, which stand beside their loads.

The project's own checks on the ECO's final layout:

.. code-block:: text

    make top-rules:    trunks: 890 MISSES (1,180 trunk nets on M6 and M7)
                       padding: clean; reserved_tracks: clean
                       cells: 75919 standard cells, 5201 SLVT (6.9%), utilization 30.0%
    make scan-shift-top:   SHIFT PASS 104 chains, 27796 bits compared; SCAN PASS
    flat timing, func SS:  setup WNS -136.2 ps (11 endpoints, S0's skid buffer clock
                           gate enables and the spine), hold +18.6 ps;
                           clk 397.8 to 476.1 ps, skew 78.3 ps
    flat timing, func FF:  setup -4.9 ps (ld0_data[223]), hold -3.4 ps (drain landing
                           registers for S2, -2.5 ps; S0's ring node, -3.4 ps);
                           clk 256.1 to 329.8 ps, skew 73.7 ps; clock pin slew 172.9 ps
    flat timing, shift SS: PASS (setup +5.65 ns, hold +18.6 ps)
    flat timing, shift FF: hold -3.4 ps (S0's ring node)

Hand-off views
--------------

``make views views-fault`` on the eighth pass's final layouts (slice and top, working
folder, commit 322f01d) built and checked every view in 30 min 46 s::

    LIBERTY CHECK PASS stlf_slice_slow/typical/fast: 1424 ports as in the netlist, supplies VDD VSS
    SDC CHECK PASS stlf_slice_func.sdc, stlf_slice_shift.sdc: 2 clocks
    ABSTRACT CHECK PASS stlf_slice
    LIBERTY CHECK PASS stlf_slow/typical/fast: 3469 ports as in the netlist, supplies VDD VSS
    SDC CHECK PASS stlf_func.sdc, stlf_shift.sdc: 2 clocks
    ABSTRACT CHECK PASS stlf

All twelve fault inputs of ``views-fault`` (the abstract's layer, pin, reserved tracks,
size, an unparsed line and a missing GDS; a Liberty port, a syntax error and a missing
file; an SDC port that is not in the netlist, SDC units and a missing file) failed their
checks as they must.

Release run
-----------

A clean ``make signoff`` of commit 71cb2fc was started at 22:27 UTC in a fresh clone
with an empty build folder, and stopped after 1 h 40 min, in the slice's detailed
route (its first iteration). The stage times of this pass add up to more than a
session: the slice's detailed route alone took 1 h 34 min on ten threads, the top's
two detailed routes (the route step and the ECO's) 70 and 62 minutes, and the top's
sign-off run 60 to 76 minutes, besides synthesis, placement, clock trees, global
routes, the slice's sign-off and the own checks. No release run has finished.

Open
----

* Top setup at SS: -134.6 ps at 77 endpoints after the ECO, behind the detoured nets of
  the ECO's slew repair; -72.6 ps at 311 endpoints on the routed layout before it.
* Top slew: 162 pins at SS after the ECO, 80 before it.
* Flat timing: setup -136.2 ps at SS (S0's skid buffer clock gate enables, behind the
  slew of the same long nets), hold -3.4 ps at FF (S0's ring node, the drain's landing
  registers for S2).
* The ECO's detailed route of the touched nets only stopped with DRT-1231 and is
  replaced by a route of every net.
* Trunk reports: slice 421, top 890. The next step is structural
  (runs/trunk_access.rst).
* A clean ``make signoff`` of the closing commit, and release 1.0.
