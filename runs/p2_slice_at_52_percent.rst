=================================
P2: slice sized for 52% placed
=================================

Run P2 repeats P1 (``make all`` on ``d6ed355``) with the slice core sized for
the repaired cell area, CAND_DEPTH 8 at the top, and the signal layers of
each level set in every stage. It took 12 minutes on 8 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS (ns)
     - TNS (ns)
     - Hold before the tree (ns)
     - Utilization
     - Die (um)
   * - ``mfd_slice``
     - P1
     - +0.08
     - 0.00
     - -0.71
     - 55.2%
     - 770.4 x 1,742.6
   * - ``mfd_slice``
     - P2
     - +0.63
     - 0.00
     - -0.70
     - 51.8%
     - 770.4 x 1,856.0
   * - ``mfd_top``
     - P1
     - +0.36
     - 0.00
     - -0.32
     - 71.0%
     - 3,816.0 x 2,543.9
   * - ``mfd_top``
     - P2
     - +0.13
     - 0.00
     - -0.46
     - 68.4%
     - 3,985.9 x 2,657.3

The taller slice moved the top's outline, which is derived from the slice
row and the band at 1.5:1. The flow check passed in all three modes at both
levels, and both targets checks passed::

    pass mfd_slice utilization          51.8% of 1400526 um2
    pass mfd_top   channels             widths 30.24 30.24 30.24 um
    pass mfd_top   keep-out             200.0 200.0 um at the northeast corner
    pass mfd_top   scan chains          4820 scan flops in 12 chains, at most 402 each

``signoff run --early`` gave SIGNOFF PARTIAL at both levels, with lock, sdc,
constrained and exceptions passing (29 and 30 sdc items).

Notes
-----

The top's setup slack fell from +0.36 to +0.13 ns because the band and the
slice row moved apart by the slice's extra 113 um, which lengthened the
broadcast and result routes. The top's logic still clusters in the middle of
the band, and the east strip meant for the candidate list and refinement is
almost empty. Hold was not repaired in this run. Scan chains are not
stitched, so the scan data pins are open and the shift-mode figures cover
only the scan enable and the functional paths.
