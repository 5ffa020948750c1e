==========================
Soyoka-MFD specification
==========================

Soyoka-MFD is a four-element matched-filter detector for a USBL tracking
receiver, built in IHP SG13G2 at 118 MHz. For every 1,024-point overlap-save
block it correlates each hydrophone element's spectrum with replica spectra
of an HFM pulse at eight Doppler scales, sums the four element magnitudes into
a scale-delay surface, keeps the strongest peaks in a sorted candidate list and
reports the fractional scale and delay of each peak to the bearing processor.

The top level, ``mfd_top``, holds four instances of one hardened partition,
``mfd_slice``, one for each element (``u_slice0`` to ``u_slice3`` from west
to east), and 18 SRAM macros in all. The plan put the design at about 79,000
cells, and the first synthesis gave about 110,500 (see Units). Figures in
this document marked *plan* are estimates made before layout. Figures marked
*measured* name the testbench run or flow run that gave them, and later
measurements are kept with the run records.

The ports, registers and the outcome of every pair of requests that can meet
are specified in *Interface* (``interface.rst``).


Data flow
=========

The receiver's transform block sends the 512 in-band bins of each block on
the spectrum link, one bin a beat, with 16-bit I and Q for each of the four
elements. ``spec_rx`` frames the block on ``spec_last`` and writes bin k of
element e into the spectrum store of slice e at address k.

When a block has been received, ``top_seq`` runs the eight scales. For each
scale it starts all four slices on the same edge, and ``rep_bcast`` reads that
scale's replica and broadcasts it to the four slices, one bin a cycle. Each
slice multiplies its stored spectrum by the conjugate replica, runs a
1,024-point inverse transform, and returns the complex correlation and its
magnitude for each of the 512 valid delays in natural order. ``mag_accum``
sums the four magnitudes, writes the result into the scale-delay surface and
sends the delays that qualify (see Qualification) to the candidate list. After scale 7,
``refine`` fits parabolas on the surface around each candidate and sends the
report on the report link.

Software loads the replica spectra of the eight scales over AHB-Lite on the
fabric clock ``hclk``. Everything else runs on the main clock ``clk``.


Block schedule
==============

A block starts when all four of these hold:

* a good block (512 beats with ``spec_last`` on the 512th) has been received
  and has not started yet,
* ``top_seq`` is idle, that is, refinement of the previous block has handed
  its last report word to the report transmitter,
* the replica write FIFO and its output register are empty,
* MBIST is not busy.

The threshold, the suppression window and the dropped-block count are latched
at the block start, and the candidate list is cleared. The eight scales then
run in lockstep in all four slices. ``top_seq`` starts a scale with one
``ctl_start`` pulse to every slice. The slice registers ``ctl_start`` at its
boundary before its sequencer, so ``ctl_busy`` rises one edge after the slice
has taken the pulse. ``top_seq`` therefore ends a scale only after it has seen
the registered OR of the four ``ctl_busy`` flags rise and then fall. The
slices take the next ``ctl_start`` four edges after their ``ctl_busy`` has
fallen, so scales start 5,145 cycles apart. Each slice does three phases in
its two IFFT banks. The edges are counted from S, the edge at which the slices
take ``ctl_start``.

.. list-table:: Cycle budget (as built)
   :header-rows: 1
   :widths: 18 57 25

   * - Phase
     - Work
     - Cycles
   * - multiply
     - read bins 0 to 511 at edges S+3 to S+514, multiply by the conjugate
       replica, do stage 0 and write 1,024 words, up to the last stage 0
       butterfly at S+517
     - 518
   * - transform
     - stages 1 to 8 in place, 512 butterflies each, one a cycle
     - 4,096
   * - readout
     - stage 9 folded into the read of the 512 delays, magnitude, results at
       the slice pins at S+4630 to S+5141
     - 528
   * - one scale
     - from the ``ctl_start`` edge to the last result, measured
       (SCALE_CYCLES, bench run ``workload``)
     - 5,142 (limit 6,400)
   * - one block
     - from the first accepted beat to the last report word, measured
       (bench run ``workload``, four candidates a block)
     - 41,814 (limit 52,000)

A block is therefore made of the 512 beats, 41,157 cycles of scales, a few
cycles of start and accumulator drain, and refinement. The block figure is
counted at full rate and without back-pressure, from the edge that takes the
block's first beat to the edge that takes its last report word. The scale
figure counts edge S as one, up to the edge that takes the last result into
the top's input register (S+5141). The receiver delivers a block every 60,000 cycles (508 us), so the
slices are idle for about 18,800 cycles a block.

The transform stages follow each other without a pipeline drain. With the
butterflies of every stage in natural order, a word is read at least 250
cycles after the previous stage wrote it (42 cycles for the readout), which is
far longer than the butterfly pipeline.

Refinement takes 34 cycles a candidate plus 2, or 3 cycles for a block
without candidates (see Refinement). A full list of
eight candidates adds 274 cycles, and even the largest depth allowed, 24,
would add only 818, so the candidate-list depth has no effect on throughput.

The spectrum stores are released when the scale timer of scale 7 reaches 520
cycles from its ``ctl_start``, after the last multiply-phase read at S+514.
The next block can then be received while the current one finishes, and its
first write reaches a store at S+524 at the earliest. What a stall on
``rpt_ready`` holds back is given in *Interface* (Report timing).


Units
=====

.. list-table:: Slice units (``mfd_slice``)
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``slice_ctrl``
     - phase sequencer, started by ``ctl_start`` from the slice input
       register, at a fixed offset to the replica stream
   * - ``spec_store``
     - the element's spectrum, one 512x32 single-port macro, written from
       ``spw_*`` and read once a scale
   * - ``spec_mult``
     - pipelined complex product of spectrum and conjugate replica with three
       multipliers, rounded and saturated to 16-bit I and Q
   * - ``fft_engine``
     - 1,024-point inverse radix-2 transform in place in two 512x32 two-port
       banks, with stage 0 fed by the multiplier and stage 9 folded into the
       readout, a quarter-wave twiddle ROM in logic (``twiddle_rom``,
       generated) and one half scaling per stage
   * - ``mag_unit``
     - exact integer square root of I^2 + Q^2, two result bits a stage, and
       the result register
   * - ``slice_bist``
     - BIST collar of the three slice macros

Word i of the transform (i = 0 to 1023) is stored in the bank given by the
parity of i, at row i >> 1. The two words of a butterfly differ in one bit, so
they always sit in different banks. Each butterfly reads its two words on the
A ports and writes its two results on the B ports, which uses exactly the two
read and two write ports of the two banks.

.. list-table:: Top units (``mfd_top``)
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``spec_rx``
     - spectrum link receiver, framing on ``spec_last``, split of each beat
       into the four ``spw_*`` streams
   * - ``top_seq``
     - block and scale scheduler
   * - ``bank_xbar``
     - scale-bank crossbar, with the output register of each bank followed by
       the client multiplexers
   * - ``rep_bcast``
     - reads the replica bank of the current scale and drives ``rep_*`` to
       all four slices
   * - ``mag_accum``
     - sums the four magnitudes, writes the surface, qualifies local maxima
   * - ``cand_list``
     - sorted candidate list with suppression, depth ``CAND_DEPTH``
   * - ``refine``
     - reads the surface around each candidate, fits parabolas with the
       sequential divider ``frac_divider``, builds the report words
   * - ``rpt_tx``
     - report link transmitter with registered outputs and a skid register
   * - ``ahb_regs``
     - AHB-Lite slave, registers, replica write FIFO (``async_fifo``), and
       the handshakes (``handshake_sync``) and synchronizers between the
       clock domains
   * - ``mbist_ctrl``
     - March controller for all 18 macros and its command bus
   * - ``top_bist``
     - BIST collar of the six top macros

``CAND_DEPTH`` is a parameter of ``mfd_top`` and may take any value from 8
to 24. It was set after the first synthesis to the accepted value that brings
the top's own logic nearest the 15,000-cell estimate, which is 8.

.. list-table:: Logic cells at the first synthesis (measured, flow runs
   ``mfd_slice`` and ``mfd_top`` synthesis, without buffers)
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - Plan
     - Measured
   * - ``mfd_slice``
     - 16,000
     - 23,459
   * - ``mfd_top`` own logic, ``CAND_DEPTH`` 16
     - 15,000
     - 22,459
   * - ``mfd_top`` own logic, ``CAND_DEPTH`` 8
     - 15,000
     - 16,670

The slice is larger than its estimate because of the transform's butterfly
multipliers and twiddle ROM, the spectrum multiplier and the exact square
root. Both levels stay well below their ceilings (see Targets).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 38 10 22

   * - Instances
     - Macro
     - Count
     - Size (um)
   * - ``u_spec_store`` (slice)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4
     - 416.64 x 191.34
   * - ``u_fft_bank0``, ``u_fft_bank1`` (slice)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 685.49 x 219.77
   * - ``u_rep_bank0`` to ``u_rep_bank3`` (top)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784.48 x 191.34
   * - ``u_surf_bank0``, ``u_surf_bank1`` (top)
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34

Every macro sits behind a wrapper (``sram_512x32_1p``, ``sram_512x32_2p``,
``sram_512x64_1p``) that ties the ``*_DLY`` pins to 1 and the BIST clock to
``clk``. Read data goes straight into a register beside the macro pins, with
no multiplexer or test logic in front of it, because the macros' clock to
output takes 6.4 to 6.9 ns of the 8.474 ns period at the slow corner. A read
sampled at edge t is in that register after edge t+1.

Replica bank b holds scales 2b and 2b+1. Address k holds bin k of scale 2b in
bits 31:0 and of scale 2b+1 in bits 63:32. Surface bank 0 holds scales 0 to 3
and bank 1 scales 4 to 7. Address d holds the surface value of scale s at
delay d in lane s mod 4 (bits 16(s mod 4)+15 to 16(s mod 4)), written with
the bit mask, so no read-modify-write is needed. One read of both surface banks at address d
gives all eight scales at that delay.

A replica read reaches the multiplier in exactly four cycles, through the bank
output register, the crossbar register, the slice input register and the
multiplier input register. One crossbar register drives ``rep_valid`` and
``rep_data`` to all four slices. An assertion at each level checks its part.
Replica bin k is read from its bank at edge S+1+k and meets spectrum bin k in
the multiplier input register at edge S+5+k.

A refinement read sampled by the surface banks at edge t reaches ``refine``
at edge t+3, through the bank output register and the crossbar register.


Fixed-point formats
===================

Complex words are 32 bits, I in bits 15:0 and Q in bits 31:16, both signed.
The reference model and the RTL agree bit for bit. Two functions are used::

   rnd(x, n) = (x + 2^(n-1)) >>> n         arithmetic shift, round half up
   sat16(x)  = x clamped to [-32768, 32767]

Product
-------

The slice multiplies spectrum S = (sr, si) by the conjugate of replica
R = (rr, ri)::

   pr = sat16(rnd(sr*rr + si*ri, 15))
   pi = sat16(rnd(si*rr - sr*ri, 15))

The sum of two products needs 33 bits. Note that the product of
-32768 - j32768 and its own conjugate gives pr = 2^31 before rounding, which
saturates to 32,767 and must not wrap. The slice forms both sums with three
multipliers, as rr(sr + si) - si(rr - ri) and rr(sr + si) - sr(rr + ri).
These are exact, so the rounding is the same.

Inverse transform
-----------------

The transform input is X[k] = P[k] for k = 0 to 511 and zero for k = 512 to
1023. Twiddle q (q = 0 to 511) is::

   wr[q] = rne(32767 * cos(2*pi*q/1024))
   wi[q] = rne(32767 * sin(2*pi*q/1024))

where rne rounds half away from zero, with a positive exponent because the
transform is inverse. Ten decimation-in-frequency stages s = 0 to 9 run in
place over x[0..1023], with half = 512 >> s. For every i with
(i & half) = 0, j = i + half and q = (i & (half-1)) << s::

   x[i] = ((ar + br + 1) >>> 1, (ai + bi + 1) >>> 1)
   dr = ar - br,  di = ai - bi                          17 bits
   x[j] = (sat16(rnd(dr*wr[q] - di*wi[q], 16)),
           sat16(rnd(dr*wi[q] + di*wr[q], 16)))

Each stage scales by one half, so the ten stages give the 1/1024 of the
inverse transform. Stage 0 is done in the multiply phase, where b is zero.
The output at delay n = 0 to 511 is y[n] = x[bitrev10(n)]. Delays 512 to
1023 are the overlap-save wrap and are discarded.

Only the even outputs of stage 9 are needed, because bitrev10(n) is even for
every n below 512. They are the upper outputs, (a + b + 1) >>> 1, and their
two inputs share row bitrev9(n) in the two banks. Stage 9 is therefore folded
into the readout, which reads both banks at that row and forms the sum.

The twiddle ROM holds q = 0 to 255. For q = 256 to 511 the engine uses
W(q) = j W(q-256), that is wr[q] = -wi[q-256] and wi[q] = wr[q-256], which
gives the same values because rne is symmetric about zero.

Magnitude
---------

The magnitude is m = floor(sqrt(I^2 + Q^2)), an exact integer square root,
unsigned 16 bits.

Surface value
-------------

For scale s and delay d the four element magnitudes are summed in 18 bits and
stored as::

   key = min(65535, (m0 + m1 + m2 + m3 + 1) >> 1)

The same 16-bit value is the candidate key, the input of the local-maximum
test and every point of the fits.

The bound that makes this value safe is derived as follows.

#. After saturation each product component lies in [-32768, 32767], so
   \|P[k]\| <= 32768 * sqrt(2) = 46,341.
#. Each stage halves its inputs. The upper output is (a + b)/2, and the lower
   output is (a - b)W/2^16 with \|W\| < 32768, so it is at most
   \|a - b\|/2. After stage s every value is a sum over 2^(s+1) inputs scaled
   by 2^-(s+1), and at most half of those inputs are non-zero. Every value
   therefore stays within 512 * 46,341 / 1024 = 23,170.5 plus rounding.
#. Each stage adds at most one half per component of rounding, about 0.71 in
   magnitude, and the later stages halve it again, so the total is below
   1.42. The magnitude is therefore m <= 23,171, and the butterfly
   saturation is never reached.
#. The four-element sum is at most 92,684. It does not fit the 16-bit lane,
   which is why it is rounded and shifted right one bit.
#. The stored value is at most 46,342. Saturation at 65,535 is never reached
   for any input, but it is kept because it costs one comparator.

In the reference model a coherent worst case, with every product bin at
-32767 - j32768, gives m = 23,169 at delay 0.


Qualification
=============

Delay d of scale s qualifies when all three of these hold:

* key(s, d) >= THRESH,
* key(s, d) > key(s, d-1), or d = 0,
* key(s, d) >= key(s, d+1), or d = 511.

On a plateau of equal values only the first delay qualifies, also where a
higher key follows the plateau. A qualified delay
becomes a candidate carrying its key, scale, delay and the four element
correlations (I and Q of each element at s, d). ``mag_accum`` sends at most one
candidate a cycle through two pipeline registers to the candidate list, which
has no back-pressure. The list takes the candidate of delay d at the seventh
edge after the edge that takes the results of d from the slice pins.
``mag_accum`` follows the ``res_valid`` of slice 0, and an assertion checks
that all four agree.


Candidate list
==============

The list is cleared at each block start and kept in descending key order. One
insertion is accepted every cycle, in the cycle the candidate arrives, with
no pipeline. A clear and a candidate in the same cycle give an empty list.
Insertion follows the descending scheme of "High performance VLSI
architecture for the modified SORT-N algorithm", section III. Every entry
compares the new key in parallel, and the resulting thermometer code selects
for each entry whether it keeps its value, takes a neighbour's or loads the
new candidate. Because the list is sorted in descending order, no counter is
needed for a key larger than every entry.

Only the key, the delay and a slot number take part in the sort. The scale
and the four element values of a candidate are written once, into the lowest
free one of ``CAND_DEPTH`` + 1 fixed slots, and stay there. Every arriving
candidate is written into that slot whether or not it is kept, which keeps
the compare off the slot clock gates and is harmless because a slot that no
entry names stays free.

Because the HFM replica is Doppler tolerant, one arrival peaks at every scale
at nearby delays. The list therefore suppresses candidates near a stronger
one. With W the latched WINDOW value, a held entry i is near the new candidate
c (key k, delay d) when it is valid and \|d_i - d\| <= W, at any scale.

#. If some near entry has k_i >= k, c is dropped and the list is unchanged.
#. Otherwise every near entry is removed, and c is inserted below every held
   entry with k_i >= k. An equal key therefore goes below the entries already
   held.
#. If the list would then hold ``CAND_DEPTH`` + 1 entries, the last one falls
   off and the block's overflow flag is set. This also applies when the one
   that falls off is c.

Held entries are always more than W apart, because any entry near c is removed
when c goes in. At most two held entries can lie within W of a new delay, and
an assertion checks this. Each entry therefore selects among its own value
(its clock gate stays off), the entry above, the entry below (after two
removals above it) and c.


Refinement
==========

Refinement starts when the accumulator has drained after scale 7, so after
its last surface write. The report header is selected at the start and
reaches the report transmitter one cycle later, and the refinement of rank 0
starts in the cycle of the start. The entries are taken in order, rank 0
first. For a centre at scale s, delay d and key c (the key held
in the list) refinement reads the surface at delay offsets 0, -1, +1, -2 and
+2 in that order, skipping offsets outside 0 to 511. Each read returns all
eight scales.

Without back-pressure a candidate takes 34 cycles: ten for the reads, ten for
each fit, one for the ridge term and three for the report words. The divider
runs for both fits even where a fit is not made, so this time is fixed. The
report adds 2 cycles, or 3 when the list is empty and the header is the only
word.

Both fits use the same parabola through a low, centre and high value::

   num = high - low
   den = 2 * (2*c - low - high)
   fraction = sign(num) * floor(|num| * 256 / den)      units of 1/256

A fit is made only where c >= low, c >= high and den is not zero. Then
\|num\| <= den/2, so the fraction lies within one half (at most 128 in
magnitude), and the sequential divider needs only eight quotient bits. It
forms floor(\|num\| * 128 / (2c - low - high)), one bit a cycle, which is
the same value. Because c is at least each neighbour, den is zero only when
all three values are equal. Where a fit is not made, its fraction is 0 and its no-fit flag is set.
This zero-denominator rule applies to both fits.

Delay fit
---------

At scale s, low = key(s, d-1) and high = key(s, d+1). The fit needs
0 < d < 511. Its fraction is fd.

Scale fit
---------

The peak of one arrival moves along delay from scale to scale, so a fit across
scales at the fixed delay d would read the neighbour scales off their peaks.
For each neighbour scale s' = s-1 and s+1 the fit therefore takes the peak
p(s'), the largest of key(s', d+o) for o in the order 0, -1, +1, -2, +2. The
first maximum in that order wins a tie, and offsets outside 0 to 511 are
skipped. po(s') is the offset of that peak. The fit uses low = p(s-1) and
high = p(s+1) and needs 0 < s < 7. Its fraction is fs.

Reported fractions
------------------

The scale fraction is fs. The delay fraction follows the ridge between the
two neighbour peaks::

   dfrac = fd + ((fs * (po(s+1) - po(s-1))) >>> 1)     scale fit made
   dfrac = fd                                          otherwise

The ridge slope is (po(s+1) - po(s-1))/2 delays a scale, and the shift is an
arithmetic shift, so it rounds toward minus infinity. dfrac lies within
-384 to 384 and fits the 10-bit report field.

At an edge of the surface (delay 0 or 511, scale 0 or 7) the fit along that
axis is not made, and both the edge flag and the no-fit flag are set.


Report
======

Each processed block gives one report: a header word, then three 64-bit words
per candidate in list order, with ``rpt_last`` on the final word. The header
carries the block number, the candidate count, the dropped-block count and the
error flags. The first candidate word carries scale, delay, key, both
fractions and the flags, and the other two carry the four element
correlations. The bit fields and the counting of dropped blocks are given in
*Interface* (Spectrum link, Report link).


Memory test
===========

``mbist_ctrl`` runs March C- on every port of every macro, all macros in
parallel, one operation a cycle::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

That is ten operations an address. Each port is tested with a solid
background (all zeros) and then a checkerboard (0x5555... at even addresses,
0xAAAA... at odd ones), with every bit-mask bit at 1. Port A is tested first
and then port B. A single-port macro takes 2 x 10 x 512 = 10,240 cycles and
does nothing while port B is tested, and a two-port macro takes 20,480
cycles.

The command bus is registered and reaches all 18 macros with the same
latency. ``bist_en`` rises one cycle before the first operation and falls one
cycle after the last, and ``bist_clr`` pulses with the accepted start. Each
collar registers the bus at its input and drives the macro BIST pins from that
register. It compares each byte of the registered read data with the expected
word into a mismatch register of its own and sets a sticky fail flag from
those registers one cycle later. ``bist_clr`` also drops the reads still in
flight. Each wrapper delays ``bist_en`` by one register to the
macro's ``BIST_EN`` and forces the functional memory enable low from one cycle
before to one cycle after every ``BIST_EN`` change, as the macro datasheets
require. The wrapper flops have no reset, and they follow the collars' reset
values within two clock edges. Busy falls six cycles after the last
operation, once the last compare has been collected and ``BIST_EN`` has
fallen at every macro more than one cycle earlier.

The run measured 20,513 ``clk`` cycles (bench run ``mbist``), from the
completion of the start write to the first read that shows DONE, against a
limit of 30,000. Of these, 20,480 are operations and the rest are the bus
pipeline and the crossings between the clock domains.

MBIST starts only while the detector is stopped and idle. It leaves every
macro's contents undefined, so the replicas must be loaded again afterwards.
The start, status and fail bits are in the register map.


Scan
====

The design has full scan with clock gating. Clock gates are
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable
tied to ``scan_en``. Every chain holds at most 500 flops. Each slice has 12
chains with its own scan ports, and the top has 12 chains of its own, so
``scan_in`` and ``scan_out`` of the top are 60 bits wide. Chains 12e to 12e+11
pass through slice e and chains 48 to 59 are the top's.

A chain that passes from ``clk`` flops to ``hclk`` flops has a lock-up latch
there, and no chain ends on the first stage of a synchronizer.

The chains are stitched after placement (``flow/common/stitch.tcl``). Each
level's flops are cut into 12 regions by location and each region is ordered
from its ``scan_in`` pin to its ``scan_out`` pin, with every synchronizer's
first stage at least four flops from either end. A buffer drives each own
``scan_out`` and follows each own ``scan_in``. The slice has 1,959 flops in
chains of 163 and 164. The top has 4,820 flops of its own (4,300 on ``clk``,
520 on ``hclk``) in chains of 401 and 402. One top chain passes from
``hclk`` to ``clk`` through a lock-up latch (``sg13g2_dllrq_1``, transparent
while ``hclk`` is low), which holds the last ``hclk`` flop's value for half a
cycle. The scan shift
simulation (``make scan-shift``) shifts a pattern through every chain of the
netlists and checks each length. With
``test_mode`` at 1 each reset synchronizer passes its raw reset port, so the
tester controls the resets directly. There is no test logic between any
macro's read data and its register.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 8.474 ns (118 MHz)
     - datapath, slices, MBIST, report and spectrum links
   * - ``hclk``
     - 20 ns (50 MHz)
     - AHB-Lite slave and its registers, asynchronous to ``clk``
   * - both
     - 40 ns (25 MHz)
     - scan shift

Each level has its own clock tree. The clock pins of every macro are taken
from an earlier point of the tree, about 1.0 ns ahead of the surrounding
registers at the slow corner (plan). This lead covers most of the macros'
input hold, which is up to 1.05 ns at the slow corner and up to 0.43 ns at the
fast one, and it adds time to the read path, which is budgeted at 6.86 ns for
the two-port macro at a realistic clock slew. The lead shrinks to about half at
the fast corner, so hold buffers remain on many macro inputs. They are
budgeted at 11,000 um2 per slice and 13,000 um2 at the top.

The clock stage (``flow/common/cts.tcl``) builds the register trees with the
SRAM clock pins taken off, then hangs the SRAMs on a branch of their own: a
root buffer at the ``clk`` pin and one buffer beside each macro's clock pins.
Where a macro leads its registers by more than 1.2 ns, buffers of about
0.15 ns each go ahead of its branch buffer. The slice's two-port banks sit
about 1,500 um from the ``clk`` pin, so even their own branch arrives only
about 0.65 ns before the register tree, while the spectrum store near the
pin leads by 1.1 ns. At the top, where the
register tree allows for the slices' insertion delay, every bank leads by
1.1 to 1.2 ns. Clock gates whose registers arrive more than 0.1 ns off the
clock's mean are moved up the tree or delayed by a buffer, because the tree
builder left the candidate list's slot gates 0.4 ns apart and broke hold on
the shifts between slots. A gate moves up only while the upper net has fewer
than eight loads, and the wires to moved gates are buffered, because in run
E1 the eight slot gates ended on one net 1,089 um across. The measured hold
buffers are in ``runs/``.

At the top, the register tree is then narrowed from both ends, after the
gate balancing and before the SRAM lead is trimmed. The tree builder's
branch to the west edge detours about 2.4 mm east and south of its root, so
the spectrum receiver's port registers there got the clock 1.0 ns after the
registers' mean, while refinement, near the root, got it 0.4 ns before
(run M1; ``runs/y_clock_lift.rst``). Registers that the tree builder left
on branch nets first get leaf buffers of their own. Then every leaf buffer
that drives only registers (the tree builder's dummy-load inverters aside),
outside any clock gate, whose latest register lies more than 0.4 ns after
the mean, moves to a branch of its own: a buffer at the ``clk`` pin, group
buffers for up to eight neighbouring leaves, taken in columns 300 um wide,
the clock-wire repair between them, and buffers ahead of the branch and
each group until its registers reach the mean
(``flow/common/late_branch.tcl``). In run V2 the late branch still missed
nine of the spectrum receiver's port registers, on a branch net or on
leaves with a dummy load, and its groups ran up to 461 um along the west
edge (``runs/w_eco_rounds.rst``). Then the highest tree nets
whose registers all lie more than 0.1 ns before the mean get buffers ahead
of them, round by round, until they reach it
(``flow/common/clock_lift.tcl``), and the slices' clock pins get buffers
until each keeps its offset from the mean, so that the paths between the
slices and the top keep their timing. In run V2 this took the top's setup
miss from -0.391 ns to -0.176 ns, its port skew from 1.048 ns to 0.655 ns
and its hold buffers from 843 to 655.

The balance holds on placement parasitics only. Routed, the candidate
list's gated branches arrive about 0.37 ns after the registers' mean and
refinement about 0.15 ns before it (scratch run W4), and the paths from
the candidate list into refinement miss setup by up to 0.37 ns after the
ECO's first round. The ECO (``flow/common/eco.tcl``) therefore runs in up
to five rounds on the extracted wires (three up to run V5, whose top
ended its third round with 9 memory-test data pins of two replica banks
over the slew limit): the first sizes for setup and
repairs slew, capacitance, fanout and hold; each later round buffers the
pins still over a limit, repairs hold, and puts ``sg13g2_buf_2`` cells
ahead of each clock leaf whose registers capture a setup miss, by the miss
and 0.05 ns, as far as the paths that those registers launch allow and no
more than 0.4 ns after the mean (``flow/common/useful_skew.tcl``). A clock
gate whose enable misses setup gets the buffers at its own clock pin, which
delays the gate and all of its registers, bounded in the same way and by
the enable's hold: the enable is checked at the gate's clock pin, which
the tree reaches about 0.6 ns before the gate's registers. Every round
routes again only the nets of the cells it changed. In run V3 the later
rounds, then on register leaves alone, took the top from -0.28 ns on 36
endpoints to -0.12 ns on 3 in the flow's figures, sign-off read -0.110 ns
on two gate enables and one port path, and the port skew was 0.400 ns
(``runs/v3_make_signoff.rst``); with the gates, the same routed top ended
at -0.002 ns on the port path alone (scratch run W7,
``runs/w_eco_rounds.rst``).

The port budgets count from the register nearest the registers' mean clock
arrival, which the SDC picks when it is read. Sign-off picks it on the
extracted wires, so the ECO and the finish stage read their input's
extracted wires before the SDC (``flow/common/open_built.tcl``); picked
without wires on W7's finished top, the register put ``spec_last`` to
``u_spec_rx.drop_count[5]`` at -0.179 ns against sign-off's -0.002 ns, and
picked on them at -0.010 ns. With both changes the top met setup at
sign-off by 0.062 ns and hold by 0.049 ns (run V5e,
``runs/v5_make_signoff.rst``).

The slice's timing views carry no on-chip variation: the top's timer derates
their delay arcs, but a setup or hold arc at a slice input holds the slice's
wire to its first register and its clock tree at nominal delay, where flat
timing derates both by 5%. On V5e's top the view read ``scan_in[37]`` into
slice 3 at +0.120 ns and flat timing at -0.048 ns, and ``spw_data[10]``'s
hold at +0.111 ns against +0.014 ns. ``scripts/view_margins.tcl`` measures
what the views leave out at each input on the slice's hand-off: 0.168 ns for
setup on ``scan_in`` (1.72 ns from the pin to the chain's first flop, 1.63 ns
of tree) and at most 0.130 ns on the other inputs at slow, and up to 0.069 ns
for hold at fast. The top's ECO therefore times every path that a slice
captures with 0.20 ns more setup uncertainty and 0.10 ns more hold
uncertainty than the clock's own, set on the slices' clock pins
(``flow/mfd_top/eco_margins.tcl``); sign-off keeps the constraints as they
are, and flat timing checks the outcome. In run V6 (``make signoff`` of
210159d) the top met setup at sign-off by 0.054 ns and hold by 0.012 ns,
and flat timing passed: setup +0.037 ns, ``scan_in[37]`` +0.282 ns, hold
+0.012 ns at fast (``runs/v6_make_signoff.rst``).

The two clock domains meet only in ``ahb_regs``, through these crossings:

* the replica write FIFO, eight entries with Gray-coded pointers,
* ENABLE, synchronized as a level,
* THRESH and WINDOW, as held data with a handshake,
* the MBIST start, as a toggle,
* one status snapshot from ``clk`` to ``hclk``, as held data with a
  handshake that repeats without pause,
* ``rst_n``, synchronized into ``hclk`` as a level (STATUS.CLK_RESET),
* ``hresetn``, synchronized into ``clk`` as a level.

The status snapshot carries MBIST busy, done and fail bits, ACTIVE, IDLE,
SCALE_CYCLES, BLOCK_COUNT, the MBIST acknowledge toggle with its refusal
flag, and the FRAME_DROP and CAND_OVERFLOW events. An event is held in the
``clk`` domain until a snapshot takes it. The snapshot period and latency,
and the events that a reset loses, are given in *Interface* (Status snapshot,
Resets at the ports). Every synchronizer is ``sync_bit``. Those of a
pointer or toggle that a reset of its source domain can change have three
stages (the FIFO's write pointer, the MBIST start, the requests of both
handshakes), the others two.


Resets
======

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Both
are active low, asserted asynchronously and released through a two-flop
``reset_sync`` in their own domain. Every flop with a reset takes the
synchronized reset of its domain as an asynchronous reset. Each slice passes
the synchronized ``clk`` reset through a ``reset_sync`` of its own, so it
enters reset with the top and leaves it two ``clk`` edges later.

Each side of a crossing belongs to its own domain: its own reset clears it
asynchronously, and the other domain's reset clears it at that side's clock
edges. The ``hclk`` side takes ``rst_n`` through the two-flop synchronizer of
STATUS.CLK_RESET and is cleared at every ``hclk`` edge while CLK_RESET
reads 1. The ``clk`` side takes ``hresetn`` through a two-flop synchronizer
on ``clk`` and is cleared at every ``clk`` edge while it reads the reset; its
outputs to the ``clk`` domain (a replica word's valid, the MBIST start
pulse) are masked from the edge that raises it. No reader of a crossing
output therefore sees it change between clock edges, whichever reset asserts
and whenever. A pointer or toggle that a reset changes on one side reaches
the other through three flops, so the clear there is in effect first and
swallows it. The replica FIFO's storage and the handshakes' held words have
no reset and change only with a pointer or request, so a word that the
other side may be taking never changes under it. The remaining
reset-domain crossings and their reasons are listed in the top's sign-off
configuration; ``make reset-crossing`` tests them with a model of the reset
tree's skew.

``rst_n`` alone
   The whole ``clk`` domain is reset, the slices included. A block being
   received, processed or reported is lost, and a report being sent stops
   without ``rpt_last``. Block numbers restart at 0, and BLOCK_COUNT and
   SCALE_CYCLES read 0. A macro write can be cut within its cycle, so the
   replica contents are undefined afterwards. A running MBIST ends with BUSY
   and DONE at 0. On the ``hclk`` side ENABLE, REP_VALID, the replica FIFO
   and the status snapshot are cleared at the third ``hclk`` edge after
   ``rst_n`` falls, and status reads as cleared from the second, where
   CLK_RESET is set. Register accesses go on during the reset, as given in
   *Interface* (Resets at the ports).

``hresetn`` alone
   The ``hclk`` registers go to their reset values, so ENABLE and REP_VALID
   are 0, THRESH and WINDOW take their defaults and ERR is 0. The enable
   seen by the ``clk`` domain falls through its synchronizer, and the
   ``clk`` side of the other crossings is cleared from the third ``clk``
   edge after ``hresetn`` falls, so the ``clk`` domain's THRESH and WINDOW
   take their defaults there and replica writes still in the FIFO are
   dropped. The ``clk`` domain finishes
   the blocks in progress, as given in *Interface* (Resets at the ports), and
   then stops. A running MBIST goes on. Its status, SCALE_CYCLES and
   BLOCK_COUNT are kept in the ``clk`` domain and read again once the first
   snapshot has arrived after the release. The slave drives ``ahb_readyout``
   high during the reset and holds the first transfer after the release
   until that snapshot has arrived, as given in *Interface*. An IDLE data
   phase completes at once meanwhile.

Minimum lengths
   ``rst_n`` must stay low for at least 12 ``clk`` cycles (101.7 ns), and
   ``hresetn`` for at least 5 ``hclk`` cycles (100 ns). Each reset clears its
   own domain asynchronously, and the other domain's side of every crossing
   at that side's edges. The ``hclk`` side sees ``rst_n`` only through a
   two-flop synchronizer, so it is cleared at the third ``hclk`` edge after
   ``rst_n`` falls, or the fourth if the first sample goes metastable: within
   80 ns, before the ``clk`` side leaves reset. 12 ``clk`` cycles span five
   ``hclk`` edges. The ``clk`` side is cleared at the third or fourth ``clk``
   edge after ``hresetn`` falls, within 34 ns. The SRAM wrappers'
   ``BIST_EN`` registers have no reset and take the collars' reset value
   within two ``clk`` edges, well inside the 12. The AHB-Lite slave's two
   flags without reset that mark a kept address phase clear at the first two
   ``hclk`` edges of ``hresetn``. The testbench applies both resets at these
   lengths.


Modes and constraints
=====================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Mode
     - ``clk``
     - ``hclk``
     - Case analysis
   * - ``func``
     - 8.474 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``mbist``
     - 8.474 ns
     - 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, BIST enables 1
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` 1

Clock uncertainty is 0.25 ns for setup and 0.05 ns for hold, with 5% OCV.
Setup is signed off at the slow corner (1.08 V, 125 C) and hold at the slow
and fast corners, with extracted parasitics.

.. list-table:: Port constraints
   :header-rows: 1
   :widths: 25 25 50

   * - Ports
     - Delay outside the block
     - Modes
   * - ``spec_*``
     - 3.4 ns
     - ``func``, ``mbist``
   * - ``rpt_*``
     - 3.8 ns
     - ``func``, ``mbist``
   * - ``ahb_*``
     - 10 ns
     - ``func``, ``mbist``
   * - ``scan_*``
     - 10 ns
     - ``shift``
   * - ``scan_*``
     - 2.12 ns, a quarter of the period as in shift, since the same wires
       and pads carry them
     - ``func``, ``mbist``

Inputs are driven by ``sg13g2_buf_4`` and every output drives 10 fF. Paths
between ``clk`` and ``hclk`` exist only at the crossings listed under Clocks.

Every slice input is captured by a register at the slice boundary before any
logic, and every slice output comes straight from a register. The slice port
budget (plan) gives the top 5.7 ns of each path between a top register and a
slice register and the slice 2.5 ns, after the 0.25 ns uncertainty. The top
needs the larger part because ``rep_data`` fans out from one register to four
slices spread over 3,130 um. As built, the slice SDC
(``flow/sdc/mfd_slice.budgets.tcl``) gives the top 5.0 ns on every port,
``rst_n`` included, since that port reaches only the slice's own reset
synchronizer (see RTL freeze). Flat timing across both levels is the final
check.


Floorplan
=========

Slice
-----

The slice macros cover 79,720 + 2 x 150,650 = 381,020 um2. The 16,000 cells at
about 17 um2 each after scan insertion (plan) and the 11,000 um2 hold
buffer budget add about 286,000 um2. At 52% utilization, counting the macros,
the slice core needs about 1.28 mm2 (plan).

The floorplan script sizes the slice from the synthesized netlist instead.
It counts every flop at the size of its scan twin and allows 30% for the
growth from scan stitching, the clock tree, repair and antenna diodes. The
first routed slice grew 27% and reached 53.2% with a 21% allowance (run D1),
and repair on the global routes adds more. The measured outline is
825.12 x 1,844.64 um with its margins (run E1). Its width is the 685.5 um two-port macro and a 130 um side gap, 815.5 um
with the margins.

The two IFFT banks sit at the north end, ``u_fft_bank0`` in R0 at the north
edge and ``u_fft_bank1`` in MX 175 rows (661.5 um) below it, so that their pin
edges face each other across the butterfly datapath. The spectrum store, the
multiplier and the port registers sit toward the south edge, which holds
every slice pin. The slice routes signals on Metal1 to Metal5.

The lower bank is a wall across the slice. Its obstruction covers Metal1 to
Metal4, and Metal5 is horizontal, so every net between the datapath and the
south part of the slice passes the bank in the side gap, on Metal2 and
Metal4. The floorplan keeps the gap for these nets.

* The gap between the banks holds the transform engine and the magnitude
  unit. At 140 rows it held their routed cells at 62% utilization against
  20% south of the lower bank, and the router left shorts at the lower bank's
  pin edge (run E1); at 175 rows they stand near 50%. During global placement
  a region holds both units there, so that only their ports cross the bank
  (about 150 nets). Flat synthesis names only the registers, so each unnamed
  cell is given the unit of its nearest named registers, and every unnamed
  cell in the input logic of the two units' registers joins the region too.
  Without that rule the pair select in front of the butterfly went to the
  multiplier and drove its wire across the bank (run G2). The region is
  released after global placement.
* A placement blockage keeps cells out of the side gap beside the lower bank.
* The gap is 130 um wide. After the global router's reserve of 65% of Metal2
  and 15% of Metal4, a 100 um gap was about 15 tracks short.

Run R1 in ``runs/`` records how these figures were found.

Top
---

The top is a 1.5:1 rectangle, long side horizontal. The plan put it at about
3,660 x 2,440 um. The floorplan script derives the outline from the measured
slice outline as follows, and the figures are those of the slice described
above (825.12 x 1,844.64 um with its margins).

* The four slices stand in a row along the north edge, all in R0, with
  30.24 um channels between them (63 sites; the limit is 40 um). The row is
  4 x 825.12 + 3 x 30.24 = 3,391.20 um wide.
* The band along the south edge holds, from north to south, the slice
  interface zone (40 rows), the replica banks, a logic channel (32 rows),
  the surface banks and the south strip (28 rows). With the 512x64 macros
  191.34 um high, the band is 760.68 um.
* A margin of 5 rows is kept at the north and south edges and 42 sites at
  the east and west edges. The core is 1,844.64 + 760.68 = 2,605.32 um high,
  2,608.20 um in whole rows, the die 2,646.00 um, and 1.5:1 gives
  3,969.12 um.
* The strip east of ``u_slice3`` is what remains, 507.36 um. The script
  stops below 300 um.

The die is therefore 3,969.12 x 2,646.00 um, 10.50 mm2, against 8.9 mm2 in
the plan, because the slice is wider (its side gap) and taller, and the band
is taller.

The top's own region (band and east strip, without the keep-out) is about
3.9 mm2. Its macros cover 900,620 um2 and its 15,000 planned cells with hold
buffers about 270,000 um2, so its utilization is about 30% (plan). The spare
room takes the replica broadcast and the BIST buses.

.. code-block:: text

   +--------+--------+--------+--------+-------+----+
   | slice0 | slice1 | slice2 | slice3 | east  | KO |
   |        |        |        |        | strip +----+
   |        |        |        |        | accum, cand, rpt
   +--------+--------+--------+--------+------------+
   | zone L: slice interface, broadcast              |
   | rep0 rep1          rep2 rep3      (pins up, MX) |
   | surf0 surf1                     (pins down, R0) |
   | south strip: AHB, MBIST, scan                   |
   +-------------------------------------------------+
    west: spec_*    south: ahb_*, scan_*, clocks, resets    east: rpt_*

The replica banks are placed in MX with their pins facing the slice interface
zone, in two pairs centred on the core. The banks of a pair stand 40.32 um
apart, and the pairs 201.60 um apart, for the routes between the zones. The
surface banks are placed in R0 under the western pair, with their pins facing
the south strip.

The plan put the candidate list, refinement and the report transmitter in the
east strip near the report pins. Held there by their registers alone, the
candidate list's entry select from refinement missed setup by 3.7 ns (run
F1), and the units were then placed freely. The candidate list stood on both
sides of the bank row, and its gated clock branches and stored words crossed
the eastern replica pair on TopMetal1, where the detailed route kept about 200
violations (runs T5 and L1).

During global placement a region now holds the accumulator, the candidate
list and the report transmitter in the east strip, from one row above the
replica banks to the core's north edge. The accumulator takes the slices'
results along the interface zone, the list sits beside it, and the
transmitter beside the report pins. A second region holds refinement and
the top sequencer in the column east of replica bank 3, from the core's south
edge to the east strip. Each joins units on both sides of the bank row:
refinement reads the surface banks, takes the list's entries and feeds the
transmitter; the sequencer takes the slave's settings and drives the
accumulator, the list and the spectrum receiver. No macro blocks a layer in
the column, so their north-south nets run beside the bank and not over it.
Flat synthesis names only the registers and clock gates, so each unnamed cell
takes the unit that most of its neighbours on nets of up to 24 pins belong
to, and joins the region with its unit. The regions are released after
global placement. The placer's timing-driven mode is off while the regions
apply, since its rebuffering stops on this arrangement (RSZ-2008). On global routes
the nets over replica bank 3 fell from 116 (46 clock nets) to 85 (1), and
overflow from 95 to 79 (runs L2 and N10).

Keep-out
--------

The chip's process monitor takes 200 x 200 um at the northeast corner. It has
a placement blockage and a routing blockage on Metal1 to TopMetal1. Only
TopMetal2 crosses it.

Pins
----

The spectrum link is on the west edge, the report link on the east edge, and
AHB-Lite, scan, ``test_mode``, clocks and resets on the south edge. Each slice
has every signal pin on its south edge.


Power grid
==========

Metal1, Metal5 and TopMetal2 are horizontal in this kit, and TopMetal1 is
vertical. The static IR-drop limit of 3% is split 1.5% to each level, because
the drops of the two levels add.

Slice
   Metal1 rails follow the rows. Vertical TopMetal1 straps, 3.0 um wide and
   one every 22.8 um with the supplies alternating, cover the slice and are
   its supply pins. Every macro gets Metal5 straps across its Metal4
   supply pins, connected up to the TopMetal1 straps. The slice is checked to
   1.5% from its TopMetal1 pins.

Top
   Horizontal TopMetal2 straps cross the whole top, slices included, and join
   the slices' TopMetal1 straps by vias. In the top's own region (band,
   channels and east strip, not over the slices and not in the keep-out)
   vertical TopMetal1 straps are added, because no other vertical layer can
   join the Metal1 rails, the Metal5 macro straps and TopMetal2. They are
   3.0 um wide, one every 30 um with the supplies alternating, and take about
   a quarter of TopMetal1's tracks, the top's only vertical signal layer over
   the banks. The TopMetal2 straps are 5.0 um wide at the same pitch, and
   every bank has 2.0 um Metal5 straps at a 15 um pitch. The top is
   checked to 1.5% from its TopMetal2 straps to the slice pins and its own
   cells.

TopMetal2 lines wider than 5 um keep 5 um from any neighbour that runs beside
them for more than 50 um, in straps and rings alike.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 32 22 22 24

   * - Target
     - Limit
     - Figure
     - Source
   * - ``clk``, slow corner, 1.08 V, 125 C, OCV
     - 118 MHz (8.474 ns)
     -
     -
   * - ``hclk``
     - 50 MHz
     -
     -
   * - scan shift
     - 25 MHz
     -
     -
   * - scale
     - 6,400 cycles
     - 5,142
     - measured, bench run ``workload``
   * - block
     - 52,000 cycles
     - 41,814
     - measured, bench run ``workload``
   * - MBIST over all macros
     - 30,000 cycles
     - 20,513
     - measured, bench run ``mbist``
   * - replica bank read to multiplier input
     - 4 cycles
     - 4
     - measured, ``make replica-latency``
   * - candidate insertion
     - one a cycle
     - one a cycle
     - RTL
   * - utilization per slice
     - 52%
     - 50.7% placed, 53.2% routed
     - measured, run D1
   * - channels between slices
     - 40 um
     - 30.24 um
     - measured, run C1
   * - static IR drop per rail
     - 3% (1.5% per level)
     -
     -
   * - flops per scan chain
     - 500
     - 164 (slice), 402 (top)
     - measured, stitched and routed databases
   * - cells per slice
     - 32,000 (ceiling)
     - 23,459
     - measured, first synthesis
   * - cells of the top's own logic
     - 30,000 (ceiling)
     - 16,670
     - measured, first synthesis

Setup, hold, slew, capacitance, fanout, routing, antennas, DRC and LVS are
signed off at both levels and flat, in every mode.


Verification
============

The reference model (``model/mfd_model.py``) computes every report bit for
bit, and ``tests/cases/gen_cases.py`` writes the vectors of each case from
it. The self-checking testbench ``tb/mfd_tb.sv`` drives ``mfd_top`` from
those vectors and compares every report word. You choose a run with
``+test=NAME``. The case files, including ``wait.hex``, are described in
``tests/cases/README.rst``. A beat marked 1 in ``wait.hex`` is offered only
after the report of every earlier block has been taken through its
``rpt_last``.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - the ``workload`` case at full rate, with the block and scale figures
   * - ``mbist``
     - MBIST over every macro, status in the first cycle after the start,
       requests refused while it runs, a restart aborted by ``rst_n`` and a
       rerun
   * - ``framing``
     - early, late and missing ``spec_last``, and the saturating drop count
   * - ``resets``
     - each reset alone in mid-traffic, resets in each cycle of a crossing,
       both resets at their minimum length from a random phase, and an access
       in the first cycle after each reset
   * - ``mbist_conflict``
     - an MBIST start refused in mid-block, the spectrum held off while MBIST
       runs, a reload and a good block
   * - ``replica_conflict``
     - replica writes refused while a block is received or processed, and a
       reload while stopped
   * - ``refine_edges``
     - the ``refine_edges`` case, both resets, then the ``equal_keys`` case
   * - ``fullscale``, ``arrival``, ``cand_full``
     - the case of the same name
   * - ``backpressure``
     - the ``workload`` case with random gaps on the spectrum link, random
       ``rpt_ready`` and one long report stall with a block waiting
   * - ``ahb``
     - reset values, IDLE transfers, sizes, unmapped addresses, field widths,
       the ENABLE and ERR rules, the ``test_mode`` reset bypass, and ENABLE
       cleared while a block streams in

The testbench prints two figures. ``block_cycles`` counts from the edge that
takes a block's first beat to the edge that takes its last report word.
``mbist_cycles`` counts ``clk`` cycles from the completion of the MBIST start
write to the first read that shows DONE. All twelve runs pass. The layout
stages after synthesis have no figures in this document yet. Their results
are kept with the run records.


RTL freeze
==========

The RTL is frozen at commit 2ae96c8, which wrote the butterfly's sums and
differences in ``fft_engine`` as prefix adders. The first full pass through
the flow called for that one change: on the slice's global routes, the
butterfly's sums and differences were 16-stage carry chains, about 5.3 ns at
the slow corner, on a path that missed setup by 4.36 ns (run E1). The adders
are now written as Kogge-Stone networks of five levels with the same results,
and the slice bench passes on them with unchanged cycle counts. Synthesis
still maps the rounded sum to a chain: with ideal wires its path takes
5.21 ns against 4.14 ns for the difference (run E1).

From here on an RTL change needs a reason from a report, a review finding or a
failing test, and is recorded in this section with that reason.

BIST compare
   Sign-off of the routed slice missed setup by 0.495 ns at the slow corner
   from the spectrum store's read register (``u_store.u_spec_store.rdata[12]``)
   to the fail flag of its collar (run G3), and a second path, from the
   expected-data register of a two-port collar to its fail flag, by 0.09 ns.
   The 32-bit compare and the sticky flag sat in one cycle after the read
   register, and the collar is placed far from the macro. Every collar now
   registers one mismatch flag per byte of each port, taken straight from the
   read register and from the expected-data registers, and sets the sticky
   flag from them a cycle later. The read register beside the macro is
   unchanged. ``bist_clr`` also drops the reads in flight, so none can set a
   flag after the clear. A fail flag rises one cycle later, and MBIST busy
   falls six cycles after the last operation instead of five. The bench still
   measures 20,506 cycles for the run, because DONE is read through the
   status snapshot.

``ahb_readyout`` in reset
   The slave held ``ahb_readyout`` low during ``hresetn``, against the AMBA
   AHB protocol specification (section Reset), which asks every slave to
   drive HREADYOUT high in reset. It now drives it high. The slave's reset
   synchronizer holds it for two ``hclk`` edges after the port rises, so the
   bus can then complete an address phase that the slave cannot take yet.
   Registers without a reset keep that address phase, ``ahb_readyout`` stays
   low, and the data phase logic takes it at the fourth edge after the
   release, where it took the first transfer before. Every transfer after a
   reset still waits for the first status snapshot or gets ERROR under the
   usual rules, and the first transfer after ``hresetn`` completes at the
   same edge as before. In release 1.0 an IDLE data phase waited for that
   snapshot too. From release 1.1 it completes at once, and the same
   registers keep a transfer that arrives while the slave waits.

Refinement report word
   At the routed top, setup missed by 1.41 ns on 182 endpoints from
   ``u_refine.word_valid`` to ``u_refine.word_data`` (run E1). The load
   enable of the 64 word registers was decoded from the free flag and the
   state, and the multiplexer of header, fit and element words hung off the
   same decode, about 12 logic levels before the enable's buffer tree.
   Refinement now selects the next word a cycle ahead, in a pending flag and
   one-hot select registers, so the word registers load on the pending flag
   and the free flag through two gates and take their data through the
   registered selects. The words, their order and the handshake are
   unchanged, a candidate still takes 34 cycles, and the last word of a
   report leaves in the same cycle as before. The header reaches the report
   transmitter one cycle after the start, so a report without candidates
   takes 3 cycles instead of 2.

Slice reset release
   Recovery from the slice's ``rst_n`` port missed by 0.10 ns at 94 endpoints
   (run G3), because the top's reset tree and the slice's own 2.9 ns tree
   formed one path. The slice now releases its reset through a ``reset_sync``
   of its own, bypassed when ``test_mode`` is 1, and the port reaches only its
   two registers. The slice still enters reset at once and leaves it two
   ``clk`` edges after the top's logic. No input is lost in those two cycles.
   Every top output to the slices (``ctl_start``, ``spw_*``, ``rep_*`` and
   the MBIST bus) comes from a top register that keeps its reset value for
   many more cycles after the top's release. A scale needs a received block,
   a spectrum write needs ENABLE set over AHB-Lite after the release, and an
   MBIST start needs a write that crosses from ``hclk``. No schedule changes.

Slice checks after a random start
   The top's gate-level simulation of the final netlist failed every test of
   the first and second random starts at the first ``clk`` edge (run M1),
   with ``replica_alignment`` in ``mfd_slice``. The top's reset synchronizer
   can start at 0, so the slice's ``rst_n`` is low from time zero and never
   falls, and the slice's own synchronized reset can read high at that first
   edge: the checks, disabled only by that reset, judged the edge from the
   registers' starting values. The ten concurrent assertions of ``mfd_slice``,
   ``fft_engine`` and ``slice_ctrl`` now also wait for a flag that is set at
   the first ``clk`` edge that sees the module's reset low. The flag and the
   assertions stand under ``ifndef SYNTHESIS``, so the slice's synthesized
   netlist is byte-identical to the one before the change. The logic is
   unchanged.

One behaviour is kept as it is. A replica write that waits for FIFO space when
``rst_n`` asserts completes with OKAY, and its word is lost (*Interface*,
Resets). The FIFO fills only while ``clk`` runs slower than specified, so the
case lies outside the specification.

With the RTL frozen, the top outline is fixed at 3,969.12 x 2,646.00 um
(10.50 mm2), derived under Floorplan from the measured slice outline.


Release 1.1
===========

Release 1.0 (commit 210159d, run V6) is signed off at both levels and flat.
Its AHB-Lite slave held the data phase of an IDLE transfer, or of an address
phase with ``ahb_sel`` at 0, through the wait for the first status snapshot
after a reset: at h5 to h8 after ``hresetn`` and at the four ``hclk`` edges
after the one that clears CLK_RESET after ``rst_n`` alone. The AMBA AHB
protocol specification (section Transfer types) asks for a zero-wait OKAY to
every IDLE transfer. Release 1.1 completes such data phases at once and keeps
a transfer taken meanwhile until the snapshot has arrived (*Interface*,
Reset and ``ahb_readyout``). Everything else is release 1.0's.

The change
----------

The slave now knows whether the data phase in flight belongs to a transfer.
A new register, ``data_idle``, is set in reset and loaded with "no request"
at every edge where the slave takes an address phase. ``ahb_readyout`` is 1
while ``data_idle`` is 1, and an address phase taken while the slave waits
for status with ``data_idle`` at 1 goes to the registers that already keep
one taken while the slave leaves reset (``missed_*``), from which it is
carried out once status has arrived. In reset the term waits for ``awake``,
so a transfer cut off by a reset's first edge is not kept, as before.

The change is a patch, ``eco/release_1_1/eco1.patch``, which release 1.1's
``make`` applied to a copy of ``rtl/`` and ``tb/`` in
``build/mfd_top_eco1/src``. From release 1.3 on the patch is part of ``rtl/``
and ``tb/``, and the ECO's scripts in ``eco/release_1_1`` are outside the
build; they run at commit 5d446a7, where they stand as ``mk/eco1.mk``,
``scripts/eco1.sh`` and ``eco/``. The patch also
adds the protocol check to the top testbench, at every ``hclk`` edge of every
run, and sweeps of IDLE transfers at each edge of the hold after ``hresetn``,
after ``rst_n`` and after both, each followed by a STATUS read that must wait
for the snapshot and return current status. On release 1.0's RTL the check
fails in the runs resets and mbist, at h5 to h8 and at c+1 to c+4.

Functional ECO
--------------

Release 1.0's top is routed and signed off, so release 1.1 changes it in
place rather than running the flow again. The layout has no spare cells, so a
change of the metal layers alone is not possible: the ECO places new cells.

1. Synthesis of the patched copy, with the top's own settings, gives the new
   netlist (``build/mfd_top_eco1/1_synth.v``).
2. ``eco/release_1_1/cone.py`` compares it with release 1.0's netlist at every register
   input and output port. Registers keep their names. The mapper restructures
   logic far from the patch, so 1,161 endpoints differ in structure. Random
   simulation of both on shared values at the registers and inputs (4,096
   patterns) leaves the 23 that differ in function: ``ahb_readyout``,
   ``missed_q``, the 14 bits of ``missed_addr``, ``missed_size`` and
   ``missed_write``, and the new register's data, clock and reset. The
   sign-off's equivalence check proves the ECO'd layout against the new
   netlist as a whole, so an endpoint wrongly taken as unchanged would fail
   it.
3. ``eco/release_1_1/functional_eco.tcl`` opens release 1.0's ``final.odb`` with its
   extracted wires, copies the new netlist's fan-in cones of the changed
   endpoints, moves each endpoint onto its new cone and removes the gates
   that then drive nothing. The new register is the scan twin of its
   synthesized flop. It takes the nearest clock leaf, reset and scan enable
   nets of the registers that share its clock and reset that have room for
   another load (the kit's fanout limit is 8), and joins a scan chain just
   ahead of the nearest of them. Nets of the cones over the fanout limit are
   split as the flow splits them. Every unchanged cell is locked while the
   new cells are legalized. Only nets whose pins changed lose their wires
   and are routed again, incrementally.
4. The flow's finish stage repairs antennas, places fill and extracts the
   wires; the GDS is streamed as for release 1.0.

The slices, the clock trees' buffers, the pins, the power grid and the outline
are not touched.

Its figures are derived from the cones before the run:

.. list-table:: Cells and nets that the ECO changes
   :header-rows: 1
   :widths: 30 12 58

   * - Figure
     - Derived
     - From
   * - Cells added
     - 92
     - the new cones' 83 cells (26 inverters, 19 NAND2, 17 O21AI, 8 buffers,
       6 NOR2, 4 A21OI, 2 NOR3, 1 NAND3), the register, and 8 buffers that
       split the cones' four nets of 10 loads into groups of at most 8
   * - Cells removed
     - 45
     - the 43 gates of release 1.0's netlist that drive only the old cones of
       the changed endpoints, less 4 buffers that release 1.0's flow had
       already removed, and 6 fanout buffers that it had added on those nets
   * - Cells moved
     - 0
     - every start cell is locked during legalization
   * - Nets rerouted
     - 209, and up to 300
     - 92 new nets (the cones' 83, the register's output, the 8 split nets),
       the 45 output nets of the removed cells, and 72 nets that had wires
       and lose them: those that reach a new cell (the cones' inputs, and the
       clock leaf, reset, scan enable and scan chain nets that the register
       joins) and those that only lost a removed cell. The detailed router
       also rips up neighbouring wires to clear its violations and routes
       them again, which the cones do not give: a first trial of the stage,
       with the cones of a patch that lacked the reset term, moved 59 such
       nets. The bound allows half as many again.

The ECO's sign-off configuration, ``signoff/mfd_top_eco1.toml``, includes the
same locked limits as the top's and repeats its entries, with the patched copy
as the design, the new netlist as the synthesized one, and a frozen table that
starts from release 1.0's ``final.odb`` and keeps ports, pins, pin order,
outline, clock tree and placement. The register, the one new clock sink, and
the 45 removed cells are listed there with their reason. Its goals bound the
figures above: no cell moved, at most 92 cells added and 45 removed, and at
most 300 nets rerouted.

Run Q4 (commit 2839ae4, ``runs/q_release_1_1.rst``) measured the figures as
derived: 92 cells added, 45 removed, none moved, and 270 nets rerouted, of
which 61 are the router's neighbours. The ECO'd top passes its sign-off in
every mode with setup +0.053 ns and hold +0.012 ns, against +0.054 ns and
+0.012 ns in release 1.0, and flat timing with release 1.0's slices passes
with setup +0.038 ns.


Release 1.2
===========

Release 1.1 (commit 2839ae4, run Q4) is signed off at both levels and flat,
but its Liberty views leave out each level's own on-chip variation, and the
slice was signed off against planning budgets that the top does not keep on
every port. Release 1.2 hands over views that carry the variation, signs the
slice off against the budgets of the top as built and signs the top off on
the new slice views. No layout changes: both levels stay release 1.1's, byte
for byte.

Timing views
------------

A view is written for each level at slow, typical and fast, from the sign-off
run's netlist and parasitics, in a timer session with one corner loaded. The
slice's is written on its own netlist. The top's is written on the flat
netlist, the top's with the four slices' netlists and parasitics under their
instances, so every cell and net of both levels takes the same 5% derates
once.

``write_timing_model`` gives each view its ports, capacitances, load axes and
clock tree arcs, but it sets the SDC's derates aside, so its arcs are
nominal. ``scripts/view_arcs.tcl`` therefore times every arc again in the same
session with the derates of ``flow/sdc/margins.tcl``, as the sign-off applies
them (0.95 early and 1.05 late, on cells and nets):

* a setup arc holds the latest data from the pin to a register less the
  earliest capture clock, plus the register's setup time, worst over the
  registers that the pin reaches;
* a hold arc holds the latest capture clock less the earliest data, plus the
  hold time;
* a clock-to-output arc holds the latest, and a second copy the earliest,
  arrival at the output after the clock pin's edge.

Every input and edge is launched from a clock of its own, in a path group of
its own, so one search gives every arc. The script first measures the nominal
arcs the same way, and ``scripts/write_view.py`` refuses to write a view
unless each equals the model's within 2 ps.

The arcs are tables, not figures. A check arc is indexed by the slew at the
data pin (0 to 0.8 ns) and at the clock pin (0 to 0.4 ns), and a
clock-to-output arc by the clock pin's slew and the output's load: at the
slow corner a data slew of 0.8 ns adds 0.3 ns to a slice input's setup arc,
and a clock slew of 0.4 ns takes 0.06 ns from it. The data slew is swept at
the least clock slew and the clock slew at the least data slew, and the table
adds the two, since the data and clock paths share no cell near the pins.

One view serves setup and hold at its corner. A check arc holds one side by
its kind. The two copies of a clock-to-output arc are kept apart by their
``sdf_cond`` labels, ``late`` and ``early``, and a timer takes the later for
the latest arrival and the earlier for the earliest, as it does for any two
arcs between the same pins. The view therefore carries the level's variation
in full, and the integrator puts a derate of 1.0, early and late, on the cell
delays of each view instance and no derate on its check arcs; a derate of
0.95 and 1.05 there would count the level's variation twice. The nets
outside the view keep the chip's derates. The top's sign-off on the slice
views does exactly this (``flow/handoff/mfd_top.views.sdc``).

The test controls are held as the level's modes hold them: ``test_mode``
and ``scan_en`` both at 0 in the functional and memory-test modes, both at 1
in scan shift. Where an arc differs between the two, the view holds one copy
for each with a ``when`` condition (``!test_mode & !scan_en`` and
``test_mode & scan_en``). Only ``rst_n`` differs at the slice, and the resets
at the top: in shift they reach every register's reset through the
synchronizers' bypass. A timer drops the unconditional arcs between two pins
that also have conditional ones, so both the setup and the hold arc of such a
pin carry the conditions. The views serve all three modes, and no other
state of the test controls.

Where the top's constraints bound a path with ``set_max_delay
-ignore_clock_latency``, the arc leaves the level's clock latency out, as
those constraints do: the top's ``rst_n`` and ``hresetn``, the scan inputs
``scan_in[50]`` and ``scan_in[54]``, whose chains start on ``hclk`` flops but
are timed against ``clk``, ``scan_out[50]``, which ends one, and the slice's
``rst_n`` in shift, which the top's ``rst_n`` reaches through the bypass. A
clocked arc there would meet a latency-free bound with the level's latency in
hand. The measurement bounds those paths the same way, so that it ranks them
as the top does (``mk/liberty.mk``). The bound is a maximum delay, so only the
late copy of such an output leaves the latency out, and the early copy keeps
it: at ``scan_out[50]`` the early arrival at slow is 2.415 ns against a late
one of 1.605 ns. A timer reads the later of two parallel clock-to-output
copies for setup, so the view writer lowers each early copy that stands above
its late copy to the late copy's values (``scripts/write_view.py``). An
earlier arrival is on the safe side for hold, and the top's constraints time
no hold on those paths.

A view lumps the level's wire behind each pin at the pin, which slows the
outside driver more than the distributed wire does. So that no analysis is
optimistic by it, each input pin, the clock included, has a capacitance range
from 0 to its capacitance, and the earliest analysis sees none of it. At an
output, the model gives the slew at the level's driver; the late copy takes
the larger slew that the level's wire gives the pin, and the early copy the
smaller of the two. A timer drives the outside net from the view's table,
which came out up to 2 ps earlier than the level's own driver behind its
wire, so each late copy carries 5 ps more.

Pessimism bound
---------------

Timed on its view, a level can only come out later than flat, never
earlier, in three ways:

* A path that leaves a level and enters the same instance again shares that
  level's clock tree between launch and capture. Flat timing credits the
  common part (clock reconvergence), the view cannot: its clock-to-output
  arc holds the late tree and its setup arc the early one. That costs at
  most the spread of the derates, 0.10, over the latest clock path inside
  the level.
* Each analysis leaves out a pin load on the safe side: the earliest one
  sees no input capacitance, the latest one the whole wire lumped at the
  pin. This moves an outside driver by the delay that the pin's own load
  adds to it. The largest is the slice's clock pin, 11.7 fF behind the
  top's ``sg13g2_buf_2`` clock lift buffers, which adds 0.045 ns at slow.
* The late clock-to-output copies carry 5 ps, and the tables interpolate
  between measured slews, which gives a few picoseconds either way.

The bound at each level and corner is therefore 0.10 of the latest clock
path inside the level, from the view's own ``max_clock_tree_path`` arcs
(which carry the late derate), plus 0.05 ns: 0.25 ns for the slice and
0.50 ns for the top at slow. ``make view-check`` takes it from each view.

Views against flat timing
-------------------------

The sign-off command does not judge a level's Liberty against its layout,
so ``make view-check`` (``scripts/view_check.tcl``) does, in sessions of one
mode and one corner each, at slow, typical and fast in the ``func``,
``mbist`` and ``shift`` modes:

* Slice ports. The top's sign-off netlist and parasitics with the four
  slices as views, under the top's constraints and unit derates on the
  slice instances, as the top's sign-off times them; and flat, both
  levels' netlists and parasitics. For every pin of the four slices but
  ``clk``, the worst setup and hold slack of the paths through it, worst
  over the instances. The top's port delays count from the register
  nearest the mean clock arrival, which flat timing picks among the
  slices' registers too, so the flat session reads the constraints as the
  view session resolved them.
* Top ports. A wrapper holds the top's view, and the top's port
  constraints are converted to plain clock-relative delays, with each
  reference register's clock arrival from the flat design, so that the
  wrapper and a second flat session read the same file. For every top
  port, the worst setup and hold slack from or to it.

A port passes when the view's slack is at most the flat slack, within half a
picosecond of numerical noise, and at least the flat slack less the bound.
A port timed on one side only fails, and one timed on neither fails unless
case analysis holds it on both sides or it is listed: the top's tied outputs
and unread inputs, and the hold checks that the top's constraints remove
(``mk/views.mk``). ``make view-check-release-1-1`` runs the check on
views written as release 1.1's were, from the levels as built, and must fail, and ``make view-check-selftest`` on a
slice view with one hold arc lowered by 0.2 ns, where the intact view
passes.

Slice budgets as built
----------------------

The slice keeps release 1.0's layout and is signed off a second time, against
the budgets that the top as built leaves at each port bit, measured on flat
timing (``make slice-budgets``, ``scripts/slice_budgets.tcl``). Its
configuration, ``signoff/mfd_slice_budgets.toml``, includes the slice's
locked limits, reads the mode SDCs in ``flow/handoff`` and has a frozen
table that keeps everything from release 1.0's slice: ports, netlist, clock
tree, logic, placement, base layers, pins, pin order, outline and every
routing layer, with goals of no cell added, removed, moved or resized and no
net rerouted. The frozen table starts from the slice's ``final.def``, since
the sign-off refuses a start that is the judged database itself. The planning
budgets that built release 1.0 stay in ``flow/sdc/mfd_slice.budgets.tcl``.
*Integration notes* (Budgets as built) gives the method and the table.

The top on the slice views
--------------------------

``signoff/mfd_top_views.toml`` signs the top off on the slice's new
views: the same locked limits, the top's database, GDS and
synthesized netlist, the views at each corner, and
``flow/handoff/mfd_top.views.sdc`` after each mode's SDC, which puts 1.0 on
the slice instances' cell delays. ``depth_derates`` gives the reason for
derates under 5% on those instances. Its frozen table starts from the top's
``final.def``, for the same reason as the slice's, and keeps ports,
pins, pin order, outline, clock tree and placement; its goals allow no cell
added, removed or moved and no net rerouted.


Release 1.3
===========

Release 1.2 (commit 5d446a7, run R2) hands over views of release 1.1's
layout. Release 1.3 mends four faults of the AHB-Lite slave around a reset
of one domain and lays the top out again from the mended RTL, with release
1.1's change in ``rtl/`` and ``tb/``. The slice's RTL is unchanged, and
its layout comes out byte-identical to release 1.2's through the changed
ECO stage.
Release 1.2's views, their sign-off and their check are written again from
the new top.

The change
----------

* A CTRL or MBIST write that the slave holds after a reset stays in its
  wait state until status has crossed (``decide`` in ``ahb_regs``), so its
  check never reads the snapshot that the reset left. Before, it was decided
  in its first wait state and only its completion waited, so a CTRL write
  held after ``hresetn`` could set ENABLE while MBIST ran.
* Each side of a crossing is cleared by the other domain's reset only at
  its own clock's edges, as given under Resets. Before, one crossing reset
  cleared both sides asynchronously, so readers outside the crossing, reset
  by their own domain alone, could sample a register half cleared: a
  replica word could be written partly zeroed into another bin, and the
  slave could decide a checked write's response and ERR bit on flags that
  changed within the cycle.
* Status reads as cleared, and checks read it so, from the edge that sets
  CLK_RESET.
* A CTRL or MBIST write reaches the ``clk`` domain only at the edge that
  completes it (``enable_sent`` and ``start_sent`` in ``ahb_regs``), so a
  write whose data phase ``hresetn`` cuts has no effect there. Before, the
  enable and the start toggle left at the edge that decides the write, and
  a reset between that edge and the completion could start MBIST or let a
  block's first beat in. ``spec_ready`` follows a change of ENABLE, and the
  ``clk`` domain takes an MBIST start, one ``hclk`` cycle later than in
  release 1.2 (*Interface*, Spectrum link, Register map, Crossings cut by a
  reset).
* The synchronizers of a pointer or toggle that a reset can change have
  three stages. This adds one ``hclk`` edge to the snapshot latency and one
  ``clk`` edge to the MBIST start and the replica FIFO (*Interface*, Status
  snapshot, Reset and ``ahb_readyout``, Crossings cut by a reset).

Tests
-----

* The top testbench's resets run ends with a CTRL write of 0x3 held after
  ``hresetn`` while MBIST runs, with its address phase at h1 to h6: it must
  get ERROR at the edges given in *Interface*, set ERR.ENABLE_REFUSED, leave
  CTRL at 0 and keep ``spec_ready`` at 0 after the run. On release 1.1's
  slave it completes with OKAY and CTRL reads 0x3. The sign-off plants that
  slave as the fault ``release_1_1_slave``
  (``tests/cases/faults/release_1_1_slave.patch``).
* The same run then cuts an MBIST start and a CTRL write of 0x3 with
  ``hresetn`` between the edge that decides each and the edge that completes
  it, 0.4 to 2.2 ns after the third ``clk`` edge for the start and 0.4 to
  8 ns after the first for the CTRL write, with a block on offer. MBIST must
  read its earlier value after the release, CTRL 0, and no beat may be
  taken. With the enable and the start leaving at the deciding edge, MBIST
  read BUSY after every cut start and the block's beats were taken.
* ``make reset-crossing`` (``tb/reset_crossing_tb.sv``) models the reset
  tree's skew, which RTL simulation does not show, for faults 2 and 3 of the
  list above: ``hresetn`` 300 ps before a ``clk`` edge with a replica word in
  flight and at a random phase with ENABLE set, and ``rst_n`` around the
  edge that ends the wait state of an MBIST start and of a CTRL write
  refused for a running MBIST. ``make reset-crossing-selftest`` runs it on
  release 1.1's slave, where it must report crossing outputs and flags
  changing between edges and a kept replica word overwritten.

