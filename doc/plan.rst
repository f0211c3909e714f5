Lonavala-TSI specification
==========================

Lonavala-TSI is the triangle setup and barycentric attribute interpolator of a
shader core. It accepts snapped triangles with up to 32 FP32 attributes per
vertex on a 128-bit stream, computes exact edge equations and the reciprocal of
the doubled area, stores the attribute coefficients, walks each triangle's
bounding box in 8x8 tiles and returns every covered 2x2 quad as a 64-bit
descriptor followed by its interpolated attributes in FP32. The block is one
flat hard macro, ``lonavala_tsi``, in ASAP7 at 1.1 GHz (909 ps) with one
instance per shader core.

The port and register level behaviour is in :doc:`interface`. The physical
plan (floorplan, power grid, clock tree and timing budgets) is in
:doc:`floorplan`. The arithmetic below is implemented bit for bit by the
reference model in ``model/`` and by the RTL.

Data flow
---------

Triangles enter on the north edge, are set up, stored, scanned, weighted and
interpolated, and leave on the south edge.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - rate
   * - input
     - ``tsi_input``
     - skid buffer, header and component beat framing
     - 1 beat per cycle
   * - edge setup
     - ``tsi_setup_edge``
     - edge coefficients, doubled area, orientation, cull, top-left flags,
       bounding box clipped to the scissor
     - 4 cycles per triangle
   * - reciprocal
     - ``tsi_setup_rcp``
     - normalization of the doubled area and its piecewise quadratic
       reciprocal
     - pipelined
   * - attribute setup
     - ``tsi_setup_attr``
     - base and two deltas in FP24, each rounded once
     - 1 component per cycle
   * - allocator
     - ``tsi_alloc``
     - record ring of 64 entries and coefficient ring of 256 pairs, freed in
       order
     -
   * - record store
     - ``tsi_record_store``
     - two 64x256 macros as one 64 x 512 store
     - 1 write and 1 read per triangle
   * - coefficient store
     - ``tsi_coef_store``
     - six 256x32 macros in two banks by component parity, write queues, read
       priority
     - 1 read per cycle
   * - tile scan
     - ``tsi_tile_scan``
     - walk of the clipped box in 8x8 tiles, one 2x2 quad per cycle, exact
       edge values and top-left coverage
     - 1 quad per cycle
   * - barycentric
     - ``tsi_bary``
     - weights w1 and w2 in FP24
     - 1 fragment per cycle
   * - issue
     - ``tsi_issue``
     - weight buffer, descriptor port, coefficient read stream, lane schedule
     -
   * - lane
     - ``tsi_lane`` (LANES copies)
     - base + w1 d1 + w2 d2, exact sum rounded once to FP24
     - 1 fragment-component per cycle each
   * - varying pack
     - ``tsi_vary_pack``
     - FP24 to FP32, four fragments to a 128-bit beat
     -
   * - ring node
     - ``tsi_ring_node``
     - register ring on ``ring_clk``, configuration and counter transfer
     - 1 packet per ring cycle

The SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``tsi_sram_256x32``, ``tsi_sram_64x256``, ``tsi_clock_gate``,
``tsi_sync`` and ``tsi_reset_sync``.

LANES is 2. A quad of n components takes 4n / LANES lane cycles, so two lanes
finish an eight-component quad in 16 cycles. That is 250 fragments per 1000
cycles, or 275 million eight-component fragments per second at 1.1 GHz, which
is the requirement exactly. The lanes therefore never idle while a quad waits
and the launcher is ready.

Number formats
--------------

Coordinates
~~~~~~~~~~~

Vertex coordinates are 24-bit two's complement numbers in units of 1/256
pixel (signed 16.8 fixed point). Screen y grows downwards. The centre of pixel
(px, py) is at (256 px + 128, 256 py + 128). Pixel coordinates are limited to
0 to 16383 by the scissor, so pixel centres are below 2^22.

FP24
~~~~

Coefficients, weights and lane results use a 24-bit float: sign in bit 23, a
7-bit exponent biased by 63 in bits 22:16 and a 16-bit fraction in bits 15:0,
after the paper *Hardware implementation of a triangle shading algorithm based
on barycentric coordinate interpolation*, section 2.4. An exponent field of 0
is a signed zero whatever the fraction. Every other exponent is normal, so the
largest magnitude is 2^64 x (2 - 2^-16) and the smallest is 2^-62. There is no
infinity or NaN. Every FP24 value converts exactly to FP32.

Rounding to FP24
~~~~~~~~~~~~~~~~

RNE24(x) rounds an exact real value x once:

1. x = 0 gives +0, except where a rule below keeps the sign of a zero input.
2. Otherwise the significand of |x| is rounded to 17 bits (16 fraction bits),
   to nearest with ties to even, with an unbounded exponent. A carry out of
   the significand raises the exponent by one.
3. A rounded magnitude of 2^65 or more saturates to the largest FP24 magnitude
   of the same sign (exponent 127, fraction 0xFFFF).
4. A rounded magnitude below 2^-62 flushes to zero with the sign of x.

FP32 inputs
~~~~~~~~~~~

Attribute inputs are mapped before any arithmetic: a NaN becomes +0, an
infinity becomes +/-2^128, an FP32 zero or subnormal becomes a zero of the same
sign, and a normal number keeps its exact value.

Triangle setup
--------------

Edge equations
~~~~~~~~~~~~~~

Edge k is opposite vertex k and runs from vertex a = (k+1) mod 3 to vertex
b = (k+2) mod 3:

.. code-block:: none

   A_k = y_a - y_b                 25-bit signed
   B_k = x_b - x_a                 25-bit signed
   C_k = x_a * y_b - x_b * y_a     49-bit signed
   E_k(x, y) = A_k x + B_k y + C_k

The doubled signed area is D = E_0(x_0, y_0) =
(x_1 - x_0)(y_2 - y_0) - (x_2 - x_0)(y_1 - y_0), a 50-bit signed value.
E_0 + E_1 + E_2 = D at every point, and E_k / D is the barycentric weight of
vertex k (the paper's section 1).

Orientation and cull
~~~~~~~~~~~~~~~~~~~~

A triangle with D = 0 covers nothing. A triangle with D < 0 is culled when the
configuration bit ``cull_neg`` is set, and one with D > 0 when ``cull_pos`` is
set. For D < 0 every A_k, B_k and C_k and D itself are negated, so that D > 0
and every edge value is positive inside the triangle. Culled and zero-area
triangles still consume their component beats and pass through the block as
an empty triangle (no descriptor).

Fill rule
~~~~~~~~~

After normalization, edge k is a top or left edge when A_k > 0, or A_k = 0 and
B_k > 0. In y-down screen coordinates these are the left edges and the
horizontal edges with the interior below them. A pixel centre is inside edge
k when E_k > 0, or E_k = 0 and edge k is top-left. An edge shared by two
triangles has opposite (A, B) in the two, so a pixel centre on it is covered by
exactly one of them.

Bounding box and scissor
~~~~~~~~~~~~~~~~~~~~~~~~

The candidate pixels are those whose centres lie within the vertices' box:
px from ceil((min x - 128) / 256) to floor((max x - 128) / 256), and py alike.
The range is intersected with the scissor rectangle (``sx_min`` to ``sx_max``,
``sy_min`` to ``sy_max``, inclusive, each 0 to 16383). An empty intersection
makes the triangle empty. The walk covers every quad (qx, qy) = (px >> 1,
py >> 1) that meets the clipped range.

A fragment is covered when its centre is inside all three edges and its pixel
lies inside the scissor rectangle. A quad is issued when at least one of its
four fragments is covered. Its uncovered fragments (helper pixels) still get
interpolated attributes.

Edge values
~~~~~~~~~~~

E_k is evaluated exactly at every pixel centre of the walk. With pixel centres
below 2^22, |E_k| < 2^48, so a 50-bit two's complement value holds it.

Setup pipeline
~~~~~~~~~~~~~~

``tsi_setup_edge`` accepts a triangle every four cycles. Two 25 x 25 radix-4
Booth multipliers form their products in carry-save form, and the next stage
adds their difference. The four cycles compute D = A_1 B_2 - A_2 B_1, then
C_0, C_1 and C_2. For a negative triangle the sign of D is known before C_0
is added, so the C_k come out negated, and A_k and B_k are negated as they
enter the record register. The record register is loaded once per triangle
through the front end's only clock gate, and C_2 follows one cycle later.
``tsi_setup_rcp`` takes abs(D) one cycle after D and returns Y and n five
cycles later into a two-entry queue. ``tsi_setup_attr`` has five stages and
stalls as a whole while ``cw_ready`` is low. With the stores always ready, a
triangle of n components takes at most 4 + n cycles.

Reciprocal of the doubled area
------------------------------

Following section 2.3 of the barycentric interpolation paper, the significand
of D is split into a 6-bit segment index and a remainder, the reciprocal of the
significand is a quadratic per segment and the exponent is handled apart.

.. code-block:: none

   n  = position of the leading one of D             0 to 48
   F  = (D << (48 - n)) mod 2^48                     48-bit fraction
   i  = F[47:42]                                     segment, 6 bits
   t  = F[41:25]                                     remainder, 17 bits
   Y  = c0[i] - ((c1[i] * t) >> 17) + ((c2[i] * ((t * t) >> 17)) >> 17)

All terms are unsigned integers. c0 is at most 25 bits, c1 19 bits and c2 14
bits. Y lies in (2^23, 2^24], so the reciprocal is 1 / D = Y x 2^(-24 - n).

The 64 coefficient triples are written by ``model/gen_rcp_table.py`` into the
package ``tsi_rcp_pkg`` (``rtl/tsi_rcp_pkg.sv``), whose function ``rcp_coef``
returns {c0, c1, c2} from a case statement, so that it synthesizes to a ROM.
The model and the RTL both import it. The generator checks every pair (i, t)
against 2^24 / (1 + (i + t / 2^17) / 64) and fails if Y leaves (2^23, 2^24]
or the error exceeds 3 x 2^-24. The largest error is 2.94 x 2^-24. Dropping
F[24:0] adds at most 2 x 2^-24, so Y is within 5 x 2^-24 of
2^24 / (1 + F / 2^48).

Attribute setup
---------------

For each component the three FP32 inputs a0, a1 and a2 are mapped as above
and the coefficients are:

.. code-block:: none

   base = RNE24(a0)          the sign of a zero a0 is kept
   d1   = RNE24(a1 - a0)     exact difference, rounded once
   d2   = RNE24(a2 - a0)

A record of one component is base, d1 and d2, 72 bits.

Each difference is formed as in an ordinary floating-point adder. The mapped
operands are ordered by magnitude, the smaller is shifted right into a field
with guard, round and sticky bits, the magnitudes are added or subtracted, and
the result is normalized and rounded once, directly to 17 bits. This gives
the exactly rounded difference. With an exponent difference of 0 or 1 no bit
is shifted out, and with a larger one the result moves by at most one place in
normalization, which leaves every bit above the round position exact and the
sticky bit correct.

Barycentric weights
-------------------

The weights of a fragment are w1 = E_1 / D and w2 = E_2 / D, formed from the
edge value and the reciprocal. E_1 and E_2 are the exact edge values of the
normalized edges, never values biased for the fill rule.

.. code-block:: none

   E = 0:  w = +0
   k  = position of the leading one of |E|           0 to 47
   Es = |E| >> (k - 17)  if k >= 17, else |E| << (17 - k)     18 bits, truncated
   P  = Es * Y                                       2^40 < P < 2^42
   L  = 41 if P[41] else 40
   significand = P[L:L-16] rounded to nearest even on P[L-17] and the
                 sticky OR of P[L-18:0]; a carry raises the exponent
   exponent = L + k - n - 41 + 63                    14 to 111, never saturates
   sign = sign of E

The unit forms both weights of one fragment per cycle in four stages: s1
selects the fragment and forms |E|, s2 counts leading zeros, normalizes and
recodes, s3 forms the partial products in a carry-save tree, adds half an ulp for
both positions of the leading one and forms the first carry level of each
final add, and s4 completes the two adds, rounds and assembles the quad. The bits of |E| below Es are dropped without entering the sticky bit. The
weights are exact to about 2^-16 relative and take any sign, since helper
pixels lie outside the triangle.

Interpolation
-------------

Each lane computes, for one fragment and one component:

.. code-block:: none

   r = RNE24(base + w1 * d1 + w2 * d2)

The sum is exact before its single rounding, with no intermediate rounding of
the products. An exact zero sum gives +0. A sum that is not zero but rounds
below 2^-62 gives a zero of its own sign.

The varying port carries r widened to FP32 exactly: the sign is kept, a zero
stays a signed zero, the exponent becomes e + 64 and the fraction is shifted
left by 7 bits.

Exact three-term sum
~~~~~~~~~~~~~~~~~~~~

The products have 34-bit significands and exponents from 2^-124 to 2^130, so
a fixed window of about 90 bits anchored at the largest term does not give the
exact sum in two cases: two terms that cancel while the third lies wholly or
partly below the window, and two terms below the window whose exact sum
decides the rounding direction. The lane is built so that neither can happen.

Each term is held as a 34-bit magnitude m and a scale q, with value
+/-m x 2^(q - 158). A product has m = Mw x Md (2^32 to 2^34) and q = ew + ed.
The base has m = Mb x 2^17 and q = eb + 62. A zero term has m = 0 and q = 0,
below every nonzero scale. The terms are ordered by scale as x, y and z, ties
broken by term number.

Near case, q_x - q_y <= 34. The sum is formed in a 105-bit two's complement
window whose bit j weighs 2^(q_x - 226 + j). x lies at bits 101 to 68 and y at
bits 101 - d to 68 - d (d = q_x - q_y), so x + y is exact and a multiple of
2^34 window units. z is shifted right by q_x - q_z, and its bits below the
window form a sticky bit. z loses bits only when |z| < 2^33 units. If x + y is
not zero, |x + y| >= 2^34 units, the round bit is at bit 16 or above, and every
rounding boundary is a whole number of units, so the floor of the sum with the
sticky bit rounds as the exact sum does. If x + y = 0, z alone is placed at
bits 101 to 68 at its own scale and passes through the rounder exactly.

Far case, q_x - q_y >= 35. |y + z| is less than one unit of the last bit of x,
so the exact sum lies strictly between x and its neighbour on the side of the
sign of y + z, and equals x when y + z = 0. x is placed alone in the window.
When y + z opposes x, -1 is added in the last bit and the sticky bit is set;
when it agrees, the sticky bit alone is set. The sign and zero of y + z come
from a magnitude compare: |y| > |z| when q_y - q_z >= 2, and otherwise
m_y x 2^(q_y - q_z) is compared with m_z. The same compare on x and y detects
x + y = 0 in the near case when q_x - q_y <= 1.

The magnitude is then taken (the one's complement of a negative window when
the sticky bit is set), its leading zeros counted, and the significand
normalized and rounded to nearest even on 17 bits. The exponent is
q - 60 - count, plus one on a rounding carry. Saturation and flush are decided
on the rounded value, and an exact zero gives +0. A gap of 34 is the smallest
for which the far case holds, and it fixes the window at 105 bits: 34 bits of
x, 34 bits of reach for y, 34 bits of margin for z, growth and a sign bit.

The reference model computes the same result with a fixed-point sum 320 bits
wide, with no case analysis.

.. list-table:: Lane stages
   :header-rows: 1

   * - stage
     - logic
   * - s1
     - operand select, Booth recoding of w1 and w2, term scales, and the
       differences of the scales before zero terms are cleared
   * - s2
     - Booth partial products and compression; zero-term correction of the
       order flags, term order, pair choice, shift amounts, z sticky mask
   * - s3
     - product carry-propagate adds; routing of x, y, z and of the compare
       pair; z sticky bit; alignment of y and z by the low four bits of
       their shift amounts (1 to 15 places)
   * - s4
     - pair compare, alignment of y and z by the rest of their shift
       amounts (16, 32 and 64 places), 3:2 compression
   * - s5
     - 105-bit window add; all-zero flags of each 8-bit block
   * - s6
     - conditional negate, leading-zero count to 32-bit groups,
       normalization shift by 64
   * - s7
     - last two count levels, normalization by 32, 16, 8 and 4, exponent
       and limit flags
   * - s8
     - normalization by 2 and 1, round to nearest even, saturate, flush,
       result register

Storage and ordering
--------------------

Coefficient store
~~~~~~~~~~~~~~~~~

Bank b holds the components whose index has parity b. A bank is three 256x32
macros (base, d1 and d2, 24 of 32 bits used). A triangle of n components takes
ceil(n / 2) consecutive pairs of a ring of 256; component c of a triangle
based at pair p is in bank c mod 2 at address (p + c / 2) mod 256. The store
holds 16 triangles of 32 components or 64 of 8. Each bank has a two-entry
write queue, and reads have priority over writes because the lane schedule
is fixed once a descriptor is sent. Setup stalls while the queue of the bank
it writes is full.

Record store
~~~~~~~~~~~~

One 512-bit record is written per triangle, at the index of a 64-entry ring.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12:0, 25:13
     - qx_lo, qx_hi: first and last quad column of the clipped box
   * - 38:26, 51:39
     - qy_lo, qy_hi: first and last quad row
   * - 65:52, 79:66
     - sx_min, sx_max: scissor columns in pixels
   * - 93:80, 107:94
     - sy_min, sy_max: scissor rows in pixels
   * - 132:108, 157:133, 182:158
     - A0, A1, A2 (25-bit signed, normalized)
   * - 207:183, 232:208, 257:233
     - B0, B1, B2
   * - 306:258, 355:307, 404:356
     - C0, C1, C2 (49-bit signed)
   * - 407:405
     - top-left flag of edges 0, 1, 2
   * - 432:408
     - reciprocal significand Y (25 bits)
   * - 438:433
     - reciprocal exponent n (6 bits)
   * - 454:439
     - triangle ID
   * - 459:455
     - component count minus one
   * - 467:460
     - first coefficient pair
   * - 468
     - empty: culled, zero area or outside the scissor
   * - 511:469
     - zero

A read accepted at edge e is applied to the macros at that edge. ``rr_rdata``
loads at e + 1 and ``rr_rvalid`` is high in the cycle after. ``rr_ready`` is
low for the one cycle in between, and a write offered with an accepted read
waits.

Bit 405 + k is the top-left flag of edge k. The record of an empty triangle
holds its triangle ID, component count, first coefficient pair and the empty
bit, and every other field is zero.

Ordering rules
~~~~~~~~~~~~~~

Setup allocates a record entry and ceil(n / 2) coefficient pairs when both
header beats of a triangle leave the input buffer, and the header waits there
while either ring is short. It commits a triangle, by writing its record, once
``cw_idle`` has been high in a cycle after the last coefficient write of that
triangle was accepted. The coefficients of an empty triangle are written like
any other. The tile scan starts only
committed triangles, in order, so no lane reads a coefficient before it is
written. Every triangle, empty ones too, sends a retire marker behind its last
quad. When the marker passes the lane read stage, the triangle's record entry
and coefficient pairs are freed. An empty triangle's marker takes no lane
cycle.

Tile scan
---------

The scan visits the quads of the clipped box tile by tile. Tiles are 8x8
pixels (4x4 quads) aligned to multiples of 8. Tiles are visited in rows from
top to bottom and left to right within a row, and the quads of a tile in the
same order. One quad is tested per cycle. Covered quads leave in this order,
which is the order of the descriptors.

The edge values at fragment 0 of the first quad are built without a
multiplier, by Horner's rule on the bits of ``qx_lo`` and ``qy_lo``. Each of 14
steps doubles the fragment value that the two bits select, and a last step
adds C + 128 (A + B). From there every value is stepped by exact 50-bit
additions: 512 A along a row, 512 B down a row, and saved values at the first
quad of the next tile and of the next row of tiles. The four fragments add 0,
256 A, 256 B and 256 (A + B). Every value of the walk is an edge value at a
pixel centre no further than one quad beyond the box, so 50 bits hold it for
any box up to 8192 x 8192 quads. An empty record gives only a retire marker.
18 cycles pass from the last quad test of one triangle to the first of the
next. An uncovered quad takes one cycle, and a covered quad holds the walk
until the barycentric unit has taken its four fragments.

Issue and lane schedule
-----------------------

The coefficient read stream runs ahead of the lanes in component order across
quads. Each bank has a two-entry holding queue, so the first two components of
the next quad are read while the last ones of the current quad are in use.
``quad_valid`` rises one cycle before the current quad's last operand load,
once the next quad's weights are complete and its first two components are
held. A launcher that stays ready then takes a quad every 4n / LANES cycles.
``quad_ready`` low holds back only reads for a quad not yet transferred,
beyond its first two components. Reads for a transferred quad always run,
ahead of setup writes.

``tsi_issue`` keeps three queues. A quad enters a two-entry quad queue
(descriptor and weights) and a four-entry read queue (first pair and
component count). A retire marker enters a four-entry marker queue, tagged
with the number of quads taken before it, so markers never cost a read cycle.

The read stream issues one read per cycle. The request is registered in
``cr_valid``, the macro takes the address at the next edge, and the bank's
holding queue captures the data at the edge after that. A holding entry is
reserved from the request until the lanes release it, so a read is issued
only when its bank has a free entry or frees one in that cycle.

The descriptor and the weights of fragments 0 and 1 are loaded into the offer
registers in every cycle in which ``quad_valid`` could rise. The weights of
fragments 2 and 3 are loaded in the cycle after the transfer. The lanes read
the holding-queue heads and these registers directly. Component c is taken
in the two cycles that follow the first 2c cycles after the transfer, from
the head of bank c mod 2, which is released after its second cycle.

A quad of two or more components follows the previous one with no idle lane
cycle when its weights reach ``tsi_issue`` at least five cycles before the
lanes finish the previous quad and ``quad_ready`` stays high. One-component
quads are limited by the bank 0 holding queue to about one every three
cycles, which is above the rate of ``tsi_bary`` (four cycles per quad).

A marker is released once every quad taken before it has issued its last
read, and ``free_valid`` is high in the cycle after the macro takes that
address. ``lane_clk_en`` is high during a core reset, in every lane cycle and
for eight cycles after the last one, so that the last result leaves s8 before
the lane clock stops.

LANES = 4 is not supported by ``tsi_issue`` and ``tsi_vary_pack``, where an
assertion stops simulation. One component per cycle would need four
components held before the transfer and three-entry holding queues.

Latency
~~~~~~~

Let the descriptor transfer be at clock edge 0. Fragments 0 and 1 of component
0 enter lane stage s1 at edge 1 and fragments 2 and 3 at edge 2. The lane has
S stages, so the last result of the beat is in s{S} at edge S + 1. The varying
port register of ``tsi_vary_pack`` takes the whole beat, widened to FP32, at
edge S + 2, and the launcher samples the first beat at edge S + 3. Later beats
follow every 4 / LANES cycles in component order. The count is the same for
every quad because the lane schedule starts at the transfer and nothing can
hold it. The lane has eight stages, so the first beat is sampled at edge 11
at LANES = 2, against a requirement of at most 14.

Clocks and resets
-----------------

``clk`` (909 ps) clocks the whole datapath. ``ring_clk`` (4 ns, asynchronous
to ``clk``) clocks the ring node's ring side. Control state (valid bits,
pointers, counters, state machines, configuration and ring registers) has a
synchronous reset from ``tsi_reset_sync`` in its own domain, because ASAP7
scan flops have no asynchronous reset. Datapath registers have none.

A core reset alone (``rst_n`` low while ``ring_rst_n`` stays high) drops
every triangle, quad and varying in flight and holds ``tri_ready``,
``quad_valid`` and ``vary_valid`` low. When it ends, the core requests its
configuration from the ring side, which answers from a copy frozen at the
request; ``tri_ready`` rises only after the configuration is loaded. The first
beat accepted after a core reset is a header. Primitive assembly must be reset
with ``rst_n``, or abandon a triangle that it was sending.

A ring reset alone returns the ring registers to their defaults, holds
``ring_out_valid`` low and ignores ``ring_in_valid``. The core keeps running
and loads the default configuration through the same transfer at its next
triangle boundary.

Configuration
-------------

The ring side owns the registers listed in :doc:`interface`. Two four-phase
handshakes cross between the domains through ``tsi_sync``. In both, the ring
side raises the request and the core side follows it with an acknowledge one
cycle behind its synchronizer. The acknowledge flops have no reset, so a reset
of either domain leaves both sides in step.

The configuration transfer carries a copy of the registers, taken when the
request rises and held until the acknowledge has fallen. It starts when a
write to CONTROL, SCISSOR_X or SCISSOR_Y or a ring reset has left one pending,
or while ``cfg_loaded`` is 0. A core reset returns the shadow to the defaults
and clears ``cfg_loaded`` until the next transfer. The shadow may change at
any cycle, and the front end takes a triangle's configuration when it accepts
the header.

The snapshot transfer runs without pause. At each rising request the core
copies its counters, ``cfg_loaded`` and ``busy``, and the ring loads the copy
when the acknowledge rises, so a ring read never waits on the core.

Test
----

Every flop is a scan flop (SDFH, inverting), stitched by location within one
clock domain, so no chain crosses between ``clk`` and ``ring_clk``. Scan shift
runs at 10 ns on both clocks with ``scan_en`` held at 1. Clock gates take
``scan_en`` as their test enable.
