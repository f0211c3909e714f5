Lonavala-TSI verification
=========================

The top-level testbench ``tsi_tb`` drives ``lonavala_tsi`` through its ports
alone and checks every descriptor and every varying beat bit for bit against
the reference model ``tsi_model_pkg``. The model acts as the scoreboard, as in
the self-checking bench of *Design and implementation of floating-point
elementary functions*, section 3.1. The bench was written from
:doc:`interface` and :doc:`plan`, without reference to the RTL. It is in
``tb/tsi_tb.sv``, with its tests in ``tb/tsi_tb_tests.svh``, and is built by
Verilator (``--binary --timing``). ``tb/run.sh`` builds it under
``build/bench`` and runs the named tests, all of them by default.

Structure
---------

The bench instantiates the design once as ``dut`` with its default LANES and
no hierarchical reference into it. ``clk`` takes its period from the
``+period_ns`` plusarg and ``ring_clk`` runs at 4 ns. Stimulus comes from the
bench's own random generators, seeded from the test name (or ``+seed``), so a
run repeats exactly on RTL and on netlists.

.. list-table::
   :header-rows: 1

   * - ports
     - bench role
   * - ``tri_valid``, ``tri_data``, ``tri_ready``
     - primitive assembly: whole triangles from a queue, optional bubbles
       between beats, reserved bits random in some runs
   * - ``quad_valid``, ``quad_data``, ``quad_ready``
     - launcher: ``quad_ready`` high, low, random, toggled every cycle,
       dropped at one lane schedule position per quad, or held low for 30
       cycles after each descriptor
   * - ``vary_valid``, ``vary_data``
     - receiver: every beat is compared with the model's beat
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - the rest of the ring: sends packets and checks every packet that
       comes back
   * - ``rst_n``, ``ring_rst_n``
     - held for six ring cycles at the start, and asserted alone in the
       ``resets`` run
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - held at 0, not checked

When the header of a triangle is accepted, the bench runs the model on it with
the configuration the core holds, and the model appends the expected quads in
descriptor order. The bench changes the configuration only while the triangle
stream is idle, and waits 40 ring cycles after the last write before it sends
another header, because the specification gives no bound on the time a write
takes to reach the core.

Checks
------

The rules below are applied in every run. A run prints its count of passed
and failed checks, then ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - descriptor
     - equals the head of the model's list; a descriptor that is not in the
       list, repeats the previous one or skips ahead fails
   * - varying beat
     - for a descriptor transferred at edge T, beat c is sampled at edge
       T + 11 + 2c and equals the model's beat; ``vary_valid`` high with no
       beat due, or low when one is due, fails
   * - latency
     - 11 cycles for every quad, from the transfer edge to the edge where the
       first beat is sampled
   * - descriptor port
     - ``quad_valid`` and ``quad_data`` hold until the transfer,
       ``quad_valid`` is low in the cycle after a transfer, and
       ``quad_data`` changes only while ``quad_valid`` is low
   * - core reset
     - ``tri_ready``, ``quad_valid`` and ``vary_valid`` are low from the fourth
       ``clk`` edge after ``rst_n`` falls until it rises, and nothing sent
       before the reset appears after it
   * - ring reset
     - ``ring_out_valid`` is low from the fourth ``ring_clk`` edge after
       ``ring_rst_n`` falls, and packets sent during the reset get no answer
   * - ring packet
     - a packet sampled at a ``ring_clk`` edge leaves at the next edge: for
       this node (hop count 0, done 0) with done set and the written data
       echoed or the register read, for another node with its hop count
       decremented (0 stays 0) and nothing else changed
   * - registers
     - CONTROL, SCISSOR_X and SCISSOR_Y read back what was written, masked to
       their defined bits; other addresses read 0 and ignore writes; STATUS
       and the counters ignore writes
   * - counters
     - a read of TRIANGLES, CULLED, QUADS or STALLS lies between the bench's
       own counts at the answer and 18 ring cycles before it (the 16-cycle
       snapshot age and 2 cycles for the event to reach the counter)
   * - STATUS
     - 1 once the block is idle, 3 with a ring full, 0 during a core reset,
       and bit 0 set throughout traffic. Empty triangles can still be in the
       block after the last varying beat, so the idle value is polled for up
       to 2 us
   * - unknown values
     - ``tri_ready``, ``quad_valid``, ``vary_valid`` and ``ring_out_valid``
       are never unknown after reset
   * - watchdog
     - 60 us of simulated time per run, and a limit on every wait

Every run ends by draining the block, reading STATUS and the four counters
with the block idle, and printing ``FIGURE latency_cycles`` with the largest
latency seen. A run in which two quads have different latencies fails.

Runs
----

Each run is one plusargs entry. Together the runs take about 55,000 core
cycles.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus and checks
     - findings
   * - ``+test=workload``
     - A mesh of 30 eight-component triangles on a jittered 5 x 3 grid of
       9-pixel cells, with smooth attributes and ``quad_ready`` always high.
       From the fifth descriptor on, every descriptor must follow the
       previous one by exactly 16 cycles (the lanes never idle while a quad
       waits). ``FIGURE fragments_per_kcycle`` is 4000 times the number of
       descriptors over the cycles between the fifth and the last transfer,
       which gives exactly 250 for a stream with no bubble. No pixel of the
       mesh may be covered twice. This run also gives the switching activity
       for power.
     - DR-2, DR-9
   * - ``+test=ready_high``, ``+test=ready_random``, ``+test=ready_toggle``
     - 40 random triangles of 1 to 32 components each (small, medium,
       slivers, zero area, clipped at the origin), with ``quad_ready`` held
       high, random, or toggled every cycle. Half of each run has bubbles on
       the triangle stream and random reserved bits. Every descriptor is
       transferred exactly once and followed by exactly its varyings.
     - DR-1
   * - ``+test=ready_drop``
     - Groups of quads of 1, 3, 8 and 32 components. ``quad_ready`` is low
       for one edge T + p after each transfer at edge T, with p stepping
       through 1 to 2n, so every position of the lane schedule is hit. Then
       ``quad_ready`` is held low for 30 cycles after every descriptor.
       Results and latency must not change.
     - DR-3
   * - ``+test=coef_reuse``
     - 136 eight-component triangles (544 coefficient pairs, so every
       address of both banks is written at least twice) with fresh values.
       Then 20 triangles of 32 components with ``quad_ready`` low: exactly
       16 are taken whole, at most two beats of the next one are taken,
       ``tri_ready`` stays low and STATUS reads 3; after ``quad_ready``
       rises all 20 finish. The same with 72 one-component triangles against
       the record ring of 64, where exactly 66 are taken: the issue holds two
       quads ahead of the launcher and reads their only component before the
       transfer, which frees their triangles.
     - DR-6
   * - ``+test=fill_rule``
     - A 6 x 5 pixel square split on either diagonal covers exactly the
       pixels of its top and left edges and interior. A fan of eight
       triangles around a pixel centre, with spokes through pixel centres,
       covers each pixel of its square exactly once, and again with every
       winding reversed. Zero-area triangles and one with no pixel centre
       give no descriptor. Each cull mode is written through the ring. A
       scissor with odd bounds clips a square to exactly the scissor's
       pixels, a triangle outside it and an empty scissor give nothing.
       Vertices at -2^23 and 2^23 - 1 are walked inside small scissors at
       both ends of the pixel range. Slivers one unit wide give helper
       pixels with weights of up to +/-256.
     - DR-8 (geometry)
   * - ``+test=fp_specials``
     - NaN, infinities, subnormals, signed zeros, FP32 extremes, values on
       the rounding ties, the saturation and the flush limits, on triangles
       with ordinary, large (+/-256) and tiny weights. The two products
       cancel with the base far below (base 2^-30, deltas 2^62, weights
       -256 and +256) and partly below (base 2^-25 (1 + 2^-16), products of
       +/-2^59). The base cancels w1 d1, and w2 d2, with the third term 68
       binades below (a helper pixel of a large triangle, inside a 4 x 4
       scissor). A tie in w1 d1 is decided by the sign of two opposite terms
       about 117 binades below. Random near-cancellation on both
       geometries. For each planned case the model's value is checked
       against the value that the case was built to give, so a change of
       the reciprocal table cannot silently lose the case.
       Four triangles of 32 components then aim each component at one
       fragment of a quad, all four in turn. Two terms cancel to within
       2^4 to 2^12 units of the larger and the third lies 16 to 40 binades
       below, so the leading one of the sum lands in the middle of the
       window with z shifted across it. Fragments 0 and 2, and 1 and 3,
       must each get at least 16 sums led at window bit 79 or below, 8 of
       them with z shifted by 6 to 31 bits.
     - DR-8, R2-1, R2-3, mutants 11 and 22
   * - ``+test=resets``
     - A core reset in the middle of a triangle with varyings in flight and
       the ring idle; a new header is offered in the first cycle after the
       reset and a triangle that the configuration culls shows that it was
       reloaded. A ring write during a core reset, taken while a descriptor
       waits, must reach the core; STATUS and the counters read 0 during
       that reset. A ring reset in the middle of ring traffic with the core
       idle, packets sent during it, and a read in the first cycle after it;
       the defaults must reach the core. A ring reset in the middle of core
       traffic, which must not disturb it or clear the counters.
     - DR-7, R2-2
   * - ``+test=ring_registers``
     - Defaults of every register, unlisted addresses, write patterns and
       read-back, writes to read-only registers, back-to-back packets to one
       register, packets for other nodes (hop count 1, 2, 5 and 63, done
       set). With CONTROL, SCISSOR_X and SCISSOR_Y at values other than
       their defaults, every other address from 0x03 to 0xFF is written
       with random data, and each write is followed by a read of the three.
       A CONTROL write then sends the configuration to the core, and a
       square must be clipped to exactly the scissor written before.
       Counters read throughout 24 random triangles with cull_pos set,
       ``quad_ready`` random and bubbles on the stream, then at idle.
       ``enable`` cleared holds ``tri_ready`` low for 300 cycles, and the
       stream resumes when it is set.
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - locked goal
   * - ``fragments_per_kcycle``
     - ``workload``
     - at least 250
   * - ``latency_cycles``
     - every run
     - at most 14, and the same in every run

Results
-------

The table gives the outcome on the first complete RTL of the block, built by
``tb/run.sh`` and again by ``signoff run --only bench``. Every run gives
``latency_cycles`` 11, and ``workload`` gives ``fragments_per_kcycle`` 250.0.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - descriptors
     - core cycles
   * - ``workload``
     - pass
     - 453
     - 7,672
   * - ``ready_high``
     - pass
     - 77
     - 2,744
   * - ``ready_random``
     - pass
     - 91
     - 3,562
   * - ``ready_toggle``
     - pass
     - 85
     - 4,046
   * - ``ready_drop``
     - pass
     - 160
     - 7,655
   * - ``coef_reuse``
     - pass
     - 228
     - 8,301
   * - ``fill_rule``
     - pass
     - 196
     - 6,189
   * - ``fp_specials``
     - pass
     - 56
     - 2,902
   * - ``resets``
     - fail, 1 of 6,891 checks
     - 51
     - 3,100
   * - ``ring_registers``
     - pass
     - 27
     - 3,452

The failure in ``resets`` is the read sent in the first ring cycle after
``ring_rst_n`` rises, which gets no answer. With ``ring_rst_n`` raised between
two ``ring_clk`` edges, packets sampled at the second and third edge after the
rise are lost and the node answers from the fourth, while :doc:`interface`
says that it accepts packets from the next cycle. The ring has no
backpressure, so either the node or the interface must change.

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic. The first draw caught 27 of 30 and 19 of 20. Its four
survivors are listed below with the run that now catches them, each checked
against a copy of the RTL with the same fault.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 7
     - bit 4 of the address stuck at 0 where the ring node decodes a
       SCISSOR_X write, so a write to CULLED (0x11) writes the scissor
     - ``ring_registers``
   * - 11
     - in lane 1 (fragments 1 and 3), bit 62 of the z shifter after the
       shifts by 1 to 16 stuck at 0
     - ``fp_specials``
   * - 22
     - in lane 0 (fragments 0 and 2), bit 59 of the window magnitude after
       the conditional negate stuck at 0
     - ``fp_specials``
   * - 97
     - stage 1 of ``tsi_setup_attr`` loads the base exponent while the
       pipeline stalls
     - none

Mutant 97 acts only while attribute setup stalls, which happens only when
the write queue of the bank it writes is full. Setup never writes one bank in
two consecutive cycles, and a queue drains in every cycle without a read of
its bank, so it can be full at a write only after reads of that bank in three
of four consecutive cycles. The read stream has not been seen to do that. A
bounded model check of ``tsi_issue`` and ``tsi_coef_store``, with any quad
stream and any launcher, found no write to a full queue within 35 cycles of
reset, and no run of the bench meets one. The mutant is therefore taken to
be unreachable from the ports, but this is not proved.

The RTL has changed since, and the draw with it. On the latest RTL the runs
catch 29 of 30 (two more proved equivalent) and 19 of 20 (one more proved
equivalent). The survivors are mutant 97 and a generate bit of the rounding
add for w2 in ``tsi_bary`` stuck at 0, which changes a weight only when the
sum is just above a rounding tie. No run aims at that case yet.

Not covered
-----------

The runs have not been made on a netlist.
The counters are not run to their wrap. Scan is held off. Verilator simulates
two states, so the check for unknown control outputs can fail only in a
four-state simulator. LANES other than 2 is not run.
