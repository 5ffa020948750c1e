==========================
S1: first synthesis counts
==========================

Both levels were synthesized with the ORFS flow (``make mfd_slice-synth``,
``make mfd_top-synth``) as soon as the full RTL existed. Counts exclude
buffers and tie cells (``flow/common/count_cells.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Measured
     - Locked ceiling
   * - ``mfd_slice``
     - 16,000
     - 23,459
     - 32,000
   * - ``mfd_top`` own logic, CAND_DEPTH 16
     - 15,000
     - 22,459
     - 30,000
   * - ``mfd_top`` own logic, CAND_DEPTH 8
     - 15,000
     - 16,670
     - 30,000

The candidate list costs about 720 cells an entry: each entry compares its
key and its delay distance against the new candidate in the same cycle.
CAND_DEPTH was therefore set to 8, the accepted value nearest the 15,000
estimate. The top stays about 11% over it, mainly because of the
suppression comparators and the replica write FIFO in ``ahb_regs``.

The slice is 47% over its estimate. Its cells go to the transform's
butterfly multipliers, which are split into byte-wide partial products to
meet 118 MHz, the twiddle ROM, the three multipliers of the spectrum product
and the pipelined exact square root of the magnitude unit. None of this is
padding, and no function was cut to reach the estimate. The later RTL
(``d6ed355``) synthesizes to 22,933 slice cells and 16,444 top cells.
