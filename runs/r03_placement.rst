r03: placement with the barycentric cut moved
=============================================

This run repeated r02 after the first lane and barycentric RTL changes had
been made in the working tree, so it shows those changes half done. The
barycentric unit now passes its balance check, and the lane fan-out failures
fell from 90 to 34 registers.

.. code-block:: none

   lane s1 62.6  s2 186.5  s3 218.5  s4 141.2  s5 159.6  s6 286.4  s7 137.1  s8 153.1 ps
   lane spread 223.8 ps (window 80 ps)
   bary s1 157.4  s2 99.7  s3 143.7  s4 115.4 ps
   bary spread 57.7 ps (window 80 ps)
   largest register fan-out in lane: 44 (g_lane[0].u_lane/s3_z_hold[22])
   check_fanout: 34 registers drive more than 32 sinks

The worst setup paths at SS, each with slack left, point at the next RTL
changes:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - path
     - cause
   * - +1.1
     - ``u_setup_attr/coef_drained`` to ``u_setup_edge/operand_select``
     - one cycle crosses the attribute drain count, the commit compare, the
       input accept and a fan-out of 60
   * - +27.5
     - ``u_bary`` to ``u_tile_scan/marker_head``
     - a valid and ready loop through the issue unit and back
   * - +29.7
     - ``u_coef_store`` to ``u_setup_attr`` stage 1 enables
     - ``cw_ready`` fans out to about 180 load enables
   * - +62.6
     - ``lane_coef_sel`` to lane s1
     - select fan-out and the exponent compare into the s1 clones

.. image:: r03_place.png

The picture shows cells by threshold flavour (LVT blue, RVT green, SLVT red),
the macros in grey and the M9 supply straps.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
   * - setup WNS at SS, ideal clocks
     - +0.1 ps
     - +1.1 ps
   * - lane stage spread
     - 148.6 ps
     - 223.8 ps
   * - barycentric stage spread
     - 125.9 ps
     - 57.7 ps
   * - registers over 32 sinks
     - 90
     - 34
   * - synthesized cells
     - 88,458
     - 89,040
   * - SLVT share
     - 18.0%
     - 23.2%

Not checked in this run: the clock tree, routing, IR drop and any sign-off
timing with parasitics.
