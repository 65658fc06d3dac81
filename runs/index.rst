Runs
====

Figures at SS (0.63 V, 100 C) with 5% OCV, 27 ps setup uncertainty, ideal clocks and
placement parasitics unless a record says otherwise. Overflow and DRC are blank where
the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - slice trial
     - stlf_slice
     - detailed placement
     - +18.3
     - 0
     - 0.0 (FF)
     -
     -
     - 164.9 x 71.7 um, 52%
     - slice_trial_place.rst
   * - slice trial, tree and route
     - stlf_slice
     - global route (failed)
     - -2.4 (after tree)
     -
     - +9.8
     - 242
     -
     - 164.9 x 71.7 um
     - slice_trial_place.rst
   * - top size
     - stlf
     - synthesis
     -
     -
     -
     -
     -
     - 54,540 to 44,657 cells
     - top_size.rst
   * - top trial
     - stlf
     - detailed placement
     - -430
     - -386
     - +12.3 (SS)
     -
     -
     - 525.3 x 350.2 um, 33%
     - top_trial_place.rst
   * - slice second floorplan
     - stlf_slice
     - detailed placement
     - +6.3
     - 0
     - +0.1 (FF)
     -
     -
     - 130.3 x 93.0 um, 51%
     - floorplan_second.rst
   * - top second floorplan
     - stlf
     - detailed placement
     - -418.6
     - -97.8
     - +11.8 (SS)
     -
     -
     - 414.7 x 276.5 um, hub 58%
     - floorplan_second.rst
   * - final trial placement
     - stlf_slice
     - detailed placement
     - +11.1
     - 0
     - +0.3 (FF)
     -
     -
     - 130.3 x 93.0 um, 50%
     - final_trial.rst
   * - final trial placement
     - stlf
     - detailed placement
     - -365.8
     - -283.0
     - +11.8 (SS)
     -
     -
     - 414.7 x 276.5 um
     - final_trial.rst
   * - top timing by RTL changes
     - stlf
     - detailed placement (wider window)
     - -190.7
     - -34.2
     - +11.8 (SS)
     -
     -
     - 414.7 x 276.5 um, hub 58%
     - top_timing_rtl.rst
   * - top timing by RTL changes, second round
     - stlf
     - detailed placement
     - -104.9
     - -18.6
     - +11.8 (SS)
     -
     -
     - 414.7 x 276.5 um, hub 51%
     - top_timing_rtl.rst
   * - ENTRIES 19, tree and global route
     - stlf_slice
     - global route
     - +0.1
     - 0
     - +10.0 (with margin)
     - 0
     -
     - 130.3 x 82.2 um, 51.9% at placement
     - slice_tree_route.rst, entries.rst
   * - slice detailed route, uncapped
     - stlf_slice
     - detailed route, stopped after three iterations
     -
     -
     -
     - 0
     - 10,074 router markers
     - 130.3 x 82.2 um
     - slice_tree_route.rst
   * - slice first sign-off
     - stlf_slice
     - GDS, route capped at two iterations
     - -37.8
     - -0.7 (35 endpoints)
     - +2.6 (FF)
     - 0
     - 10,195 router markers, 198 DRC
     - 10,714.7 um2 die, 59.9%
     - slice_tree_route.rst
   * - top first pass
     - stlf
     - global route (overflow)
     - -157.7 (after the tree)
     -
     - -35.2
     - not cleared
     -
     - 414.7 x 276.5 um
     - top_first_pass.rst
   * - slice after the bank clock ECO
     - stlf_slice
     - GDS, one more route iteration
     - -85.9
     - -0.9 (41 endpoints)
     - -137.1 (FF)
     - 0
     - 12,164 router markers
     - 10,714.7 um2 die
     - slice_tree_route.rst

   * - slice, bank pins on tracks, first supply straps
     - stlf_slice
     - global route (overflow)
     - 
     -
     -
     - 2 to 3
     -
     - 130.3 x 82.2 um
     - slice_pin_access.rst
   * - slice, bank pins on tracks, routed
     - stlf_slice
     - GDS, detailed route converged in 9 iterations
     - -42.4
     - -0.9 (46 endpoints)
     - +7.4 (FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 10,714.7 um2 die, 60.6%
     - slice_pin_access.rst
   * - slice after the threshold-voltage ECO
     - stlf_slice
     - GDS, sign-off OPEN (setup)
     - -16.5
     - -0.1 (14 endpoints)
     - +7.4 (FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 10,714.7 um2 die, 60.6%
     - slice_pin_access.rst
   * - slice after the clock gate and data path ECO
     - stlf_slice
     - GDS, SIGNOFF PASS
     - +1.3
     - 0
     - +3.5 (FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 10,714.7 um2 die, 60.6%
     - slice_eco.rst
   * - top second pass, slices on the tree
     - stlf
     - global route (overflow, stopped)
     - -2.0 placed with repair; -104.1 after the tree
     - -0.003 placed
     - -19.0 (after the tree)
     - 5,901 at iteration 25
     -
     - 414.7 x 276.5 um
     - top_second_pass.rst
   * - top second pass, slice trunks
     - stlf
     - global route (overflow, stopped)
     - -47.5 (after the tree)
     -
     - -21.9
     - 5,631 at iteration 15
     -
     - 414.7 x 276.5 um
     - top_second_pass.rst
   * - top third pass, wider column, tree builder
     - stlf
     - global route (overflow 1,191 on M6 after layer assignment)
     - +15 placed with repair; -168.4 after the tree
     - -14.4 (after the tree)
     - -7.8 (after the tree, 3,021 hold buffers)
     - 2 in two dimensions, 1,191 after layer assignment
     -
     - 449.3 x 299.5 um
     - top_third_pass.rst
   * - top third pass, own clock tree, M6 and M7 at 0.1
     - stlf
     - global route
     - -25.4 after the tree; -45.2 after global route and repair
     - -0.15 (after the tree)
     - +9.0 after the tree (557 hold buffers); -62.5 after global route (1,717 more)
     - 0
     -
     - 449.3 x 299.5 um
     - top_third_pass.rst
   * - top fourth pass, trunks held out of the global-route repair
     - stlf
     - detailed route, fill, GDS, sign-off run
     - -31.7 after global route; -107 routed (sign-off, SS)
     - -11.62 routed (sign-off, 570 endpoints)
     - +10.0 after global route (108 hold buffers); -19.3 at FF routed (sign-off)
     - 0
     - 0 router markers; sign-off DRC in the record
     - 449.3 x 299.5 um, rows 29.3% used
     - top_fourth_pass.rst
   * - top fourth pass, threshold-voltage ECO
     - stlf
     - ECO on the routed layout, sign-off timing
     - -43.9 (sign-off, SS, 4 endpoints)
     - -0.12 (sign-off)
     - -19.9 at FF (sign-off, 73 endpoints)
     - 0
     - unchanged wires
     - 2,476 cells to SLVT, 7.3% SLVT
     - top_fourth_pass.rst
   * - top fifth pass, scan enable tree, ring_clk leaves, denser grid
     - stlf
     - detailed route, fill, GDS, threshold-voltage ECO, sign-off run
     - -39.4 after global route; -50.7 after the ECO (sign-off, SS, 1 endpoint)
     - -0.05 after the ECO (sign-off)
     - +10.0 after global route (228 hold buffers); -18.8 at FF after the ECO (sign-off, 66 endpoints)
     - 0
     - 0 router markers; sign-off DRC passes
     - 449.3 x 299.5 um, rows 29.9% used, 7.1% SLVT
     - top_fifth_pass.rst
   * - top size, second round (fragment builder)
     - stlf
     - synthesis
     -
     -
     -
     -
     -
     - 61,071 to 54,605 counted cells
     - top_size_second.rst
   * - slice sixth pass, clean rebuild (make signoff)
     - stlf_slice
     - detailed route on 14 threads, fill, GDS, threshold-voltage ECO, views, sign-off run
     - +0.2 after the ECO (sign-off, SS)
     - 0
     - +4.0 at FF after the ECO (sign-off)
     - 0
     - 0 router markers; sign-off DRC passes
     - 130.3 x 82.2 um, rows 58.3% used, 7.1% SLVT
     - sixth_pass.rst
   * - top sixth pass, clean rebuild (make signoff)
     - stlf
     - detailed route, fill, GDS, threshold-voltage ECO with hold stage, sign-off run
     - -52.1 after global route; -16.5 after the ECO (sign-off, SS, 11 endpoints)
     - -0.11 after the ECO (sign-off)
     - +10.0 after global route (276 hold buffers); -11.4 at FF after the ECO (sign-off, 112 endpoints)
     - 0
     - 0 router markers; sign-off DRC passes
     - 449.3 x 299.5 um, rows 28.2% used, 6.1% SLVT
     - sixth_pass.rst
   * - slice IR feed at the top's M9 crossings (sixth pass layout)
     - stlf_slice
     - sign-off IR check only, three placements, M9 at 10.8 and 5.4 um
     -
     -
     -
     -
     -
     - VDD 1.68% at 10.8 um, 1.11% at 5.4 um (S2's crossings)
     - ir_budget.rst
   * - trunk guides (sixth pass tree databases)
     - both
     - global route of the trunks with guides cut to the pin reach
     -
     -
     -
     -
     -
     - trunk spans below the trunk layers: slice 28 to 0, top 58 to 0
     - trunk_access.rst
   * - slice sign-off with --record (sixth pass layout)
     - stlf_slice
     - sign-off run, feed points at the M9 crossings, the slice's own bench
     - +0.2 (sign-off, SS)
     - 0
     - +4.0 at FF (sign-off)
     - 0
     - 0 router markers; sign-off DRC passes
     - IR 1.11% VDD, 1.07% VSS
     - seventh_pass.rst
   * - top seventh pass (working folder)
     - stlf
     - detailed route, fill, GDS, ECO by flavour; hold stage with buffers killed (out of memory); sign-off run
     - +0.1 after global route; setup meets at every corner after the ECO (sign-off); output -15.6 (13 endpoints)
     - -0.11 (outputs)
     - +10.0 after global route (289 buffers); -9.4 at FF after the ECO (sign-off, 33 endpoints)
     - 0
     - 2 router markers (one in sign-off's routing check)
     - 449.3 x 299.5 um, rows 29.4% used, 6.5% SLVT
     - seventh_pass.rst
   * - slice eighth pass (working folder)
     - stlf_slice
     - GDS, ECO by flavour, sign-off run with --record; closed at a 60 ps input slew, trunk guides cut
     - +0.7 (sign-off, SS); -38.9 before the ECO in the flow's view
     - 0
     - +4.2 at FF (sign-off); +6.4 after global route (152 buffers)
     - 0
     - 0 router markers; DRC and LVS pass
     - 130.3 x 82.2 um, rows 58.3% used, 7.2% SLVT; 421 trunk segments
     - eighth_pass.rst
   * - top eighth pass, try 1 (forward registers at the pins)
     - stlf
     - global route
     - -202.6 before repair, -67.2 after (58 endpoints)
     - -0.49
     - +10.0
     - 0
     -
     - 4,082 placement repair buffers
     - eighth_pass.rst
   * - top eighth pass, try 2 (forward registers on the column edge)
     - stlf
     - global route (overflow, stopped)
     -
     -
     -
     - 93
     -
     -
     - eighth_pass.rst
   * - top eighth pass, try 3 (forward registers in a band west of the column edge)
     - stlf
     - detailed route, fill; ECO stages started
     - -166.9 before repair, -32.3 after (one endpoint) at global route
     - -0.03
     - +10.0 after global route
     - 0
     - 0 router markers (ten iterations)
     - rows 29.8% used, 4.8% SLVT; 893 trunk segments
     - eighth_pass.rst
   * - top eighth pass, ECO to the end (flow of commit 3598efe)
     - stlf
     - ECO: setup and hold by flavour, slew repair (294 buffers), hold buffers (126 by the resizer, 163 by hold_delay.tcl), every net routed again; sign-off run with --record
     - -134.6 at 77 endpoints (sign-off, SS); -72.6 at 311 endpoints on the routed layout before the ECO (sign-off, -D variant=base)
     - -3.29 (sign-off, SS); -6.08 before the ECO
     - met at SS, TT and FF (sign-off); -16.2 at FF before the ECO
     - 0
     - 0 router markers (seven iterations); routing check, DRC and LVS pass; 162 slew pins at SS
     - rows 30.0% used, 6.9% SLVT; 890 trunk segments; IR 0.56% VDD, 0.49% VSS
     - eighth_pass.rst
   * - top ninth pass, ECO first form (commit f47cbdc)
     - stlf
     - ECO on the eighth pass's routed layout: hold buffers (125 by the resizer, 163 by hold_delay.tcl), 55 stronger drivers for slew, route of 2,100 touched nets; sign-off run with --record
     - -52.2 at 13 endpoints (sign-off, SS)
     - -0.22 (sign-off, SS)
     - met at SS, TT and FF (+6.8 at FF)
     - 0
     - 0 router markers (seven iterations, 58 min on 8 threads); routing check, DRC and LVS pass; 47 slew pins at SS
     - rows 29.9% used, 6.9% SLVT; 889 trunk segments; IR 0.56% VDD
     - ninth_pass.rst
   * - top ninth pass, ECO second form (commit 509d8d5's flow)
     - stlf
     - as the first form, with the reserved M7 track blockages lifted for the ECO's global route; the router's first start stopped with DRT-1231, the second converged; sign-off run with --record
     - -8.8 at 8 endpoints (sign-off, SS)
     - -0.03 (sign-off, SS)
     - met at SS, TT and FF (+6.8 at FF)
     - 0
     - 0 router markers (seven iterations, 54 min on 8 threads); routing check, DRC and LVS pass; 28 slew pins at SS
     - rows 29.9% used, 6.9% SLVT; 889 trunk segments; IR 0.56% VDD, 0.49% VSS
     - ninth_pass.rst
   * - top ninth pass, S2 to S3 channel of 24 um (trial in a worktree)
     - stlf
     - global route
     - -168.8 before repair, -30.7 after
     - -7.58 after repair
     - +10.0 after global route
     - 0
     -
     - not taken: 759 slew misses before repair (612 with 10 um), forward chains' guides 343.5 um (331.0)
     - ninth_pass.rst
   * - top tenth pass, ECO of commit 11b08b3 on the same layout (stage in the flow's view)
     - stlf
     - ECO stage: port budgets from the extracted wires, buffers on 58 nets over the slew limit, sizing for 20 ps (77 cells), hold buffers (114 by the resizer, 163 by hold_delay.tcl, 2 made smaller), 36 stronger drivers; 2,092 nets to route
     - -10.4 (flow's extraction of ``ld0_data[223]``), then +7.8
     -
     - +9.2 (FF)
     -
     -
     - 411 cells new, moved or resized
     - tenth_pass.rst
   * - top tenth pass, detailed route and sign-off
     - stlf
     - route of the touched nets stopped twice with DRT-1231; route of every net on 14 threads (66 min, 34.0 GB); sign-off run with --record
     - -14.2 at 4 endpoints (sign-off, SS)
     - -0.03 (sign-off, SS)
     - met at SS, TT and FF (+6.1 at FF)
     - 0
     - 0 router markers; routing check and LVS pass; 40 slew pins at SS
     - rows 29.9% used, 6.9% SLVT; 895 trunk segments; IR 0.56% VDD, 0.50% VSS; not taken
     - tenth_pass.rst
   * - top eleventh pass, second ECO round on the tenth pass's layout (eco11)
     - stlf
     - on sign-off's extraction: 28 repeaters on 24 nets and a buffer beside a slice input; 240 nets routed again (DRT-1231 once at 3 min, then 37.5 min on 8 threads, 33.5 GB); 6 flavour swaps (5 ps margin)
     - +5.7 (sign-off, SS)
     - 0
     - met at SS, TT and FF (+6.1 at FF)
     - 0
     - 0 router markers; routing, DRC and LVS pass; 0 slew pins; failed only on the two stale pending rows and the record
     - 895 trunk segments; 6.9% SLVT; IR 0.557% VDD, 0.495% VSS; flat -1.7 ps SS, hold -1.5 ps FF
     - eleventh_pass.rst
   * - top eleventh pass, the swaps again with a 10 ps margin (eco11b)
     - stlf
     - 15 flavour swaps on the same routed layout; sign-off run with --record
     - +10.8 (sign-off, SS); +123.6 TT, +153.3 FF
     - 0
     - met at SS, TT and FF (+6.1 at FF)
     - 0
     - SIGNOFF PASS stlf, 29 passed; 0 slew pins (worst 0.318 ns)
     - 75,561 cells; IR 0.557% VDD, 0.495% VSS; 108.57 mW
     - eleventh_pass.rst
   * - top eleventh pass, final: the committed round with hold buffers on paths out of a slice (eco12)
     - stlf
     - 28 repeaters, 1 slice pin buffer, 5 hold buffers; 267 nets routed again (DRT-1231 once at 3 min, then 37.5 min, 32.9 GB); 17 flavour swaps (10 ps margin); sign-off run with --record
     - +10.1 (sign-off, SS); +105.5 TT, +134.4 FF
     - 0
     - met at SS, TT and FF (+6.2 at FF)
     - 0
     - SIGNOFF PASS stlf, 29 passed; 0 slew pins (worst 0.318 ns); flat timing passes (SS setup +0.7, FF hold +3.2)
     - 75,566 cells, 7.0% SLVT; 895 trunk segments; IR 0.557% VDD, 0.495% VSS; 108.57 mW
     - eleventh_pass.rst
   * - slice twelfth pass, RTL of commit 4dea1b0, flavour swaps (eco1)
     - stlf_slice
     - routed, 0 violations; 104 flavour swaps; sign-off run
     - -25.8 (sign-off, SS; -30.7 flow's view, -53.9 before the swaps)
     - -0.272
     - +5.3 (FF)
     - 0
     - SIGNOFF FAIL stlf_slice, 27 passed (slack, record)
     - 26,455 cells synthesized; 20.19 mW
     - twelfth_pass.rst
   * - slice twelfth pass, sizing round (eco)
     - stlf_slice
     - 60 cells resized; route of 519 nets stopped twice by DRT-1231, third start stopped by hand
     - -15.8 (flow's view before the route)
     - -0.122
     - +5.3 (FF)
     -
     -
     -
     - twelfth_pass.rst
   * - top twelfth pass, routed (base), slice views of eco1
     - stlf
     - detailed route 0 violations (8 iterations); flat timing at SS
     - -64.8 (flow's view and flat)
     - -5.08 (flat)
     - -10.2 (flow's view, FF); +5.2 flat at SS
     - 0
     - 0
     - 56,859 um2 of cells; flat ring_clk skew 182.9 ps, clk skew 124.1 ps
     - twelfth_pass.rst
   * - slice thirteenth pass, present RTL, bank clock copies one level up (base)
     - stlf_slice
     - global route; detailed route running at the record
     - -100.9 (flow's view at global route; -39.8 at the tree)
     - -2.979 (flow's view, global route)
     - +10.0 (flow's view)
     - 0
     -
     - register clock pins 243.6 to 287.7 ps at the tree (SS)
     - thirteenth_pass.rst
   * - top thirteenth pass, ring_clk leaves padded (base), slice views of the twelfth pass's eco1
     - stlf
     - clock tree; global route running at the record
     - +0.017 (flow's view at the tree)
     -
     - +10.0 (flow's view)
     -
     -
     - ring_clk leaves 414.3 to 445.1 ps at the tree (SS), 368 delay buffers
     - thirteenth_pass.rst
   * - slice fourteenth pass, clock gates driving their registers (base)
     - stlf_slice
     - detailed route stopped at 40 violations (stubborn-tile iteration at 44 GB)
     - -30.3 (flow's view at global route; -11.9 at the tree)
     - -0.246 (flow's view, global route, endpoints)
     - +10.0 (flow's view)
     - 0
     - 40 router markers, no database written
     - 287 gates, 614 delay buffers, 1,320 branch buffers removed
     - fourteenth_pass.rst
   * - top fourteenth pass, squash RTL (base), slice views of the twelfth pass's eco1
     - stlf
     - detailed route: on seven threads killed for memory (6,594 markers), on fourteen threads alone clean
     - -65.8 routed before the ECO (flow's extraction); -53.2 at global route; -0.6 at the tree
     - -3.49 (routed)
     - -7.9 routed before the ECO; +10.0 at global route (flow's view)
     - 0
     - 0 router markers (fourteen threads, 58 min, 34.6 GB)
     - ring_clk leaves 517.9 to 547.6 ps at the tree (SS), 338 delay buffers
     - fourteenth_pass.rst
   * - flat timing at the tree stage, fourteenth pass
     - both
     - tree stage of both levels
     - -45.5 (flat, slice 0's skid gate enables)
     - -0.674 (flat)
     - +11.7 (flat)
     -
     -
     - ring_clk skew 51.1 ps, clk skew 76.1 ps, clock pin slew at most 181.2 ps
     - fourteenth_pass.rst
   * - slice fifteenth pass, final (eco, after the gate split)
     - stlf_slice
     - sign-off: every check but setup passes; routing clean (0 router markers)
     - -2.0 (sign-off, 2 endpoints, entry 5's split mask gate enables)
     - -0.004 (sign-off)
     - met (sign-off); +6.0 at FF (sign-off's extraction)
     - 0
     - 0 router markers; DRC and LVS pass
     - clock pin slew at TT within 60 ps; 458 gates and copies, six split in the ECO
     - fifteenth_pass.rst
   * - top fifteenth pass, ECO rounds on the fifteenth pass's slice views (eco)
     - stlf
     - sign-off: see fifteenth_pass.rst
     - +10.2 (ECO session, sign-off's extraction)
     - 0
     - +6.4 (ECO session, sign-off's extraction)
     - 0
     - 0 router markers after each ECO route
     - one pin over its slew limit in sign-off (wire31820/A, 330.3 ps at SS)
     - fifteenth_pass.rst
   * - flat timing of the fifteenth pass's final layouts
     - both
     - final layouts of both levels
     - -2.1 (flat, func SS)
     - -0.016 (flat)
     - +1.6 (flat, SS), +3.5 (FF)
     -
     -
     - ring_clk skew 100.1 ps, clk skew 82.6 ps at SS; 76.0 and 76.5 ps at FF
     - fifteenth_pass.rst
   * - slice sixteenth pass, final (eco, flavour swaps after the gate split)
     - stlf_slice
     - SIGNOFF PASS (28 passed)
     - +4.2 (sign-off)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - one enable driver RVT to LVT; clock pin slew at TT 47.6 ps
     - sixteenth_pass.rst
   * - top sixteenth pass, final (eco, repeater round and ring_clk leaf flavours)
     - stlf
     - SIGNOFF PASS (29 passed)
     - +11.2 (sign-off)
     - 0
     - +7.6 at FF (sign-off)
     - 0
     - 0 router markers (3 nets routed again); DRC and LVS pass
     - no slew pin over its limit (worst 319.9 ps against 320 ps); 24 ring_clk leaf buffers L to R
     - sixteenth_pass.rst
   * - flat timing of the sixteenth pass's final layouts
     - both
     - final layouts of both levels
     - +4.2 (flat, func SS)
     - 0
     - +1.6 (flat, SS), +3.5 (FF)
     -
     -
     - ring_clk skew 85.0 ps, clk skew 82.6 ps at SS; 76.1 and 76.5 ps at FF
     - sixteenth_pass.rst
   * - seventeenth pass, clean build of both levels (flow of commit d0f17f3)
     - both
     - final layouts; SIGNOFF PASS stlf_slice (29 passed), stlf (30 passed)
     - +6.9 (top, sign-off); +1.1 (flat, func SS)
     - 0
     - +6.7 at FF (top, sign-off); +18.3 (flat, SS), +4.4 (flat, FF)
     -
     - DRC and LVS pass
     - top clk port skew 37.0 ps at SS (2 clock cells swapped); flat clk skew 104.1 ps at SS (over 100 ps), 96.4 ps at FF
     - seventeenth_pass.rst
   * - top hold stage on the seventh pass's layout
     - stlf
     - ECO route: 47 hold buffers, 220 nets; router killed at 45 GB (14 threads)
     -
     -
     -
     -
     - 4 router markers when killed
     -
     - eighth_pass.rst
