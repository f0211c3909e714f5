r04: fan-out and stage balance after the re-cut
===============================================

Runs r02 and r03 failed the fan-out and stage-balance checks of the lane and
the barycentric unit. The RTL of 47ccf95 changes them as follows, and r04
placed it with the flow unchanged.

- Each lane gets its own two register copies of the bank and weight-pair
  selects, one for the exponent fields, which start the longest path of s1,
  and one for the rest. The select tree of s1 fell from about 275 ps to 190.
- The term-order flags, alignment amounts and row controls of s2 to s4 are
  cloned per slice of the 105-bit window, each copy in its own kept block.
  The alignment shifters take the amount and its complement from separate
  registers and are built one instance per level, because synthesis merged
  the levels of a single instance.
- The normalization shift by 64 moves into s6.
- The barycentric unit's s3 adds the rounding half-ulp for both positions of
  the leading one and forms the first carry level of each final add, so s4
  only completes the adds.

.. code-block:: none

   check_fanout: largest register fan-out in lane: 24, in bary: 22
   lane s1 113.9  s2 200.9  s3 201.4  s4 138.2  s5 166.0  s6 150.9  s7 151.8  s8 278.2 ps
   lane spread 164.4 ps (window 80 ps)
   bary s1 119.8  s2 77.3  s3 127.5  s4 119.5 ps
   bary spread 50.2 ps (window 80 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r03
     - r04
   * - registers over 32 sinks
     - 90
     - 34
     - 0
   * - lane stage spread
     - 148.6 ps
     - 223.8 ps
     - 164.4 ps
   * - barycentric stage spread
     - 125.9 ps
     - 57.7 ps
     - 50.2 ps
   * - setup WNS at SS, ideal clocks
     - +0.1 ps
     - +1.1 ps
     - +13.6 ps
   * - area
     - 17,445 um2
     - 17,439 um2
     - 17,268 um2

The lane still misses. s8 moved from 153 to 278 ps between r03 and r04 with
its logic unchanged: its path is the rounding carry and then the saturate and
flush selects, each driving 23 result bits, and the slack follows how
synthesis sizes those nets. s1 remains the worst stage, with the zero
clearing of the exponents in front of their adder. The next cut moves the
last normalization level into s8 and adds the exponents beside the zero
detect.

The run was made in a copy of the repository, so its databases are not in
the main build folder. Not checked: clock tree, routing, hold after the tree,
and the scan shift simulation on this netlist.
