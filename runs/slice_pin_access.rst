Slice bank pins, supply straps and the route
============================================

The detailed route of the first full pass stopped near 10,000 markers (see the slice
tree and route record). Its report was binned by place before anything was changed.

Cause
-----

7,850 of the 10,682 markers of the capped route stood within half a micron of the two
bank pin edges (4,901 at x = 7.0 um on the west column, 2,950 at x = 123.0 um on the
east column), and the rest were spread thinly over the core. The router's pin access
summary gave the reason::

    #macroGenAp            = 1824
    #macroValidPlanarAp    = 0
    #macroValidViaAp       = 304
    [WARNING DRT-0419] No routing tracks pass through the center of Term
      u_banks.g_bank\[0\].u_bank.u_macro/rdata_out[3]   (1,000 such, then suppressed)

The bank pins are 24 nm squares on M4, 0.096 um apart, at 0.108 um plus a multiple of
0.096 um above the bank's lower edge. The M4 tracks lie at 0.012 um plus a multiple of
0.048 um. The stack's lower edge was at 7.29 um, so every pin centre was 6 nm off its
track, no pin had a planar access point, and each of the 152 pins of a bank was
reached by a via from M5. At a 0.096 um pin pitch those vias break the V4 cut
spacing and the M5 end-of-line keep-out of their neighbours, which matches the
leading marker classes (M5 end-of-line keep-out 2,389, M4 rect-only 1,440, V4 cut
short and spacing 820).

Fixes
-----

* The stack's lower edge is the row edge nearest the centre of the core that also
  lies on the M4 track grid (flow/slice/plan.tcl): 6.48 um in place of 7.29 um, so
  each pin centre lies on a track.
* Static IR drop had been 10.8% at the bank supply pins. Most of it came from the
  kit's fake memory view, which states 7.27 mW for each bank at this activity (1.345
  pJ a clock edge and 129 uW of leakage), on top of which sign-off adds the
  specification's assumption of 1.2 mW. Sign-off now reads the memories' timing from
  copies of the kit's Liberty without internal power and leakage (make
  macro-power), so each bank counts with 1.2 mW. On the old layout that gave 19.9
  mW in all and 1.82% VDD / 1.75% VSS at the bank supply pins. Each bank also gets
  one more M5 strap pair over its M4 supply bars, 2.56 um from the grid's own and
  joined to every bar (flow/slice/power_straps.tcl).
* Padding is applied again in the global route step, whose legalization places the
  repair buffers (312 padding misses before).
* Each scan output gets a port buffer that the second stitch keeps (15 outputs had
  none).
* Repair of slew keeps a 20% margin, since a scan enable net of 103 pins reached
  0.405 ns after routing against 0.32 ns.

A first try gave each bank three more strap pairs and halved the M8 pitch. Their
stacks took a fifth of the M6 tracks on which the forward wires cross the west bank
column, and the extra straps took the M5 tracks on which they jog, so global routing
was left one track over in two or three gcells at the corners of the bank stack
after 30 extra iterations, on M5 and then on M3. It is one pair a bank at the old
M8 pitch now, the forward pin row reaches 2 um past both ends of the stack, and M5
is routed at a 15% adjustment in the slice.

* The bank clock pins were joined to the nearest ungated leaf after the tree. One
  leaf then drove a bank 20 um away, with 122 ps of wire delay and 277 ps of slew at
  the bank's clock pin at FF, and hold repair stopped at -37.3 ps at the bank
  addresses. Each bank now gets a copy of that leaf's buffer beside its clock pins,
  fed by the same net (flow/common/cts_after.tcl). Hold after the tree went to +10.0
  ps and setup to -6.5 ps.

Route
-----

With the pins on their tracks the router's pin access found a planar access point
for every bank pin::

    #macroGenAp            = 304
    #macroValidPlanarAp    = 304
    #macroValidViaAp       = 0

Global routing ended without overflow (M2 52.9%, M3 46.5%, M4 51.1%, M5 17.2%, M6
35.5% of the derated capacity). Detailed routing converged in nine iterations and
2 h 8 min at six threads::

    [INFO DRT-0199]   Number of violations = 17951.
    [INFO DRT-0199]   Number of violations = 3151.
    [INFO DRT-0199]   Number of violations = 2332.
    [INFO DRT-0199]   Number of violations = 171.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The last markers to go were M6 spacing between the clock trunk of the entry masks
and the M6 bars of the supply stacks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS
     - Overflow
     - Router markers
   * - tree, after repair (bank clocks on their own leaf buffers)
     - -6.5 ps
     - +10.0 ps
     -
     -
   * - global route, after repair
     - +0.1 ps
     - -14.7 ps (bank write data, repair stopped)
     - 0
     -
   * - detailed route
     -
     -
     -
     - 0 after 9 iterations (10,074 and stalling in the first pass)

Sign-off and the ECO
--------------------

The first sign-off run of the routed slice (``signoff run signoff/stlf_slice.toml``)
passed every check but setup: routing (0 markers), DRC, LVS, antenna (none in the
kit), equivalence, gate-level simulation, electrical, clocks (latency 264 ps, skew
36.6 ps, clock slew 37.8 ps), power (20.0 mW) and IR drop (1.06%, 7.4 mV, against
1.2%). Hold was met at every corner (+7.4 ps at FF). Setup missed by 42.4 ps at SS on
46 clock gate enables, from the skid head word through a compare tree to the enables
of the bank stage and skid head gate copies::

    fail setup/func/SS: -0.042382 ns (at least 0), u_skid.head_word[317]$_DFF_P_/QN
      to u_banks.u_icg_stage.u_cell_copy7/ENA; 46 of 21328 endpoints miss

The gate copies sit on the first leaves of the tree, 132 ps ahead of the gated head
registers that launch the compare, so the enables see a short cycle.

The resizer could not run on the routed database. With the incremental global route
started it could not rebuild some routed nets as trees (RSZ-0074), and without it
its first cell swap crashed in the global router's callbacks. The ECO stage
(flow/slice/eco_timing.tcl, make slice-eco) therefore swaps cells on the failing
paths to their SLVT flavours itself, worst paths first, which keeps every footprint
and every wire. 136 cells were swapped in six rounds::

    eco: round 0, 57 failing endpoints, 75 cells swapped
    eco: round 5, 14 failing endpoints, 3 cells swapped
    eco: round 6, 14 failing endpoints, 0 cells swapped

Sign-off then read -16.5 ps on 14 endpoints (TNS -0.103 ns), enables of the skid
head's gate copies, with every other check passing as before (power 20.2 mW). Every
cell on those paths is SLVT now, so the rest needs sizing or buffering with a new
route, or an enable that is ready earlier. The scan shift simulation passes through
all 16 chains of the final layout.

Rules reports on the final layout: reserved tracks clean, padding clean (312 misses
in the first pass), and 467 trunk segments below M5, short pin access jogs on M2 to
M4 at the clock ports and the tree buffers.
