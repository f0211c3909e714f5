r05: lane re-cut for stage balance
==================================

After r04 the lane's stages spread over 164.4 ps. s1 was the worst stage,
because the exponent-zero clearing sat in front of the scale adder, and s8
was the best one and unstable, because a late rounding carry drove the
saturate and flush selects of 23 result bits. The RTL of 364bdd0 changes
the cut:

- s1 takes the differences of the raw scales, and s2 corrects the order
  flags for zero terms from four copies of the zero flags;
- s6 registers the leading-zero count at 32-bit groups, s7 finishes the count
  and normalizes by 32, 16, 8 and 4 and prepares the saturate and flush
  choices, and s8 normalizes by 2 and 1 and rounds, so that a late carry only
  picks between prepared flags.

.. code-block:: none

   lane s1 133.5  s2 130.6  s3 215.2  s4 151.1  s5 138.8  s6 175.3  s7 114.1  s8 186.7 ps
   lane spread 101.0 ps (window 80 ps)
   bary s1 144.8  s2 102.9  s3 115.8  s4 120.7 ps
   bary spread 41.9 ps (window 80 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - lane stage spread
     - 164.4 ps
     - 101.0 ps
   * - barycentric stage spread
     - 50.2 ps
     - 41.9 ps
   * - largest lane register fan-out
     - 24
     - 24
   * - synthesized cells
     - about 88,500
     - 85,959
   * - setup WNS at SS, ideal clocks
     - +13.6 ps
     - +1.4 ps

An intermediate version (not kept) also moved the shift by 4 into s8, which
made s8 the worst stage at 99.5 ps with a spread of 105.1 ps. Stages whose
logic did not change moved by up to 40 ps between runs (s5: 166, 179 and
139 ps), so a run-to-run noise of that size sits inside the 80 ps window.

Still open: s7 is now the worst stage (an inverter of the upper-zero flag
driving 12 loads ahead of the exponent subtraction), and s3 sets the top of
the window with its logic unchanged. Next: a separate copy of the zero flags
for the exponent path in s7, and more select copies in the issue unit for the
start of s1. The run was made in a copy of the repository; the routed check
was not run.
