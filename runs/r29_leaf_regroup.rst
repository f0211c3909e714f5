r29: stray registers moved to a nearer leaf after the tree is built (trial)
===========================================================================

r28 (runs/r28_candidate.rst) missed the clock slew at TT on 5 clock pins:
81.7 ps on three registers of edge setup, ``vertex_x[0..2][1]`` at
x = 79.7 um, that the tree builder had put in the leaf cluster
``clknet_leaf_4_u_setup_edge/_11373__1`` whose BUFx24 stands at x = 135.6 um,
and 62.3 ps on ``operand_select[0][24]`` and ``[0][37]`` of the free leaf
``clknet_leaf_25_clk_regs``, about 37 um from its buffer. A short script of
the trial (worst clock-pin slew of the registers at TT with the functional
SDC) read the same 81.7 ps and 5 pins on r28's final database and SPEF; on
r28's tree-stage database with placement estimates it read 82.1 ps on the
three ``vertex_x`` registers and 50.0 ps on ``operand_select[0][24]``, so the
estimate sees the first cause and not the second.

``regroup_stray_sinks`` (``flow/clock_tree.tcl``), called after the builder
and before the balancing, moves a register that lies more than 45 um from its
leaf buffer to the nearest leaf buffer of the same root net (the same gate, or
the free tree) if that one is at most half as far and drives fewer than 32
loads.

Trial r29 ran the tree stage of this checkout at 10 threads on r28's placed
database (``3_3_place.odb``), in a copy of the working tree with its own build
folder, beside the CI run. It found 4 registers over 45 um and moved 3, the
three ``vertex_x`` registers, from 69 to 71 um to 12 to 18 um from their new
leaf buffers.

.. list-table:: Tree stage, r28 against r29 (flow estimates, SS, placement parasitics)
   :header-rows: 1

   * - figure
     - r28
     - r29
   * - registers after balancing
     - 301.3 to 366.9 ps, 286 delay buffers
     - 301.3 to 360.4 ps, 248 delay buffers
   * - median register arrival
     - 350.2 ps
     - 345.0 ps
   * - after the stage's repair: setup SS / hold FF (func)
     - -1.3 / +4.5 ps
     - +0.2 / +4.8 ps
   * - hold repair's log line
     - 1,575 endpoints, 717 buffers
     - 1,455 endpoints, 1,592 buffers

The stage's timing ran to its end; writing the stage report then failed
(``CTS-0087``: the trial's hand-made build folder had no reports folder), so
no database was saved, and the clock slew at TT, the hold buffers in the
database and the later stages were not measured. The hold log lines are not
the database's count (r28's tree stage logged 717 and its database held
1,736 hold buffers), so the two runs' hold figures are not compared here.

Not measured and still open: the two ``operand_select`` pins of the free
leaf, which lie under 45 um from their buffer, the insertion delay after
routing, and the hold buffer count. The regrouping lands in the flow; the
next whole run measures it.
