r01: first full synthesis
=========================

The first synthesis of the whole design (ORFS synthesis with the settings of
``flow/config.mk``, hierarchical, SS libraries) gave 88,458 cells, the eight
macros and twelve clock gates among them, and 11,332 um2 of standard cells.
The architecture estimated about 51,000 cells and 8,000 um2.

.. list-table:: Cells per unit
   :header-rows: 1

   * - unit
     - cells
     - estimate
   * - ``tsi_lane`` (two, with their shifters)
     - 26,414
     - 12,000
   * - ``tsi_setup_edge``
     - 14,056
     - 7,000
   * - ``tsi_tile_scan``
     - 12,907
     - 8,000
   * - ``tsi_bary``
     - 7,977
     - 5,000
   * - ``tsi_setup_rcp``
     - 6,223
     - 4,000
   * - ``tsi_issue``
     - 5,827
     - 4,000
   * - ``tsi_setup_attr``
     - 5,298
     - 4,000
   * - ``tsi_ring_node``
     - 3,067
     - 2,000
   * - ``tsi_record_store``
     - 2,185
     - 500
   * - ``tsi_input``
     - 1,860
     - 1,500
   * - ``tsi_coef_store``
     - 1,668
     - 1,500
   * - ``tsi_vary_pack``
     - 671
     - 1,000
   * - ``tsi_alloc``
     - 269
     - 1,000

The lanes grew most. The exact three-term sum needs a 105-bit window with
three alignment and normalization shifters, a magnitude compare for the far
case and clone registers for fan-out, where the estimate assumed a plain
90-bit adder. Edge setup and the tile scan carry 50-bit exact arithmetic in
every stage.

LANES stays at 2. It is the smallest count that meets the throughput, and
the count nearest 50,000 cells; LANES = 4 would add about 27,000 cells and is
not supported by the issue unit. The locked size of 100,000 cells holds.
