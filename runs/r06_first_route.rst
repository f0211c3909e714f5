r06: first clock tree and route
===============================

The first pass of the new stages took the r03 placement (RTL before the lane
re-cut) through the clock tree, global route and detailed route. It shows how
far the layout is from closure; its RTL is not the current one.

Clock tree. The builder made 15 clock roots with 758 buffers (245 BUFx12 and
529 BUFx8) for 11,421 sinks, and the SRAM clock pins were moved onto the
register tree. The insertion delay check failed:

.. code-block:: none

   sinks of clk: 11109 (estimated parasitics, SS, late derate)
   earliest 320.0 ps at u_tile_scan/qx_hi[1]$_DFF_P_/CLK
   latest   398.9 ps at u_coef_store/g_bank[1].g_field[0].u_sram/u_macro/clk
   skew     78.9 ps (target 40 ps)
   FAIL: insertion delay 398.9 ps over 350 ps

The latest sinks are the three macros of bank 1, each on a leaf buffer of
its own below a register leaf. The builder pads every branch up to its
deepest one, and the deepest is the gated tree behind ``u_lane_gate`` (2,822
sinks): the path to the gate, the gate and five buffer levels below it take
about 360 to 380 ps. Larger clusters and BUFx16f or BUFx24 buffers gained 0 to
15 ps and raised the clock-pin slew to 81 to 84 ps at SS. Meeting 350 ps
needs a shallower lane tree, by splitting the lane clock gate in the RTL or
by building that branch by hand. A BUFx12 at the clock port already took
about 80 ps off the trunk, since the SDC drives the port as a BUFx2. The same
check failed, as it must, on the placement without a tree (28,650.9 ps). The
tree step added 6,115 hold buffers, and global route 287 more.

Global route. No overflow on M2 to M7 (M2 51% used, M5 to M7 under 7%),
643,052 um of wire on 93,973 nets. After repair with propagated clocks the
worst setup slack at SS was -26.0 ps and the worst hold slack at FF +8.7 ps.

Detailed route. The router started from 30,808 violations after its first
pass and was at 136 in its 29th iteration, losing only a few each pass, so it
was not going to finish clean within the session.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock buffers
     - 758
   * - insertion delay at SS
     - 320.0 to 398.9 ps (cap 350)
   * - skew at SS
     - 78.9 ps (target 40)
   * - global-route overflow
     - 0
   * - setup WNS at SS after global route
     - -26.0 ps
   * - hold WNS at FF after global route
     - +8.7 ps
   * - router violations
     - 136 at iteration 29, not converged

Not run: GDS, hand-off views, the whole sign-off, IR drop and the check
scripts on a routed database. Next: a shallower tree with the macros on the
leaf level, M2 relief through the layer adjustment, and a route of the
current RTL.
