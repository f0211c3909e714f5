r02: first placement
====================

The first run through placement took the synthesized netlist of r01 through
the floorplan (220 x 147 um at 54.0%), scan replacement, the power grid,
timing-driven global placement, scan stitching (24 chains, 10,970 scan flops)
and placement with repair at SS and FF.

Setup at SS met after repair with ideal clocks: the resizer found 188
violating endpoints at -42.3 ps and closed them with 30 resized cells. Hold at
FF took 2,030 buffers, most of them on SRAM inputs, whose typical-only views
are derated. The scan shift simulation passed on all 24 chains.

Two checks of the lane and barycentric pipelines failed.

.. code-block:: none

   lane s1 worst slack 67.8 ps     ... s6 216.4 ps
   lane spread 148.6 ps (window 80 ps)
   bary s1 103.4 ps  s2 93.1 ps  s3 181.1 ps  s4 55.3 ps
   bary spread 125.9 ps (window 80 ps)
   largest register fan-out in lane: 189 (g_lane[0].u_lane/s3_near)
   check_fanout: 90 registers drive more than 32 sinks

Lane s1 is fed by the coefficient and weight registers of the issue unit and
by one select register for 72 multiplexers in each lane, so it is the slowest
stage, while s6 carries little logic. Synthesis kept the clone registers but
let several selects (``s3_near``, the alignment amounts ``s3_y_shift`` and
``s3_z_shift``, ``s5_negative``) drive whole 105-bit rows. The fix is in the
RTL: more clones of those registers, per-field copies of the lane selects, and
logic moved between stages, judged on the next placed run.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
   * - setup WNS at SS, ideal clocks
     - +0.1 ps
   * - hold at FF after repair
     - 0 violations, 2,030 buffers
   * - cells after placement
     - 88,704
   * - area
     - 17,445 um2, 57%
   * - SLVT share
     - 18.0%
