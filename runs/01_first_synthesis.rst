First synthesis and the bin count
=================================

The whole RTL at eight bins was synthesized flat at the slow corner with the
synthesis script in tools/, and once more with the hierarchy kept to count
cells per module. Registers were kept as written, so that the register-level
comparison with the RTL can follow them.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Plan
   * - ``acq_predictor`` with multiplier and divider
     - 14,077
     - 6,500
   * - ``acq_correlator``
     - 7,447
     - 7,000
   * - ``acq_dft``
     - 4,556
     - 4,000
   * - ``acq_bin_lane``, eight copies
     - 17,416 (2,163 to 2,197 each)
     - 13,000 with the peak
   * - ``acq_peak``
     - 2,317
     -
   * - ``acq_nco`` with its table
     - 3,672
     - 3,000
   * - ``acq_control``
     - 2,271
     - 700
   * - ``acq_registers`` and ``acq_ring``
     - 2,497
     - 1,500
   * - ``acq_capture``
     - 1,603
     - 800
   * - wrappers, synchronizers, top
     - 623
     -
   * - total (hierarchical)
     - 56,479
     - 36,000

The flat netlist has 55,825 cells, of which 2,257 are buffers and 2 are
ties, and 11,221 flip-flops. Its cell area is 972,079 um2, or 1,135,765 um2
with every flip-flop at the size of its scan twin. The synthesis estimate of
the worst slack at 7.30 ns was -0.96 ns, on a lane's window offset compare and
on a lane's squarer; both met after placement (see the first placement
record).

Bin count
---------

The plan sets ``BINS`` to the value that makes the sum of the relative errors
in cells (against 30,500) and in macros (against 14) smallest. One bin costs a
lane (about 2,180 cells), its share of the DFT's output stage (about 200) and
its share of the peak logic (about 290), so about 2,670 cells. With that cost
the sum of the errors is:

.. list-table::
   :header-rows: 1

   * - ``BINS``
     - Cells
     - Macros
     - Sum of relative errors
   * - 8
     - 55,825
     - 14
     - 0.830
   * - 7
     - 53,155
     - 13
     - 0.814
   * - 6
     - 50,485
     - 12
     - 0.798
   * - 5
     - 47,815
     - 11
     - 0.782
   * - 4
     - 45,145
     - 10
     - 0.766

Taken alone, the rule picks four bins, because a bin costs more than
30,500 / 14 = 2,179 cells, the point at which one bin's share of the cell
error equals its share of the macro error. ``BINS`` stays 8 all the same.
The requirements, which rule over the plan, give the block 14 SRAM macros in
both revisions and the floorplan of four macro rows, and they place the final
revision in the base outline with every pin in place. Four bins would also
halve the frequency range of one search. The rule's outcome and the cell
count, 83% above the requirements' estimate of 30,500, are listed as open
items. The largest excess is the predictor, whose register file with three
read ports and 128 snapshot capture registers costs about 7,500 cells more
than planned.
