Top trial placement
===================

The first top placement used the slice's trial LEF (164.896 x 71.712 um). The west
column had to be as wide as a slice, so the L grew to 525.3 x 350.2 um (u = 175.1 um)
against the plan's 360 x 240 um, and the top's own logic spread thin (design 33%,
hub 24.1%, spine 8.3%, strip beside S1 49.3%).

.. list-table:: Slack at SS, placement parasitics, ideal clocks, slice by a boundary model
   :header-rows: 1

   * - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - -430 ps
     - -386 ns (4,153 endpoints)
     - +12.3 ps
   * - shift
     - +621 ps
     - 0
     - +12.3 ps

Worst groups: S3 ``fw_data`` to the ``fw3`` register at the west pins over 400 um of
wire (-430 ps), group table read pointers (-426 ps), spine builder queues (-363 ps),
descriptor macro address (-349 ps), drain prefetch (-294 ps), ring hub error counter
(-248 ps), intake (-217 ps). The first is wire that the outline made long, the rest
are logic depth made worse by the sparse hub.

The flow's synthesis gave 72,733 standard cells at the top (15,535 flops, 84 clock
gates, 24,740 buffers). With 23 own clk chains a chain held 661 flops, over the limit
of 500, so the top's own chains were raised to 40 (scan ports 104 in all).

Fixes that followed: a squarer slice and a smaller L (second floorplan pass), and
RTL restructuring of the group table, descriptor address, drain and builder paths.
The slice view used here is a boundary model written from the slice's port budgets,
so every slack through a slice is an estimate.
