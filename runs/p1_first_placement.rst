======================================
P1: first placement of both levels
======================================

The first run took both levels through floorplan, scan replacement, power
grid, pins, global placement and repair (``make all``), on the RTL before
``7c868b8`` with CAND_DEPTH 16 at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Hold before the tree (ns)
     - Utilization
   * - ``mfd_slice``
     - +0.08
     - 0.00
     - -0.71
     - 55.2%
   * - ``mfd_top``
     - +0.36
     - 0.00
     - -0.32
     - 71% (slices count as macros)

Diagnosis
---------

The slice floorplan sized the core for 52% of the synthesized area with
scan flops counted. Placement repair then added buffers and upsized cells,
so the placed slice ended at 55.2% and failed the utilization target::

    FAIL mfd_slice utilization          55.2% of 1314252 um2
        utilization 55.2% is above 52.0%

The standard-cell area grew by 14% between the floorplan and the repaired
placement. The slice's worst setup path was the ``rst_n`` budget through the
reset tree to recovery checks in ``u_mag`` (+0.08 ns). The hold misses are on
the two-port banks' ``B_DIN`` pins, which the SRAM clock lead of the clock
tree is meant to cover.

Fix
---

``flow/mfd_slice/floorplan.tcl`` now sizes the core for the repaired cell
area (``repair_growth`` 1.15). The core grew from 1,727 to 1,841 um in height.
The result is run P2.
