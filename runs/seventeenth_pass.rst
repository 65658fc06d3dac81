Seventeenth pass: one clean build of both levels, and the port-register skew stage
==================================================================================

A clean ``make signoff`` of commit d601004 failed the top's sign-off on one item that
the pending list does not name::

    stlf:clocks:port_skew/func/SS/clk: 0.050393 ns (at most 0.04545),
    u_builder_spine.g_queue[1].u_queue.g_stage.g_behind[1].value[31]$_DFF_P_/CLK at 0.4803,
    mean 0.4299; 1 of 3697 port registers over

The specification's timing section holds the registers on port paths within 5% of the
period (45.45 ps) of their mean clock arrival at every corner. The sixteenth pass's top
layout read 20.6 ps, but it was placed and routed against an earlier pass's slice views;
a clean build places and routes the top against the present slice views and gives
another layout. This pass adds a last ECO stage for it and builds both levels from an
empty build folder.

Change
------

``flow/top/eco_port_skew.tcl``, the last stage of the top's ECO (``flow/top.mk``,
``TOP_PORT_SKEW_TARGET`` 35 ps, ``TOP_PORT_SKEW_LEVELS`` 3). It reads the final layout
with sign-off's extraction (the one that the ``ring_clk`` leaf stage reads; both stages
swap flavours of the same footprint and move no wire). The port registers of ``clk``
are the register clock pins in the fan-out of the non-clock inputs and the fan-in of
the outputs. Each round takes the register farthest from the mean at SS and more than
the target from it, and tries the other flavours of the clock cells up to three cells
back from it (faster for a late register, slower for an early one). A swap stays where
the register comes nearer, the farthest register at SS does not move out, the
farthest at FF stays within the larger of its figure before and the target, and setup
keeps 10 ps and hold 5 ps or what they had. Registers that no swap helps are left as
they are, and the stage prints their figures. It writes a new GDS only.

Build
-----

The slice's flow ran from an empty build folder (``make macro-power slice-views``,
about 1 h 28 min); its inputs are the same at commit d0f17f3 as at d601004. ``make
signoff`` of commit d0f17f3 then ran in a fresh checkout, whose file dates were set
before the slice's results so that the slice's flow was not redone: the slice's
sign-off and checks, and the top's whole flow from synthesis, its ECO rounds, its
sign-off and checks (about 6 h to the top's sign-off). Figures below come from that run.

Port-register skew stage
------------------------

From ``eco_port_skew.log`` (the stage's own timing session, on the extraction that
it reads)::

    port skew: on entry, 3698 port registers of clk, SS mean 462.2 ps, farthest +55.7 ps
      at u_builder_spine.g_queue[1].u_queue.g_stage.g_behind[1].value[31]$_DFF_P_/CLK
    ... u_icg_behind.u_cell_copy15_part5_leaf BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
      ... +55.7 to +51.0 ps
    ... u_icg_behind.u_cell_copy15_part5 ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L
      ... +51.0 to +28.6 ps, farthest 40.0 ps, setup 6.7 ps, hold 6.9 ps
    port skew: 2 clock cells swapped
    port skew: after the swaps, ... farthest +40.0 ps at u_load_port3.ld_addr[10]$_DFF_P_/CLK;
      FF mean 253.7 ps, farthest +32.7 ps

It reads the same register late as sign-off does, but its figures differ from
sign-off's: 3,698 port registers against 3,697, an SS mean of 462.2 ps against
429.9 ps, and +55.7 ps against +50.4 ps for ``value[31]``. The cause of the difference
has not been traced. On this layout the stage read more skew than sign-off did. The 157
registers still over 35 ps in its reckoning, the farthest at +40.0 ps, are load port 3's
registers and one of the spine's; no flavour swap on their clock paths brings them
nearer.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS stlf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS stlf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- Top ``clk`` port skew 37.0 ps at SS (``u_load_port3.ld_addr[10]``), 34.4 ps at TT
  and 33.3 ps at FF (``u_load_port3.ld_data[105]``), at most 45.45 ps, 0 of 3,697
  port registers over; ``ring_clk`` 19.0, 18.0 and 25.4 ps of 41 registers.
- Top setup +6.9 ps at SS, +110.9 ps at TT, +137.8 ps at FF; hold +10.3, +14.2 and +6.7
  ps; shift setup +5.67 ns at SS. Register clock pin slew at TT 36.6 ps. IR drop 0.55%
  on VDD and 0.72% on VSS (at most 0.8%). 77,228 placed cells, 58,312 synthesized,
  155,508 over both levels.
- The slice's figures equal the sixteenth pass's: setup +4.2 ps at SS, hold +6.0 ps at
  FF, IR drop 1.12%, ``clk`` port skew 36.7 ps at SS.
- Neither run had ``--record``, so runs/signoff.csv still holds the sixteenth pass's
  figures.

Project checks
--------------

``make scan-shift-slice`` passes (16 chains, 4,268 bits compared) and ``make
scan-shift-fault`` fails each broken netlist as it must. ``make scan-shift-top``
passes (104 chains, 29,708 bits compared). ``make top-rules`` finds padding, reserved
tracks and cells clean, SLVT 6.3% (4,866 of 77,228 cells), and 1,053 trunk segments
below M6; ``make slice-rules`` finds 243 below M5, as on the sixteenth pass. The trunk
reports stay a pending row.

Flat timing
-----------

``make flat-timing`` through both levels of these layouts, the last part of ``make
signoff``::

    func SS: setup WNS 1.1 ps, hold WNS 18.3 ps
      ring_clk: 1476 register clock pins, 361.5 to 418.4 ps, skew 56.9 ps
      clk: 42952 register clock pins, insertion max 491.2 ps
        (u_slice3/u_entries.g_entry[7].mask_q[14]$_DFF_P_/CLK),
        min 387.1 ps (u_drain.g_slice[2].g_landing.landing[209]$_DFF_P_/CLK), skew 104.1 ps
      FLAT FAIL clk skew 104.1 ps over 100 ps
    func FF: setup WNS 127.7 ps, hold WNS 4.4 ps; ring_clk skew 71.9 ps, clk skew 96.4 ps
      FLAT TIMING PASS
    shift SS: setup WNS 5669.0 ps, hold WNS 22.5 ps; clk skew 104.1 ps
      FLAT FAIL clk skew 104.1 ps over 100 ps
    shift FF: setup WNS 5796.8 ps, hold WNS 4.4 ps
      FLAT TIMING PASS

``make signoff`` ended with exit status 1, on the trunk reports of ``make slice-rules``
and ``make top-rules`` and on flat timing at SS in both modes.

The sixteenth pass's layouts read 82.6 ps of ``clk`` skew at SS. The late end is inside
slice 3 (264.7 ps of insertion inside the slice), the early end a landing register of
the top's drain. The port-register skew stage made two clock cells faster on one of
the spine's clock gates; neither is on the paths of these two registers. This skew
is not met.

Open
----

- Flat ``clk`` skew through both levels 104.1 ps at SS against 100 ps (above).
- The trunk reports and top mutant 11, as before (signoff/pending).
- The ECO stage's own port-register count and mean differ from sign-off's (above).
- The hand-off views (``make views``) were not built from these layouts.
