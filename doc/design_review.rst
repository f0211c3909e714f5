Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was raised later against the same plan. Every finding below is folded into :doc:`plan` and
:doc:`interface`. The last column names the test or run in this repository
that covers it. Every bench run named there passes in the sign-offs of runs
r16 (commit 81754f9) and r18 (RTL of 35f3831): ``bench`` 14 of 14, and
``gatesim`` on the synthesized and final netlists, unless the row says
otherwise.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``quad_ready`` registered at the boundary: a launcher that stays
       ready takes a descriptor twice, and one that drops ready loses a
       descriptor whose varyings still arrive.
     - high
     - ``quad_ready`` feeds the next state of ``quad_valid``, the
       ``quad_data`` load enable and the transfer flop directly; it is the
       one input without a capture flop.
     - bench runs ``ready_high``, ``ready_random``, ``ready_toggle``
   * - DR-2
     - Back-to-back eight-component quads at LANES = 2 take 17 or 18 cycles,
       so throughput falls to 259 or 244 million fragments per second.
     - high
     - ``quad_valid`` rises one cycle before the last operand load of the
       current quad; each bank has a two-entry holding queue.
     - bench run ``workload``: ``FIGURE fragments_per_kcycle`` and the
       no-bubble assertion
   * - DR-3
     - Stopping the whole read stream while ``quad_ready`` is low starves
       the quad already in the lanes.
     - high
     - Ready low holds back only reads for a quad not yet transferred,
       beyond its first two components.
     - bench run ``ready_drop``
   * - DR-4
     - A lane stage that only copies into the per-lane clones keeps 600 ps of
       slack, so the 80 ps stage balance cannot be met.
     - high
     - Operand select, Booth recoding and exponent sums sit in front of the
       clone registers; FP24 to FP32 moves into the varying port register.
     - ``scripts/check_balance.tcl`` on the routed database at SS. Run r08
       (RTL of fdecf98): lane 76.1 ps (pass), barycentric unit 106.7 ps
       (miss), which the stage 1 block shift of a869661 answers. Run r09
       (a869661): barycentric unit 17.7 ps (pass), lane 95.9 ps (miss, with s3
       the stage with most slack in both runs). Run r12 moved the pair
       compare from s4 into s3 in two cuts, which placed at 109.4 and
       111.5 ps against 91.0 ps for the frozen RTL (r11). These figures were
       timed without wire parasitics, which the check applies since
       81754f9. On r16, routed and extracted with wires: barycentric unit
       62.9 ps (pass), lane 136.1 ps (miss, s3 265.8 ps of slack), so the
       lane stays open.
   * - DR-5
     - The per-cycle budget of 770 ps ignored scan flops, setup, skew and
       OCV; the typical-only SRAM views hide a 310 ps read at SS.
     - medium
     - RTL cut to about 670 ps between flops and 445 ps after an SRAM read;
       the SDC derates the macros by the kit's SS to TT and FF to TT
       ratios.
     - sign-off ``slack`` on the routed layout with extracted parasitics:
       setup +17.5 ps at SS, hold -3.2 ps at FF on one scan input path
       (r08); on the frozen RTL (r09, without the ECO) setup
       -4.4 ps at SS on 18 endpoints of the ``tri_valid`` input path, hold met. ``sdc`` and ``exceptions`` pass.
       The beat is registered at the port since 694fd57, and the
       ``tri_valid`` path passes in r14n (the routed r14 before its ECO),
       where setup is -58.7 ps at SS on 52 scissor registers behind one net
       with 0.52 ns of slew and hold -7.3 ps at FF on a ``scan_in[8]`` path;
       after r14's ECO, setup -4.7 ps on 7 of those registers and hold
       -4.7 ps at FF on ``scan_in[9]``. Run r16, with electrical repair in
       the ECO and 15 ps more hold margin on the scan inputs, passes:
       setup +12.0 ps at SS, hold +8.2 ps at FF in both modes.
   * - DR-6
     - The kit's 256x32 model ORs each write into the old word, and the
       64x256 macro has only an empty stub.
     - medium
     - The project's own models of both macros overwrite, and give read
       data only in the cycle after a read.
     - bench run ``coef_reuse`` (136 triangles of 8 components, every
       coefficient address written twice)
   * - DR-7
     - A core reset alone waits for a configuration reload that only the
       ring side starts, so ``tri_ready`` never rises.
     - medium
     - The core requests the reload after every core reset; the ring
       answers from a copy frozen at the request.
     - bench run ``resets``
   * - DR-8
     - With a0 = 2^-30, deltas of 2^62 and weights of -256 and +256, the
       products cancel and a 90-bit window returns zero.
     - medium
     - The lane adds the closest pair exactly first, so the third term
       reaches the rounder whole.
     - model case file ``tests/cases/fused_sum.txt``; lane unit bench;
       bench run ``fp_specials``
   * - DR-9
     - The latency table followed fragments 0 and 1 only; fragments 2 and 3
       enter one cycle later.
     - medium
     - Latency counted on the whole beat: first beat at edge 11 with eight
       lane stages.
     - every bench run prints ``FIGURE latency_cycles``; locked goals on
       its maximum and spread
   * - DR-10
     - A synchronous reset on every flop costs a gate before each data flop
       and loads the reset synchronizer with thousands of sinks.
     - medium
     - Only control state is reset.
     - four-state Icarus simulation ``scripts/xcheck.sh`` (passes: 267
       samples, no control output unknown after reset); gate-level
       simulation of every bench run on both netlists from random starts
       passes (sign-off ``gatesim``, r08 and r16)

Cases raised later
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Products cancel exactly while the base lies partly below a 90-bit
       window (base 2^-25 (1 + 2^-16), products of +/-2^59): the window is
       not zero, so its last bit is lost.
     - medium
     - Exact pair sum first; the base is never truncated when the pair
       cancels.
     - model case file; lane unit bench; bench run ``fp_specials``
   * - R2-2
     - After a core reset in mid-triangle the sender resumes with a
       component beat, which is framed as a header.
     - medium
     - The first beat accepted after a core reset is a header, and the
       sender must restart its triangle (stated in :doc:`plan`).
     - bench run ``resets``
   * - R2-3
     - Two opposite terms below the window decide the rounding direction,
       but ORed sticky bits cannot tell 2^-50 from 2^-52.
     - medium
     - At most one operand is ever below the rounding window, so its
       sticky bit carries that operand's sign.
     - model case file; lane unit bench; bench run ``fp_specials``

Reading of the lane's s3 and s4 boundary
----------------------------------------

The cut that moves the y and z alignment shifts by 1, 2 and 4 from s4 into
s3 (lane stages in :doc:`plan`) was read against the requirements and a description
of the cut alone, before its RTL landed, looking for a failing case. The
reading checked the shift identity for every y shift from 0 to 63 and every
z shift from 0 to 127 on one-hot and random 34-bit terms, and the groups
whose shift selects can be tied. It found no case in which the cut changes a
result. The landed cut also moves the shift by 8 into s3, by the same
identity with fifteen zero bits below each term in place of seven.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - LR-1
     - The tied shift selects of the low groups are only correct with the
       s4 levels applied in ascending order. In descending order a z shift
       of 72 would lose bits 24 to 8 of the level-64 result.
     - weakness
     - The levels are instantiated from the shift by 16 upwards, and the
       RTL comment on the copies states the order.
     - lane unit bench (651,396 vectors, 0 differing, on 05507e7)
   * - LR-2
     - If synthesis merged the two s2 copies of a low shift amount, one
       register would drive 49 selects, over the fan-out limit of 32.
     - weakness
     - The copies carry the keep attribute like every other register copy
       in the lane.
     - ``scripts/check_clones.py`` on the synthesized netlist;
       ``scripts/check_fanout.tcl`` in r18 (27 sinks at most in the lane)
   * - LR-3
     - The benefit is not shown by the cut itself. s4 stays limited by the
       pair compare, so only s3 moves, and s3 must lose at least 56.2 ps.
     - weakness
     - Stage slacks measured on the synthesized, placed and routed
       databases of r17 and r18; in r18 the flow also repairs each pipeline
       path to a setup floor.
     - ``scripts/check_balance.tcl``: lane spread 40.4 ps in r18
   * - LR-4
     - The z term is also kept unshifted in s3, since the pass case places
       it where x was, and the new 49-bit registers must share the lane's
       clock gate and scan treatment.
     - note
     - s3_z stays beside s3_z_low. Both are ordinary pipeline registers of
       the lane behind its clock gate.
     - scan shift (24 of 24 chains) and ``xcheck`` in r18
