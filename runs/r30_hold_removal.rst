r30: regrouping from 30 um and hold buffer removal, to global route (trial)
===========================================================================

Trial r30 ran the flow of ead3531 from synthesis to global routing in a copy
of the working tree with its own build folder, started at 18:20 UTC on
2026-12-22: synthesis to placement at 10 threads (the first 40 minutes of it
alone on the machine), then the tree stage and global routing at 5 threads
beside the clean run r31 of the same commit. It was run to judge the two
changes of ead3531 before r31 reached them; r31 did not wait for it.

Changes under trial:

- ``regroup_stray_sinks 30 32 0.6`` in the tree stage (``flow/cts.tcl``): a
  register more than 30 um from its leaf buffer moves to the nearest leaf
  buffer of the same root if that one is at most 0.6 of the distance away
  (r29: 45 um and half the distance), for the two free-leaf pins
  ``u_setup_edge/operand_select[0][24]`` and ``[0][37]`` that reached
  62.3 ps of clock slew at TT in r28.
- ``remove_spare_hold_buffers`` (``flow/hold_margin.tcl``) before the hold
  repairs of global routing (25 ps kept) and of the ECO (20 ps kept): a hold
  buffer goes when the worst hold slack through its output over the four
  scenes, less its own delay, leaves that much, and the setup slack at the pin
  that drives it is at least 10 ps.

Results
-------

Synthesis to placement gave the same netlist and placement figures as r28
(the tree stage's balancing, below, gave r29's figures on r28's placement to
the tenth of a picosecond). Global placement took 28 minutes here against 11
in r28; the logs do not say why, and r31's global placement took as long.

- Regrouping: 18 registers lay over 30 um from their leaf buffer and 16 moved,
  from 30.9 to 70.8 um to 7.1 to 18.8 um from their new buffer; the three
  ``vertex_x[0..2][1]`` and both ``operand_select`` registers of r28's miss
  are among them.
- Clock slew at TT on the tree stage's database, by a short script of the trial
  (worst clock-pin slew of the registers of clk with the functional SDC,
  placement estimates, clock wires on M5): 41.7 ps, none over 50 ps. The same
  script read 50.0 ps on ``operand_select[0][24]`` on r28's tree-stage
  database (runs/r29_leaf_regroup.rst), where routing then gave 62.3 ps, so
  this estimate does not bound the routed slew; the routed figure is r31's.
- Registers after balancing: 301.3 to 360.4 ps at SS (flow estimate),
  248 delay buffers, as in r29. The latest arrivals of each clock gate's
  registers lie close together at the top: 360.4 ps behind
  ``u_bary/weight_gate/gate`` (192 registers), 360.0 ps behind
  ``u_setup_attr/_8020__1``, 359.9 ps behind ``u_issue/_5991_``, and 21 gates
  and the free tree (354.4 ps) within 7 ps of the latest. Lifting one gate's
  subtree would therefore gain at most a few picoseconds, and moving every
  gate one level up the free tree was tried in r24 and made the latest
  register later (376.9 ps against 367.7 ps), so this trial left the tree as
  it is.
- Hold buffers in the databases: 1,588 after the tree stage (r28: 1,736) and
  1,667 after global routing (r28: 1,840).
- Removal at global routing: 1,311 hold buffers had 25 ps or more of slack
  through their output, and 30 of them kept 25 ps after taking out their own
  delay (mostly one HB4xp67 of about 34 ps at FF) and were removed; the
  stage's hold repair then inserted 109. Most buffers with slack to spare
  therefore owe it to a single buffer's delay, not to a chain longer than its
  path needs.
- Global routing before its repair (the stage's first slack report):
  -69.8 ps setup at SS and -4.4 ps hold at FF, the same in r31; after the
  setup repair +0.074 ns on the stage's estimates.

The trial stopped after global routing. The removal in the ECO, the routed
clock slew at TT and the insertion delay after routing are r31's figures.
