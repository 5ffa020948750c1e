=================================================
T5 and T6: TopMetal1 tracks and the top's routing
=================================================

T4's detailed route at the top stopped improving at about 1,400 violations.
These runs looked for the cause on scratch copies of T4's repaired database
(``4_3_repair.odb``, commit d08b845 flow, J3's slice views for timing), at 8
threads. T6 placed the top again from K1's pins. None of them was extracted,
taken through the ECO stage or signed off.

Cause
=====

By layer, T4's violations were not where the global routes had overflowed.
After round 7 the router printed::

   [INFO DRT-0199]   Number of violations = 1414.
   Viol/Layer      Metal4   Via4 Metal5 To..a1 To..l1
   Cut Spacing          0      2      0      1      0
   Metal Spacing       15      0     32      0    651
   Short              170      0     60      0    483

About 1,100 of them were on TopMetal1 (``To..l1``), where the global routes
had an overflow of 10. In round 0 TopMetal1 had 129; they grew as the router
moved wires up from Metal5. Every one lay over the eastern replica pair
(x = 2,600 to 3,400 um, y = 400 to 700 um), between the clock branches of
the candidate list's slots and signal nets.

The kit gives TopMetal1 a pitch of 2.28 um, but a width of 1.64 um and a
spacing of 1.64 um. Two wires on neighbouring tracks therefore break the
spacing rule, and the router can use at most every other track, 4.56 um
apart. The global router counted every track. Over the banks, where
TopMetal1 is the only upright layer, it booked about 70% more TopMetal1
than the detailed router could lay.

Fix
===

The top's floorplan now lays TopMetal1 tracks 3.28 um apart
(``flow/mfd_top/floorplan.tcl``). A 7.2 um global cell then holds two of
them, and the global router's reserve of 0.15 rounded that down to one, so
TopMetal1 has no reserve at the top (``flow/common/grt_setup.tcl``). The
slice routes no signal on TopMetal1 and is unchanged.

.. list-table:: Global routes on T4's repaired database
   :header-rows: 1

   * - Run
     - TopMetal1 tracks, reserve, rounds
     - Overflow
     - TopMetal1 demand
   * - T4
     - 2.28 um, 0.15, 5
     - 231 (Metal5 134, Metal3 65)
     - 10,083
   * - T5a
     - 3.28 um, 0.15, 5
     - 640 (Metal4 295, Metal5 132, Metal2 97, TopMetal1 63)
     - 8,714
   * - T5b
     - 3.28 um, 0.15, 50
     - 335 (Metal5 214, Metal3 116)
     - 297
   * - T5c
     - 3.28 um, 0, 20
     - 378 (Metal5 228, Metal3 121)
     - 1,796
   * - T5d
     - 3.28 um, 0, 5 (committed)
     - 202 (Metal5 124, Metal3 53)
     - 10,102

With more rounds (T5b, T5c) the global router took nearly every net off
TopMetal1 and around the banks, which moved the overflow onto horizontal
edges. T5d was taken through detailed routing.

.. list-table:: Detailed route, violations after each round
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 3
     - 5
     - 7
     - 8
   * - T4
     - 19,446
     - 3,648
     - 1,751
     - 1,555
     - 1,414
     - 1,365
   * - T5d
     - 18,906
     - 2,647
     - 468
     - 289
     - 232
     - 229

T5d was stopped after round 8. Of its 229 violations, 169 are TopMetal1
shorts and spacing errors, all over replica bank 3 (x = 3,000 to 3,400 um),
and 53 are Metal5 shorts at the banks' north edge. Over bank 3 more nets
cross the row than TopMetal1 holds between its power straps: 205 nets cross
the eastern pair on TopMetal1, 59 of them clock branches of the candidate
list, whose slots stand on both sides of the row.

Candidate list south of the banks (T6)
======================================

T6 held the candidate list's registers and clock gates south of the replica
bank row during global placement, between the east edges of the second and
the fourth bank, with T5d's routing settings. The change was reviewed
against the specification and the changed plan alone, and accepted on
conditions that included no TopMetal1 overflow over the eastern pair and
the timing of each candidate's insertion.

.. list-table::
   :header-rows: 1

   * - Figure
     - T4 (T5d for routes)
     - T6
   * - After repair, WNS / TNS (ns)
     - -0.02 / -0.14
     - -0.74 / -2.30
   * - Global-route overflow
     - 202
     - 628 (Metal4 194, Metal5 187, TopMetal1 131)
   * - TopMetal1 demand
     - 10,102
     - 18,891
   * - Global-route wire demand, all layers
     - 438,821
     - 558,604

T6's worst path is the reset to ``u_slice1/rst_n``: the reset synchronizer
moved west to x = 1,701 um, out of the region, and its path rose through
the middle gap. The region was not kept, and the placer places the
candidate list freely again.

Not checked
===========

The committed setting was not run in detail on a new placement before the
build from a clean checkout; T5d reused T4's placement and clock trees. No
run here reached the ECO stage, and the TopMetal1 errors over bank 3 are
still open.
