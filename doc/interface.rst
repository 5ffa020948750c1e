===========
Interface
===========

This document gives everything that can be seen at the ports and registers of
``mfd_top`` and ``mfd_slice``. The function behind them is given in the
*Specification* (``specification.rst``). Complex words are 32 bits with I in
bits 15:0 and Q in bits 31:16, both signed.

"Edge t" is a rising edge of the port's clock. A signal is "at the pins at
edge t" when it is sampled by edge t, whichever side drives it. A register
"rises on edge t" (or falls, or is set) when edge t loads the new value, so
the new value is at the pins at edge t+1. Counts of ``hclk`` edges after an
event in the ``clk`` domain start with the first ``hclk`` edge after it. Every
figure in this document holds at the specified clocks, ``clk`` at 118 MHz and
``hclk`` at 50 MHz, unless it says otherwise. A figure that depends on the
phase between the clocks is given as a bound, and a two-flop synchronizer is
counted as taking its input at its first edge, as in RTL simulation.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 19 6 7 8 7 13 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - main clock, 118 MHz
   * - ``rst_n``
     - in
     - 1
     - none
     - south
     -
     - ``clk`` domain reset, active low, asserted asynchronously and
       released through a synchronizer on ``clk``
   * - ``hclk``
     - in
     - 1
     -
     - south
     -
     - fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - none
     - south
     -
     - ``hclk`` domain reset, active low, asserted asynchronously and
       released through a synchronizer on ``hclk``
   * - ``spec_valid``
     - in
     - 1
     - ``clk``
     - west
     -
     - spectrum beat valid
   * - ``spec_last``
     - in
     - 1
     - ``clk``
     - west
     -
     - last beat of a block
   * - ``spec_data``
     - in
     - 128
     - ``clk``
     - west
     -
     - element e in bits 32e+31 to 32e
   * - ``spec_ready``
     - out
     - 1
     - ``clk``
     - west
     - 0 (``rst_n``)
     - the detector takes a beat
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - 0 (``rst_n``)
     - report word valid
   * - ``rpt_last``
     - out
     - 1
     - ``clk``
     - east
     - 0 (``rst_n``)
     - last word of a report
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - east
     - 0 (``rst_n``)
     - report word
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - east
     -
     - the bearing processor takes a word
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - south
     -
     - HSEL
   * - ``ahb_addr``
     - in
     - 16
     - ``hclk``
     - south
     -
     - HADDR[15:0]
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - south
     -
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - south
     -
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - south
     -
     - HSIZE
   * - ``ahb_burst``
     - in
     - 3
     - ``hclk``
     - south
     -
     - HBURST, not used
   * - ``ahb_prot``
     - in
     - 4
     - ``hclk``
     - south
     -
     - HPROT, not used
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - south
     -
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - south
     -
     - HREADY of the bus
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - south
     - 1 (``hresetn``, with IDLE on the bus)
     - HREADYOUT
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - south
     - 0 (``hresetn``)
     - HRDATA
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - south
     - 0 (``hresetn``)
     - HRESP, 1 is ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - south
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 60
     - shift
     - south
     -
     - chain inputs, chains 12e to 12e+11 through slice e, 48 to 59 top
   * - ``scan_out``
     - out
     - 60
     - shift
     - south
     -
     - chain outputs

The spectrum and report link outputs and ``ahb_resp`` come straight from
registers. ``ahb_readyout`` and ``ahb_rdata`` are decoded from ``hclk``
registers without a final register. Every output changes only after an edge
of its clock or when a reset asserts. The Reset column gives the value while
the named reset is low. ``ahb_readyout`` is unknown at power-on until the
second ``hclk`` edge of the reset (see AHB-Lite slave).


Spectrum link
=============

A beat is taken at an edge where ``spec_valid`` and ``spec_ready`` are both 1.
Beat k of a block (k = 0 to 511) carries bin k of each element, element e in
``spec_data`` bits 32e+31 to 32e, I in the low half. The receiver puts no
other condition on ``spec_valid``.

Blocks are framed on ``spec_last``, not on a beat count. A block is the beats
up to and including the one with ``spec_last``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beats
     - Outcome
   * - exactly 512, ``spec_last`` on the 512th
     - good block, processed and reported
   * - ``spec_last`` on the n-th beat, n < 512
     - block dropped at beat n
   * - a 512th beat without ``spec_last``
     - block dropped at beat 512, and every later beat is discarded up to
       and including the next one with ``spec_last``

A drop is counted at the beat named in the table, so a discard that follows
a missing ``spec_last`` belongs to that one drop however long it lasts. Each
drop adds one to a dropped-block count that saturates at 255 and raises the
ERR.FRAME_DROP event. Drops are counted in link order. The count is handed on
when the next good block has been received, and that block carries it in its
report header, so the header of good block n counts the blocks dropped
between good blocks n-1 and n, whatever the processing timing. A dropped
block gives no report and does not change the block number.

Reception and start
-------------------

A block is received from its first beat to its ``spec_last``. A good block
then waits in the spectrum stores until it starts, at the first edge at
which the conditions given in the *Specification* (Block schedule) hold.
When they hold already, a good block whose last beat is taken at edge T
starts at edge T+1. From its start until refinement has handed its last
report word to the report transmitter the block is active (STATUS.ACTIVE).

``spec_ready`` comes from a register. It is 1 at the pins at edge t+1
exactly when all of these hold after edge t:

* the ``clk`` domain is out of reset,
* no MBIST runs, and no MBIST start has reached the ``clk`` domain at edge t,
* a block is being received (its first beat has been taken and its
  ``spec_last`` has not, the discard after a missing ``spec_last``
  included), or ENABLE is set in the ``clk`` domain and the spectrum stores
  are free.

The stores are held by a good block from its last beat until its scale 7 has
read them. For a block whose last beat is taken at edge T and which starts at
once, ``spec_ready`` is 0 from edge T+1 and rises again on edge T+36,539, so
the next block's first beat can be taken at edge T+36,540 at the earliest.

A change of ENABLE leaves for the ``clk`` domain at the ``hclk`` edge that
completes the CTRL write and reaches it through a two-flop synchronizer, so
``spec_ready`` changes on the third ``clk`` edge after that edge, and the pins
show it from the fourth.
A cleared enable takes effect only between blocks. A block whose first beat has been taken is
received through its ``spec_last``, processed and reported, and the detector
stops after it.


Report link
===========

A word is taken at an edge where ``rpt_valid`` and ``rpt_ready`` are both 1.
``rpt_data`` and ``rpt_last`` are held while ``rpt_valid`` is 1 and
``rpt_ready`` is 0, and ``rpt_valid`` stays 1 until the word is taken. While
``rpt_valid`` is 0, ``rpt_data`` and ``rpt_last`` hold the last word taken,
or 0 after ``rst_n``. A report is a header and then three words per
candidate in list order (descending key), with ``rpt_last`` on the final
word. With no
candidate, ``rpt_last`` is on the header.

.. list-table:: Header
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:48
     - block number n, the number of blocks processed before this one since
       ``rst_n``, modulo 65,536
   * - 47:40
     - candidate count N, 0 to ``CAND_DEPTH``
   * - 39:32
     - blocks dropped on the link between the previous good block and this
       one, or since ``rst_n`` for the first (saturating at 255)
   * - 31
     - 1 if that count is not zero
   * - 30
     - candidate list overflow in this block
   * - 29:0
     - zero

.. list-table:: Candidate word 0
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:61
     - scale, 0 to 7
   * - 60:52
     - delay, 0 to 511
   * - 51:36
     - key (surface value)
   * - 35:26
     - scale fraction, signed, units of 1/256
   * - 25:16
     - delay fraction, signed, units of 1/256
   * - 15:12
     - zero
   * - 11
     - delay at an edge (0 or 511)
   * - 10
     - scale at an edge (0 or 7)
   * - 9
     - delay fit not made (fraction 0)
   * - 8
     - scale fit not made (fraction 0)
   * - 7:0
     - rank, 0 to N-1

Candidate word 1 holds the correlation of element 0 in bits 31:0 and of
element 1 in bits 63:32. Word 2 holds elements 2 and 3 in the same way. Each
is the slice's I and Q at the candidate's scale and delay.

``CAND_DEPTH`` is a parameter of ``mfd_top``, 8 as built (*Specification*,
Units). How the key is formed, how THRESH qualifies a delay and how WINDOW
suppresses candidates near a stronger one, including the list order of equal
keys and which entry falls off a full list, are given in the
*Specification*, sections Surface value, Qualification and Candidate list.

Report timing
-------------

Without back-pressure the report of a block that starts at once after its
last beat at edge T has these edges:

* The header rises on edge H = T+41,167+j, where j is 3, 2 or 1 when the
  last delay of scale 7 that qualifies (*Specification*, Qualification) is
  511, 510 or 509, and 0 otherwise, because refinement starts once the last
  candidate has left the accumulator.
* The three words of rank r rise on edges H+31+34r, H+32+34r and
  H+33+34r. ``rpt_valid`` is 0 between the header and rank 0 and between
  ranks.

Back-pressure on ``rpt_ready`` loses nothing. The report transmitter holds
two words and refinement a third, and then refinement waits. The next block
starts only after refinement has handed the last word of the report to the
transmitter, so it can start while the last two words still wait. A good
block received meanwhile waits in the spectrum stores, and ``spec_ready``
then stays 0 until it has started and its scale 7 has read the stores.


Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Reset
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     -
     - the top's synchronized ``clk`` reset, asserted in the slice at once
       and released through the slice's own two-flop synchronizer
   * - ``ctl_start``
     - in
     - 1
     -
     - start of a scale
   * - ``ctl_busy``
     - out
     - 1
     - 0
     - the slice is inside a scale
   * - ``spw_valid``
     - in
     - 1
     -
     - spectrum store write
   * - ``spw_addr``
     - in
     - 9
     -
     - bin
   * - ``spw_data``
     - in
     - 32
     -
     - spectrum bin
   * - ``rep_valid``
     - in
     - 1
     -
     - replica bin valid
   * - ``rep_data``
     - in
     - 32
     -
     - replica bin
   * - ``res_valid``
     - out
     - 1
     - 0
     - result valid
   * - ``res_data``
     - out
     - 48
     - 0
     - I in 15:0, Q in 31:16, magnitude in 47:32
   * - ``bist_en``, ``bist_port``, ``bist_we``, ``bist_re``, ``bist_addr``,
       ``bist_inv``, ``bist_bg``, ``bist_clr``
     - in
     - 1 each, ``bist_addr`` 9
     -
     - MBIST command bus, below
   * - ``bist_fail``
     - out
     - 3
     - 0
     - sticky fail flags: 0 ``u_spec_store``, 1 ``u_fft_bank0``,
       2 ``u_fft_bank1``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan, as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     -
     - slice chains

Every port except ``scan_en``, ``test_mode`` and the chains is timed on
``clk``. Every slice input is registered at the boundary before any logic,
the MBIST bus in the input register of its collar, and every output comes
straight from a register.

Slice reset
-----------

``rst_n`` clears every output at once, without a clock edge, to the value in
the Reset column. It must stay low for at least two ``clk`` edges, which the
SRAM wrappers' registers without reset need to follow the collars (the top
holds it low far longer). The slice takes its inputs again from the third
edge after ``rst_n`` rises (the first with ``test_mode`` at 1), so every
input must be idle at the first two.

Scale timing
------------

``ctl_start`` is 1 at the pins at exactly one edge S for each scale. The slice
registers ``ctl_start`` at its boundary before its sequencer.

* ``ctl_busy`` rises on edge S+1 and falls on edge S+5141.
* Spectrum bin k (k = 0 to 511) is read from the store at edge S+3+k.
* Replica bin k must be at the pins at edge S+4+k with ``rep_valid`` at 1,
  and ``rep_valid`` must be 1 at exactly those 512 edges.
* Replica bin k and spectrum bin k meet in the multiplier input register at
  edge S+5+k.
* ``res_valid`` is at the pins at 1 for 512 consecutive edges, S+4630 to
  S+5141, with delay n at edge S+4630+n. The offset is the same for every
  scale and every slice. The top uses ``res_valid`` and not the offset.
* From S to the last result beat the slice takes 5,142 cycles (limit 6,400).
* While ``res_valid`` is 0, ``res_data`` holds the last result word (delay 511
  of the previous scale), or 0 after ``rst_n``.
* ``ctl_start`` must be 0 at the pins at edges S+1 to S+5140, so the next
  scale can start at edge S+5141 at the earliest. The top starts it at
  S+5145.

Spectrum writes
---------------

A spectrum write is one word at an edge where ``spw_valid`` is 1, stored at
bin ``spw_addr`` one edge later. Writes may come one a cycle at any time,
except that ``spw_valid`` must be 0 at the pins at every edge from S+2 to
S+513 of each scale, because the multiply phase reads the store then. The top
writes the next block's bins only after the multiply phase of scale 7, and
its first write is at the slice pins at S+523 at the earliest.

Assertions
----------

The slice does not check its input rules in logic. Its assertions flag a
broken rule in simulation, and the results of that scale are then undefined.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Assertion
     - Rule
   * - ``start_when_idle``
     - ``ctl_start`` only outside S+1 to S+5140
   * - ``replica_alignment``
     - ``rep_valid`` at the pins exactly at S+4 to S+515
   * - ``replica_latency``
     - the replica word at the pins at edge t is in the multiplier input
       register at edge t+1
   * - ``spectrum_write_outside_read``
     - no spectrum write at S+2 to S+513


MBIST command bus
=================

``mbist_ctrl`` drives one registered bus to the four slices and to
``top_bist``, with the same latency to all 18 macros.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Signal
     - Width
     - Meaning
   * - ``bist_en``
     - 1
     - BIST mode, the early enable of the wrappers
   * - ``bist_port``
     - 1
     - 0 port A, 1 port B (a single-port macro does nothing while it is 1)
   * - ``bist_we``
     - 1
     - write this cycle
   * - ``bist_re``
     - 1
     - read and compare this cycle
   * - ``bist_addr``
     - 9
     - address
   * - ``bist_inv``
     - 1
     - data is the background with every bit inverted
   * - ``bist_bg``
     - 1
     - background: 0 all zeros, 1 checkerboard (0x5555... at even addresses,
       0xAAAA... at odd ones)
   * - ``bist_clr``
     - 1
     - clear the sticky fail flags

``bist_en`` rises one cycle before the first operation and falls one cycle
after the last one, and ``bist_clr`` is 1 in the cycle in which ``bist_en``
rises. ``bist_we`` and ``bist_re`` are never 1 together. The bus is
registered once more at the input of every collar, the slice's included.
Each wrapper delays ``bist_en`` by one register to the macro's ``BIST_EN``,
so that it reaches the macro with the first operation, and forces its
functional memory enable low from one cycle before to one cycle after every
change of ``BIST_EN``. Every write uses an all-ones bit mask. Both ports of a
two-port macro are read-write ports, and ``bist_port`` selects the one that
takes both the writes and the reads.

A read whose ``bist_re`` is at the slice pins at edge t, and whose data
differs from the expected word, sets the macro's ``bist_fail`` bit on edge
t+4. The flag stays set until ``bist_clr``. A ``bist_clr`` at the pins at
edge t clears the flags on edge t+1 and drops every read whose ``bist_re``
was at the pins at edges t-3 to t, so a failing compare in the same cycle
leaves the flag clear.

The 18 fail bits are numbered 3e+m for slice e and macro m of that slice
(0 spectrum store, 1 and 2 the IFFT banks), 12 to 15 for the replica banks
0 to 3 and 16 and 17 for the surface banks 0 and 1.

At the slice, ``spw_valid`` must be 0 at every edge at which ``bist_en`` is 1
and at the two edges after it returns to 0, because the wrappers hold the
functional enables low then and the write is lost. ``ctl_start`` is issued
only while ``bist_en`` is 0, and the spectrum must be written again after
MBIST, since MBIST leaves every macro's contents undefined.


AHB-Lite slave
==============

A transfer is addressed to the slave at an ``hclk`` edge where ``ahb_sel``,
``ahb_trans[1]`` (NONSEQ or SEQ) and ``ahb_ready`` are all 1. Its data phase
follows. Bursts are handled as a sequence of single transfers, and
``ahb_burst`` and ``ahb_prot`` are not used. Only ``ahb_addr[15:2]`` is
decoded. ``ahb_rdata`` is 0 outside the data phase of a read.

.. list-table:: Data phase in normal operation
   :header-rows: 1
   :widths: 42 58

   * - Transfer
     - Data phase
   * - IDLE or BUSY
     - zero wait states, OKAY, also in reset and during the hold after it
       (see Reset and ``ahb_readyout``)
   * - read of any register
     - zero wait states, OKAY
   * - write of THRESH, WINDOW, ERR or a read-only register
     - zero wait states, OKAY. A write to a read-only register is ignored.
   * - write of CTRL or MBIST, accepted
     - one wait state, then OKAY
   * - write of CTRL or MBIST, refused
     - one wait state with ``ahb_resp`` at 0, then the two-cycle ERROR
       response
   * - replica write
     - zero wait states while the replica FIFO has space
   * - transfer that gets ERROR at its address
     - the two-cycle ERROR response

A CTRL or MBIST write is checked in its wait state, against ``ahb_wdata`` and
the registers as they stand in that cycle, and the edge that ends the wait
state decides it. After a reset, until status has crossed from the ``clk``
domain, the wait state lasts until it has, so a checked write is never decided
on status that the reset left (see Reset and ``ahb_readyout``). Every other
transfer is checked at the edge that takes its address phase.

The replica FIFO holds eight words, and the ``clk`` side takes one word a
cycle, so at the specified clocks the FIFO never fills and replica writes
never wait. A write that finds the FIFO full waits until it has space.

A transfer that gets ERROR changes no register and writes no replica, apart
from the ERR bit it sets. These transfers get ERROR:

* any transfer with ``ahb_size`` other than 2 (32 bits), which sets no ERR
  bit even in the replica range,
* any address outside the register map (0x0024 to 0x3FFF, 0x8000 to 0xFFFF),
* a read of REPLICA,
* a replica write that is not accepted (see REPLICA), which sets
  ERR.REP_REFUSED,
* a write of 1 to MBIST that is not accepted (see MBIST), which sets
  ERR.MBIST_REFUSED,
* a CTRL write with ENABLE at 1 while STATUS.CLK_RESET is 1 or with
  REP_VALID at 0 in the written value, and a CTRL write with either bit at 1
  while MBIST reads BUSY 1, which sets ERR.ENABLE_REFUSED.

Status snapshot
---------------

STATUS.ACTIVE and IDLE, MBIST, MBIST_FAIL, SCALE_CYCLES, BLOCK_COUNT, the
answer to an MBIST start and the FRAME_DROP and CAND_OVERFLOW events come
from the ``clk`` domain as a snapshot. A snapshot is taken at a ``clk`` edge
and is in the registers from the fourth ``hclk`` edge after it. The next one
is taken at the third ``clk`` edge after that, so a snapshot arrives every
four or five ``hclk`` cycles.

A change made by a ``clk`` edge is in the registers at the latest at the
ninth ``hclk`` edge after it (180 ns, 21.2 ``clk`` cycles), and a read
whose data phase ends after that edge returns it. The ERR bits of the events
are set one ``hclk`` edge after their snapshot arrives, so at the latest at
the tenth edge. For other clock periods (``clk`` period Tc, ``hclk`` period
Th) the period is a whole number of ``hclk`` cycles above 2Tc+3Th and at
most 3Tc+4Th, and a change is in the registers within 8Th+3Tc. In silicon
each synchronizer can take its input one edge late, which can add two
``hclk`` cycles to the latency and one to the period.

Reset and ``ahb_readyout``
--------------------------

The slave takes no transfer into effect while its logic is in reset, and
after either reset it holds the first transfer until status has crossed from
the ``clk`` domain, so a read after a reset never shows stale status. The
data phase of an IDLE or BUSY transfer, or of an address phase with
``ahb_sel`` at 0, is never held. It completes at the next edge with OKAY, as
the AMBA AHB protocol specification asks (section Transfer types).

While ``hresetn`` is low and the bus issues IDLE, as the protocol requires,
``ahb_readyout`` is 1 and ``ahb_resp`` is 0, as the AMBA AHB protocol
specification asks of a slave in reset (section Reset). The data phase in
flight when the reset asserts completes at the next edge with OKAY and has no
effect, and a read returns 0. If an address phase is taken while ``hresetn``
is low nonetheless, it has no effect and completes with OKAY, at the next edge
if it was taken at the first edge of the reset and otherwise after two wait
states.

The slave's reset synchronizer holds its logic in reset for two ``hclk``
edges after ``hresetn`` rises, and STATUS.CLK_RESET, whose synchronizer
``hresetn`` also resets, reads 1 until the fourth. The bus may start a
transfer as soon as ``hresetn`` is high. The slave samples such an address
phase in registers without a reset, as the protocol allows, holds its data
phase with ``ahb_readyout`` at 0 and carries it out once its logic has left
reset, as if it had come at the fourth edge. The edges h1, h2 and so on are
the ``hclk`` edges after ``hresetn`` rises, and s is the edge at which the
first snapshot arrives, h6 or h7 at the specified clocks.

.. list-table:: ``ahb_readyout`` after ``hresetn``
   :header-rows: 1
   :widths: 28 72

   * - Edges
     - ``ahb_readyout`` at the pins
   * - h1 to h4
     - 1. An address phase taken at h1, h2 or h3 is kept, ``ahb_readyout``
       is 0 from the next edge on, and the kept address phase is taken at
       h4. Otherwise an address phase can be taken at h4.
   * - h5 to s+1, after a transfer taken at h4
     - 0, because the first snapshot arrives at s. The transfer completes
       at s+2. A CTRL or MBIST write is decided at s+2, where an accepted
       CTRL write sets CTRL, and completes at s+3 with OKAY, where an
       accepted write leaves for the ``clk`` domain, or at s+4 with the
       ERROR response. One that gets ERROR at its address
       completes at h6 all the same. A transfer taken at the edge that
       completes that ERROR completes at s+2, and one taken later, up to
       s+1, is kept and carried out at s+2, so a read completes at s+3.
   * - h5 to s+1, with no transfer taken at h4
     - 1 while the data phase in flight is IDLE. A transfer taken at h5 to
       s+1 is kept in the same registers, ``ahb_readyout`` is 0 from the
       next edge to s+2, and the slave carries the transfer out at s+2 as
       if its address phase came then. A read completes at s+3, and a CTRL
       or MBIST write at s+4 with OKAY or at s+5 with the ERROR response.
   * - s+2 on
     - as in normal operation

After ``rst_n`` alone the same hold applies, with the ``hclk`` edge c that
clears STATUS.CLK_RESET in place of h4, and the first snapshot arrives at
c+3 or c+4 (s). CLK_RESET is set by the second ``hclk`` edge after ``rst_n``
falls and cleared by the second or third after it rises. Up to edge c
accesses go on with the usual wait states, and no address phase is kept,
except that an accepted CTRL or MBIST write whose wait state ends at c is
held like a read taken at c and completes at s+2, and a CTRL write checked while
CLK_RESET reads 1 changes nothing. A transfer taken at c holds
``ahb_readyout`` at 0 at c+1 to s+1 and completes at s+2; a CTRL or MBIST
write taken at c is decided at s+2. A transfer taken at the edge that
completes an ERROR response in flight at c completes at s+2, and one taken
later, up to s+1, is kept and carried out at s+2. With no transfer taken at c,
``ahb_readyout`` stays 1, and a transfer taken at c+1 to s+1 is kept and
carried out at s+2, so a read completes at s+3.

The two registers that keep an address phase are cleared by the first two
``hclk`` edges of a reset. At power-on, and when ``hresetn`` falls within two
cycles after an address phase was kept, ``ahb_readyout`` can therefore be
unknown or 0 until the second ``hclk`` edge of the reset, and 1 from then
on. With ``test_mode`` at 1 the synchronizers are bypassed, the kept address
phase is taken at h2 instead of h4, and the first snapshot arrives sooner.


Register map
============

Unused bits read 0 and are ignored on writes. RW1C bits are cleared by
writing 1. Reset values are those that both resets leave, and CLK_RESET
reads 1 until the release of ``rst_n`` has been seen in ``hclk``. Which
reset clears a field is given with each register below the table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 22 8 10 28

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - CTRL
     - 0
     - ENABLE
     - RW
     - 0
     - detector enabled
   * -
     -
     - 1
     - REP_VALID
     - RW
     - 0
     - software declares the replicas loaded
   * - 0x0004
     - STATUS
     - 0
     - ACTIVE
     - RO
     - 0
     - a block is active, from its start until its last report word has
       left refinement
   * -
     -
     - 1
     - IDLE
     - RO
     - 0
     - the detector is stopped and idle
   * -
     -
     - 2
     - CLK_RESET
     - RO
     - 1
     - the ``clk`` domain is in reset
   * - 0x0008
     - ERR
     - 0
     - REP_REFUSED
     - RW1C
     - 0
     - a replica write was refused
   * -
     -
     - 1
     - MBIST_REFUSED
     - RW1C
     - 0
     - an MBIST start was refused
   * -
     -
     - 2
     - FRAME_DROP
     - RW1C
     - 0
     - a spectrum block was dropped
   * -
     -
     - 3
     - ENABLE_REFUSED
     - RW1C
     - 0
     - a CTRL write was refused
   * -
     -
     - 4
     - CAND_OVERFLOW
     - RW1C
     - 0
     - a block's candidate list overflowed (header bit 30)
   * - 0x000C
     - THRESH
     - 15:0
     - THRESH
     - RW
     - 0x0400
     - qualification threshold
   * - 0x0010
     - WINDOW
     - 8:0
     - WINDOW
     - RW
     - 4
     - suppression window in delays
   * - 0x0014
     - MBIST
     - 0
     - BUSY
     - RO
     - 0
     - MBIST runs, or a start waits for its answer
   * -
     -
     - 0
     - START
     - WO
     -
     - write 1 to start MBIST, 0 has no effect
   * -
     -
     - 1
     - DONE
     - RO
     - 0
     - the last run finished
   * -
     -
     - 2
     - PASS
     - RO
     - 0
     - DONE and no fail bit set
   * - 0x0018
     - MBIST_FAIL
     - 17:0
     - FAIL
     - RO
     - 0
     - sticky fail bit per macro, numbered as in MBIST command bus
   * - 0x001C
     - SCALE_CYCLES
     - 15:0
     - SCALE_CYCLES
     - RO
     - 0
     - longest scale of the last completed block, in ``clk`` cycles
   * - 0x0020
     - BLOCK_COUNT
     - 15:0
     - BLOCK_COUNT
     - RO
     - 0
     - processed blocks, modulo 65,536
   * - 0x4000
     - REPLICA
     - 31:0
     - bin word
     - WO
     - undefined
     - replica bin, I in 15:0, Q in 31:16, at 0x4000 + ((scale x 512 + bin)
       x 4), up to 0x7FFC

CTRL
   An accepted CTRL write sets both bits to the written values, and a refused
   one (see AHB-Lite slave) changes neither. A write of ENABLE at 1 is
   refused while STATUS.CLK_RESET is 1 and when the written REP_VALID is 0,
   so you enable the detector with 0x3. A write that sets either bit is
   refused while MBIST reads BUSY 1, because MBIST leaves the replicas
   undefined. Either reset clears both bits. While the ``clk`` domain is in
   reset the bits are held at 0, and a CTRL write that is not refused gets
   OKAY and changes nothing. This includes a write that sets ENABLE and
   whose wait state ends at the first or second ``hclk`` edge after
   ``rst_n`` falls, before CLK_RESET is set. REP_VALID is cleared when the
   slave accepts an MBIST start, even if the ``clk`` domain refuses the start
   later. REP_VALID is only software's statement that the replicas are
   loaded. Clearing ENABLE stops the detector after the block in progress.

STATUS
   ACTIVE and IDLE come from the snapshot, and CLK_RESET is ``rst_n``
   synchronized into ``hclk``. IDLE is 1 when the ``clk`` domain reports that
   its enable is 0, that no block is being received, held in the spectrum
   stores, processed or refined, and that ``spec_ready`` stays 0. IDLE covers
   neither MBIST, nor the replica FIFO, nor the report transmitter, which can
   still hold the last two words of a report. IDLE stays 0 until two
   snapshots have arrived after the write that clears ENABLE completes and
   after either reset, so a snapshot taken before the ``clk`` domain saw the
   change can never show idle. After ENABLE is set, IDLE can still read 1
   until the snapshot latency has passed from the third ``clk`` edge after
   the edge that completes the write.

ERR
   Only ``hresetn`` clears ERR. An event in the same cycle as a write of 1
   to its bit sets the bit. REP_REFUSED is set at the edge that takes the
   refused address phase, and ENABLE_REFUSED and MBIST_REFUSED at the edge
   that decides the refused write (see AHB-Lite slave). CAND_OVERFLOW is
   raised by each insertion that overflows the list. FRAME_DROP, CAND_OVERFLOW and an MBIST
   start refused by the ``clk`` domain are events of the ``clk`` domain. Each
   is kept there until a snapshot takes it and sets its bit as given under
   Status snapshot. A reset that clears the crossing first loses it (see
   Resets at the ports).

REPLICA
   Write the replica spectrum itself, not its conjugate. The slice multiplies
   the spectrum by the conjugate of the replica, and the product is scaled
   as given in the *Specification* (Fixed-point formats, Product). A replica
   write is accepted only while STATUS.IDLE is 1, ENABLE is 0, MBIST.BUSY is
   0 and STATUS.CLK_RESET is 0, all as seen by the slave. Otherwise it gets
   ERROR and sets ERR.REP_REFUSED, and nothing is written. An accepted write
   goes through the FIFO into the ``clk`` domain. Writes reach the banks in
   the order they were accepted, each at the latest at the seventh ``clk``
   edge after the edge that completes its write. A block starts only when
   the FIFO and its output register are empty. The banks keep their contents
   over ``hresetn`` alone.

MBIST
   A write of 1 is accepted only under the same condition as a replica
   write. An accepted start sets BUSY and clears DONE, PASS and MBIST_FAIL
   in the ``hclk`` domain at once, and holds them so until the answer of the
   ``clk`` domain arrives. The ``clk`` domain answers every start as soon as
   it reaches it, and the answer is in the registers at the latest at the
   eleventh ``hclk`` edge after the start write completes. Before it answers,
   the ``clk`` domain checks again that the detector is idle. If it is not,
   BUSY falls, DONE, PASS and MBIST_FAIL show the previous run again, and
   ERR.MBIST_REFUSED sets. Otherwise the run goes on, and MBIST_FAIL shows
   the fail bits found so far. The run ends 20,487 ``clk`` cycles after the
   edge at which the ``clk`` domain takes the start. BUSY then falls, DONE
   rises, and MBIST_FAIL and PASS give the result, each after the snapshot
   latency. The result stays until the next accepted start or ``rst_n``, and
   it is kept across ``hresetn`` alone. A refused start leaves the previous
   result in place. ``rst_n`` ends a running MBIST with BUSY and DONE at 0.

THRESH, WINDOW
   They cross to the ``clk`` domain together as held data and are latched at
   each block start. A block uses the values latched at its start, so a
   write applies to whole blocks only. Every block that starts more than
   four ``hclk`` and four ``clk`` cycles after the write completes uses it
   (six ``hclk`` cycles cover both). Only ``hresetn`` resets them.

SCALE_CYCLES, BLOCK_COUNT
   They are counted in the ``clk`` domain and read through the snapshot.
   SCALE_CYCLES is the longest scale of the last completed block. A scale is
   counted from the edge at which the slices take ``ctl_start``, counted as
   1, to the edge that takes the last result into the top's input register
   (5,142 cycles). BLOCK_COUNT counts processed blocks modulo 65,536, so after
   the report with block number n it reads n+1. The ``clk`` domain updates
   BLOCK_COUNT one edge and SCALE_CYCLES two edges after refinement has
   handed the block's last report word to the report transmitter, which
   without back-pressure is the edge that takes that word on the link. Both
   are cleared by ``rst_n`` and kept across ``hresetn`` alone.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - replica write against the broadcast
     - They never meet. A replica write is accepted only while the detector
       is stopped and idle, and a block starts only with the FIFO and its
       output register empty. A block uses exactly the replicas written
       before its start.
   * - two replica writes
     - They reach the banks in the order they were accepted. A later write to
       the same bin wins.
   * - MBIST start against replica writes still in the FIFO
     - The order is free. IDLE does not cover the FIFO, so a start can be
       accepted right after a replica write. At the specified clocks every
       such word reaches its bank before MBIST takes the banks. Either way
       MBIST leaves the banks undefined and clears REP_VALID.
   * - MBIST against functional use
     - They never meet. MBIST starts only while the detector is stopped and
       idle. While it runs, ``spec_ready`` is 0, no block starts and replica
       writes get ERROR. The functional memory enables are forced low around
       every ``BIST_EN`` change. After MBIST every macro's contents are
       undefined.
   * - MBIST start against the report transmitter
     - They never meet. MBIST does not use the report link, and the last
       two words of a report are sent as usual while it runs.
   * - MBIST start against ENABLE
     - AHB accesses are in order, so the earlier one wins. After an accepted
       ENABLE the start is refused. An accepted start clears REP_VALID, and
       a CTRL write that sets ENABLE or REP_VALID is refused until MBIST
       reads BUSY 0. Software must not set REP_VALID again before it has
       reloaded the replicas.
   * - MBIST start against a block start
     - If the ``hclk`` side accepted the start from a snapshot that was
       already stale, the ``clk`` side refuses it. BUSY falls, DONE, PASS and
       MBIST_FAIL show the previous run again, ERR.MBIST_REFUSED sets and
       REP_VALID stays 0. MBIST and a block never run together.
   * - MBIST restart against the status read
     - From the accepted start write on, MBIST reads BUSY 1, DONE 0, PASS 0
       and MBIST_FAIL reads 0 until the answer arrives, so no read can return
       the previous run's result.
   * - accumulator writes against refinement reads
     - They never meet. Refinement starts after the last surface write of
       scale 7, and the next block, whose accumulator writes the surface
       again, starts only after refinement has handed its last report word
       to the report transmitter.
   * - candidate insertions against refinement
     - They never meet. The list is quiescent when refinement starts and is
       cleared at the next block start.
   * - list clear against a candidate
     - They never meet, because candidates arrive only during the scales. If
       they did, the clear would win and the list would be empty.
   * - spectrum writes against the multiply phase
     - They never meet. The next block's bins are written only after the
       multiply phase of scale 7, and an assertion in the slice checks it.
   * - two AHB accesses
     - They take effect in bus order. A read returns the register as left
       by every earlier write. Status from the ``clk`` domain lags as given
       under Status snapshot.
   * - ERR bit set by an event and cleared by a write in the same cycle
     - The bit stays set.
   * - CTRL write while the ``clk`` domain is in reset
     - A write that sets ENABLE is refused once STATUS.CLK_RESET reads 1.
       Any other CTRL write gets OKAY and changes nothing, because the reset
       holds both bits at 0.
   * - ENABLE cleared during a block
     - The block whose first beat has been taken is received through its
       ``spec_last``, processed and reported. The detector then stops and
       ``spec_ready`` stays 0.
   * - ENABLE set again before the detector has stopped
     - The detector goes on with the next block.
   * - ENABLE change against the first beat of a block
     - The order is free. Either the beat is taken and the whole block is
       processed and reported, or ``spec_ready`` stays 0.
   * - THRESH or WINDOW write against a block start
     - The order is free. The new value applies to that block or to the next
       one, never to part of a block.
   * - ``bist_clr`` against a failing compare
     - The clear wins, as given under MBIST command bus.


Resets at the ports
===================

Each reset alone leaves the other domain's own logic running, and no port
takes a transfer into effect while the logic behind it is in reset. The
minimum lengths are 12 ``clk`` cycles for ``rst_n`` and 5 ``hclk`` cycles
for ``hresetn``, and the *Specification* gives the reasons. They count edges
of running clocks, so both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``rst_n``
     - ``hresetn``
   * - spectrum link
     - ``spec_ready`` falls at once. The block being received is lost.
       After the release ``spec_ready`` stays 0, because ENABLE has been
       cleared.
     - The block being processed goes on, and so does a block being
       received. That block, or a good block already waiting in the stores,
       is then processed too, and every one of them is reported. The
       detector then stops because ENABLE is 0. A block that starts at the
       fifth ``clk`` edge after the assertion or later uses THRESH 0x0400
       and WINDOW 4, and an earlier one the values from before it or these.
   * - report link
     - ``rpt_valid`` falls at once, and a report being sent ends without
       ``rpt_last``. The next header has block number 0.
     - Reports go on as usual.
   * - AHB-Lite
     - Register accesses go on. From the edge that sets CLK_RESET, the
       second ``hclk`` edge after the assertion, replica writes and MBIST
       starts get ERROR until two snapshots have arrived after the release,
       STATUS reads only CLK_RESET, and MBIST, MBIST_FAIL, SCALE_CYCLES and
       BLOCK_COUNT read 0. A replica write or MBIST start taken before that
       edge may be accepted, and its word or start is lost. A CTRL write that sets ENABLE
       gets ERROR while CLK_RESET reads 1. ENABLE and REP_VALID are cleared,
       replica writes still in the FIFO are lost and a running MBIST ends
       with DONE 0. A replica write waiting for FIFO space completes with
       OKAY once the reset empties the FIFO, and its word is lost. The FIFO
       fills only when ``clk`` runs slower than specified, so this case
       needs a clock outside the specification. THRESH, WINDOW and ERR keep
       their values. After the release the next transfer waits for the
       first snapshot.
     - The transfer in flight has no effect, as given under AHB-Lite slave.
       Registers take their reset values and replica writes still in the
       FIFO are dropped. MBIST, SCALE_CYCLES and BLOCK_COUNT read the values
       kept in the ``clk`` domain once the first snapshot has arrived.
   * - slice ports
     - Every slice output is 0 at once.
     - No effect.

After ``rst_n`` the replica contents are undefined. Reload every replica and
set REP_VALID before you set ENABLE. After ``hresetn`` alone the banks hold
every replica word whose write completed at least three ``hclk`` cycles
before the reset, so if no replica write came later you can set ENABLE with
0x3 again without a reload.

Both resets
-----------

The resets may assert and release at any time, in either order and without
any relation to each other or to the clocks. Each domain leaves reset on its
own clock. While both are low, both columns of the table apply. When
``hresetn`` is released first, the slave takes a kept address phase at h4
as usual but waits for no snapshot, and it works as during ``rst_n`` alone,
with CLK_RESET at 1, until ``rst_n`` is released. When ``rst_n`` is released
first, the ``clk`` domain runs with ENABLE at 0 and the crossings held in
reset until the slave leaves reset. A transfer held for the first snapshot
when ``rst_n`` asserts completes at the edge after the one that sets
CLK_RESET, or at s+2 if that is earlier, and a CTRL or MBIST write held so is
decided at that edge. A reset that asserts again during the release of
either reset has the same outcome as from any other state, provided that
every reset meets its minimum length.

Crossings cut by a reset
------------------------

Each reset clears its own domain's side of every crossing at once. The other
side is cleared at its own clock's edges: the ``hclk`` side from the third
``hclk`` edge after ``rst_n`` falls, with status reading as cleared from the
second, and the ``clk`` side from the third ``clk`` edge after ``hresetn``
falls, with its replica word and MBIST start outputs masked from the second.
Each edge can be one later if a synchronizer's first sample goes
metastable. The crossings' ``clk`` side leaves reset at the second ``clk``
edge after both synchronized resets are high, and the ``hclk`` side at the
second ``hclk`` edge.

* An accepted MBIST start that has not yet reached the ``clk`` domain is
  lost, and MBIST then reads the values kept there. The ``clk`` domain takes a
  start at the fifth ``clk`` edge after the edge that completes the start
  write, at most 42.4 ns after it. A start or CTRL write whose data phase
  ``hresetn`` cuts never reaches the ``clk`` domain.
  A run that has started goes on through ``hresetn`` alone. An answer that
  has not yet reached the registers is lost, and so is its
  ERR.MBIST_REFUSED.
* The ``clk`` side's copy of THRESH and WINDOW takes 0x0400 and 4 where the
  ``clk`` side is cleared. After ``rst_n`` alone the slave sends the kept
  register values again, and they arrive before the first transfer after the
  release completes.
* A FRAME_DROP or CAND_OVERFLOW event that no snapshot has brought to the
  registers is lost, and so are events while the crossing is in reset. A
  dropped block still counts in its report header.
* Replica words in the FIFO are lost, as given above.


Scan and test pins
==================

In functional and MBIST operation ``scan_en`` and ``test_mode`` must be 0.
In scan shift both are 1 and both clocks run at 25 MHz. With ``test_mode``
at 1 every reset synchronizer, the slices' included, passes its reset port
straight through, so each domain leaves reset at the first edge after its
port rises and the tester must time the release. ``scan_en`` at 1 turns every
clock gate on. The chains exist in the stitched netlists, and in the RTL
``scan_out`` is 0. The chain lengths, the ``hclk`` flops on the top's chains
and the lock-up latch between the clock domains are given in the
*Specification* (Scan).
