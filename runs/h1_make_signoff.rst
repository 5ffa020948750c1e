==========================================
H1: make signoff from a clean checkout
==========================================

H1 is the first ``make signoff`` from a clean clone, at commit f30ee54, with
``THREADS=8``. It built both levels from the committed files (synthesis to
GDS, the slice's shape view and abstract), ran ``signoff run --record`` on
the slice and on the top in every mode, then flat timing, the targets of the
final layouts, the scan shift through all 60 chains, the four-state reset
check and the replica latency check. The flow scripts are those of run E1,
and every figure of both levels came out equal to E1's: the same hold
buffers (301 in the slice, 697 at the top) and router violations (44 and
3), the slice's sign-off figures to the last digit (``runs/signoff.csv``),
and the top's as far as E1's unfinished run had printed them. The layouts
of E1, which had been built stage by stage, are therefore reproduced by the
make rules.

It took 3 h 20 min. The slice was routed while the top was placed from the
slice's shape view, and the slice was signed off while the top was routed.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice synthesis to pins, shape view
     - 2 min
     - pass
   * - slice layout and abstract; top placement beside it
     - 45 min
     - pass
   * - top layout; slice ``signoff run`` beside it
     - 70 min; 31 min
     - pass; SIGNOFF OPEN (every miss on ``signoff/pending``)
   * - top ``signoff run``
     - 75 min
     - SIGNOFF FAIL (drc)
   * - flat timing
     - 5 min
     - FLAT TIMING FAIL
   * - targets of both final layouts, scan shift, reset, replica latency
     - 4 min
     - pass

Top sign-off
============

Without the kit's extra rules (``decks.extra_rules = false``, as a release of
over 10,000 cells runs it), the top's DRC finished in 75 minutes and failed
one rule::

    FAIL  drc          3 of 4 items passed, 4471 s
            fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid:
            metal1_pin layer is Offgrid (All features are on a drawing grid
            of 5 nm)' at (2966.28, 884.70) in mfd_top, ...

Every one of the 2,048 markers lies inside the outline of a slice's spectrum
store, the kit's ``RM_IHPSG13_1P_512x32_c2_bm_bist``; the first ones are
Metal1 pin shapes of its ``RM_IHPSG13_1P_BLDRV`` cells. signoff takes a kit
macro as a black box where the top places it (the top's own 512x64 banks),
but not inside a hardened block, and the slice's own run passes DRC with
its SRAMs as black boxes. This is listed as a ``tool:`` row in
``signoff/pending``. ``make offgrid-check`` (``scripts/offgrid_check.py``)
stands in for the rule: it reads the top's GDS and finds 3,126,461 Metal1
pin shapes outside the kit's SRAMs, none off the 5 nm grid, and 4,096 off
the grid inside them, which it does not judge. With one off-grid shape added
to the top cell (``make offgrid-selftest``) it fails.

The other misses of both levels are E1's, as listed in ``signoff/pending``
at f30ee54: slice setup -3.84 ns, recovery -0.40 ns, routing and LVS shorts
at the lower bank, port skew 0.58 ns, slew and capacitance; top setup
-1.41 ns, hold -0.023 ns, clock slew at typical and port skew, input slew of
``u_surf_bank1`` and a clock buffer at fanout 9; the top's LVS and the check
``levels`` wait for a clean slice.

Flat timing
===========

::

    FAIL func slow flat: setup slack -3.843 ns, 463 failing endpoints
    FAIL func slow flat: hold slack -0.228 ns, 34 failing endpoints
    FAIL func fast flat: hold slack -0.108 ns, 125 failing endpoints
    FLAG slice budget: func res_data (output): hold slack slow, hold slack fast
    FLAG slice budget: func scan_in (input): setup outside slow, setup slack slow
    FLAG slice budget: shift rst_n (input): setup slack slow
    FLAT TIMING FAIL

The mbist mode repeats the functional figures; shift repeats the hold
figures and meets setup. The slice budget flags are those of E1.

Not run
=======

The kit's extra DRC rules at the top, the density rules, and the kit's
antenna deck beyond signoff's own antenna check were not run.
