r17: the low alignment shifts moved from lane s4 into s3, placed
================================================================

In r16 the lane's s3 had 265.8 ps of worst slack at SS after routing and s7
129.6 ps, a spread of 136.1 ps against the plan's 80 ps. Earlier cuts (r05,
r12) moved the pair compare and were judged by a single placement. This
attempt measured every stage of both lanes on three databases: the
synthesized netlist in its floorplan without wires (logic depth only), the
placed database with estimated wires, and the routed one with extraction,
all with ``scripts/check_balance.tcl``, which now reports each lane on its own
and times an unplaced netlist without parasitics.

Stage delays before the cut
---------------------------

.. list-table:: Worst slack per lane stage, r16 (81754f9), SS, ps
   :header-rows: 1

   * - database
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
     - spread
   * - synthesized, no wires
     - 333.8
     - 368.7
     - 393.9
     - 364.7
     - 368.8
     - 385.9
     - 361.6
     - 292.7
     - 101.2
   * - placed, lane 0
     - 208.3
     - 200.8
     - 291.8
     - 174.3
     - 235.2
     - 220.8
     - 181.8
     - 195.0
     -
   * - placed, lane 1
     - 218.1
     - 177.1
     - 320.9
     - 210.8
     - 215.2
     - 241.5
     - 161.2
     - 208.8
     -
   * - routed, lane 0
     - 161.7
     - 176.8
     - 265.8
     - 145.5
     - 197.2
     - 170.8
     - 151.6
     - 167.4
     -
   * - routed, lane 1
     - 169.2
     - 170.2
     - 306.6
     - 154.8
     - 170.4
     - 183.0
     - 129.6
     - 177.8
     -
   * - routed, worst of both
     - 161.7
     - 170.2
     - 265.8
     - 145.5
     - 170.4
     - 170.8
     - 129.6
     - 167.4
     - 136.1

Two figures decided the cut. s3 loses the least from synthesis to routing
(128 ps, against 172 to 232 ps for the other stages), because its logic, the
product adds and the term routing, is local. And in s4 the pair compare, not
the alignment shifters, is the worst path on the synthesized netlist (364.7 ps
from ``s3_u``, 387.4 ps from the z shift amounts), so taking shifter levels
out of s4 leaves s4's worst path where it is.

The cut
-------

The shifts by 1, 2, 4 and 8 of both alignment shifters now follow the term
routing in s3, on 49-bit fields that hold the term and fifteen zero bits, so
that no bit is lost. s4 shifts by 16, 32 and 64. No stage is added or removed,
and the latency stays 11 cycles. A reading of the cut before its RTL found no
failing case (:doc:`../doc/design_review`, LR-1 to LR-4). A first version with
the shifts by 1, 2 and 4 only took s3 from 393.9 to 338.8 ps on the
synthesized netlist. Since s3 loses about 128 ps to routing, that predicted
about 211 ps routed against s7's 129.6 ps, at the edge of the window, so the
shift by 8 was moved as well (05507e7).

Why synthesis moved the other stages
------------------------------------

The flow maps with ORFS's ``abc_speed.script``. Yosys passes the clock period
to ABC as ``-D``, but it only substitutes the period into a script that names
``{D}``, and this one does not. Every cone is therefore restructured for
minimum depth (``&syn2``, ``&dch``, ``&if -g`` five times) and mapped by
``&nf``, whose area recovery relaxes a cone only up to the deepest cone of the
same module, whatever the period. This fits what r12 saw: its cut made the
add part of the deepest cone of the lane, and the add was then mapped in 4
gates instead of 7. In r16's placed database the worst s3 path did not pass
through the add at all. It ran from a select copy through the z sticky, which
ABC had built as a chain of AND5x1, AND4x1, NAND3 and OR3 cells rather than a
tree, because s3 had slack to give against the deepest cone. The same effect
showed here on stages that did not change:

.. list-table:: Synthesized lane, no wires, SS, ps
   :header-rows: 1

   * - netlist
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
     - spread
   * - r16
     - 333.8
     - 368.7
     - 393.9
     - 364.7
     - 368.8
     - 385.9
     - 361.6
     - 292.7
     - 101.2
   * - shifts by 1 to 4 in s3
     - 337.7
     - 372.6
     - 338.8
     - 383.7
     - 368.0
     - 391.5
     - 361.6
     - 304.2
     - 87.3
   * - shifts by 1 to 8 in s3 (05507e7, r17)
     - 300.8
     - 312.9
     - 259.8
     - 304.1
     - 304.3
     - 349.5
     - 328.9
     - 239.7
     - 109.9
   * - same lane, other units changed (a)
     - 344.4
     - 369.4
     - 316.1
     - 371.7
     - 378.7
     - 336.2
     - 361.6
     - 294.0
     - 84.7
   * - same lane, other units changed (b)
     - 321.0
     - 360.6
     - 296.4
     - 361.3
     - 363.6
     - 341.8
     - 361.6
     - 286.7
     - 76.9
   * - same lane, other units changed (c)
     - 373.6
     - 384.1
     - 357.4
     - 368.3
     - 383.9
     - 338.5
     - 358.9
     - 313.2
     - 70.9

Rows (a) to (c) are syntheses in the working tree on the way to 35f3831,
with the lane RTL the same in all three and only the barycentric unit
changed. The lane's s1, whose logic no cut touched, ranged from 300.8 to
373.6 ps. Synthesis itself is repeatable: two syntheses of 35f3831 at 10
threads, in r18's clone and in a second folder, gave the same netlist apart
from the source paths. The lane's mapping thus follows changes elsewhere in
the design, and a stage balance designed on one synthesized netlist has an
uncertainty of some 50 ps per stage before placement adds its own.

Placement
---------

r17 ran ``make signoff`` of 05507e7 in a clone at 10 threads and was stopped
in the clock tree stage once the placed database had been measured, because
the next RTL change (35f3831) was already written.

.. list-table:: r17 placed (05507e7), SS, ps
   :header-rows: 1

   * - lane
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
   * - 0
     - 158.8
     - 149.2
     - 92.9
     - 137.5
     - 176.3
     - 185.4
     - 186.9
     - 138.9
   * - 1
     - 101.8
     - 122.3
     - 167.4
     - 136.4
     - 154.5
     - 181.6
     - 188.2
     - 174.4

The lane spread was 93.9 ps and the barycentric spread 57.5 ps (s1 25.7 ps to
s4 83.2 ps). s3 was now the stage with the least slack in lane 0 and one of
the most in lane 1: its worst path in lane 0 starts at ``s2_half[9]``, an
SDFHx1 whose 13.6 fF load gave it 128 ps from clock to output, and runs
through the carry add, which this synthesis had mapped as a chain of ten
gates, the routing and the four shift levels. The two lanes differ by up to
75 ps in one stage, and by 57 ps in s1, with the same netlist. Placement
repair left them, since both had positive slack.

Setup after placement repair was +1.0 ps at SS (flow, ideal clocks), hold
-0.0 ps at FF, and the cell area 17,060 um2 (r16: 17,191 um2).

What followed
-------------

The cut stays. Because the two lanes' placement differs by more than the
cut can control, every setup repair of the flow now lifts the lane's pipeline
paths to 130 ps of slack (``flow/stage_margin.tcl``), which bounds the low
side of the spread in both lanes, while the cut keeps s3 from standing out
on the high side. Both are in the RTL and flow of r18 (35f3831).
