r13: the closing run
====================

Run r13 takes the RTL of 80094e7 (the port register of ``tsi_input`` and the
register-name and constant-bit changes for the ``rtl`` check) through the
flow of this round in a clone: the sign-off modes in every stage, the planned
scan enable tree, the chains reordered by clock leaf, the grid of 27d68a2, the
setup repair on the route stage's global route (937741b) and the ECO of
8ec8987. It ran by stages: ``make global-route`` at 6 threads, then the route
stage at 8 threads with ``flow/route.tcl`` of 937741b copied in, then the
later targets after copying in commits that change no earlier stage's inputs.
The lane's constant bits (8b018ee) came after its synthesis, so its netlist
still holds them.

.. list-table::
   :header-rows: 1

   * - stage
     - r11 (frozen RTL, flow of 173876f)
     - r13
   * - synthesized cells, registers
     - 85,415, 11,577 (r09)
     - 85,415, 11,574
   * - starting utilization
     - 54.05%
     - 53.91%
   * - hold buffers at placement
     - 2,006
     - 379
   * - hold buffers at the tree
     - 5,638
     - 3,175
   * - hold buffers at global route
     - 268
     - 363
   * - area after the tree
     - 17,949 um2 (59%)
     - 17,617 um2 (58%)
   * - scan chain leaf changes
     - 4,903 (by location only)
     - 4,924 before the reordering, 1,629 after
   * - setup at global route, four scenes
     - flow SDC only
     - func SS +0.2 ps after the route stage's repair (13 endpoints, 6
       cells resized); hold func FF +7.4 ps
   * - global route overflow
     - 0
     - 0, M7 at 0.09% of 570,629 tracks

The planned ``scan_en`` tree has 252 leaf buffers for 11,586 pins in 12
bands. The tree stage found 1,986 endpoints under its 10 ps hold margin and
inserted 3,175 buffers, against 3,874 endpoints and 5,638 buffers with the
chains in location order.

A hold margin of 20 ps on the route stage's global route was tried first and
stopped after a few minutes: 8,882 endpoints were under it, so hold stays with
the ECO on the routed extraction.

Detailed routing started at 16:09 UTC with 24,105 violations after its first
pass, as r11 had (24,444), and 2,702 after the second. It was stopped in its
third pass, when every run on the machine was stopped, so r13 has no routed database,
no ECO, no fill and no sign-off result. The closing run is r14
(:doc:`r14_closing`), run as one ``make signoff`` from a clean clone.
