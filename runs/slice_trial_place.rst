Slice trial placement
=====================

The first full-size slice (``stlf_slice``, ENTRIES 24) was synthesized at the slow
corner and placed at 0.909 ns with the project's floorplan, power grid, padding and
scan hooks (``make slice-place``, 6 threads).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells after synthesis
     - 30,989 including 8 banks (7,084 flops, 77 clock gates), 5,023 um2
   * - Cells after placement repair
     - 33,249 (LVT 11,665, RVT 19,849, SLVT 1,735, so SLVT 5.2%)
   * - Outline
     - die 164.896 x 71.712 um, core 162.70 x 69.39 um, 52% utilization
   * - Scan
     - 7,084 flops swapped to SDFHx1, chains 0 to 14 about 454 clk flops each, chain 15 282 ring_clk flops

.. list-table:: Slack at SS, placement parasitics, ideal clocks
   :header-rows: 1

   * - Mode
     - Stage
     - Setup WNS
     - Setup TNS
     - Worst hold
   * - func
     - global placement
     - -60.8 ps
     - -1,263 ps
     -
   * - func
     - after placement repair
     - +18.3 ps
     - 0
     - 0.0 ps (FF)
   * - shift
     - after placement repair
     - +6,758 ps
     - 0
     - +1.2 ps (FF)

The worst path after repair runs from ``u_drain.read_pointer[1]`` to
``u_drain.drd_addr[41]`` (+18.3 ps): the binary read pointer drives about 1,000 mux
selects through six buffers. Next come bank 5 read data through the parity tree into
the drain-parity counter's clock-gate enable (+25.6 ps, with the bank's 10% derate)
and ``u_lookup.e4_hit[18]`` to the bank read address (+40.8 ps).

From report ``timing_func_slow.log``::

    u_drain.drd_addr[41]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  858.75  840.47   18.28 (MET)
    u_banks.g_bank[5].u_bank.u_macro/raddr_in[3] (fakeregfile_32x46)  832.00  791.18   40.82 (MET)

A clock tree and global route were tried beyond the trial. The tree added about 7,300
hold buffers (setup -2.4 ps, hold +9.8 ps after repair), and global routing overflowed
(242, of it 229 on M6) because the router holds every clock net, leaves included, to
the trunk layers M5 and M6. Both are open for the full pass. The rules report on trunks
cannot judge a database without a routed tree and fails there by design.
