===========
Interface
===========

This document gives everything that can be seen at the ports and registers of
``mfd_top`` and ``mfd_slice``. The function behind them is given in the
*Specification* (``specification.rst``). "Edge t" is a rising edge of the
port's clock, and a signal is "at the pins at edge t" when it is sampled by
edge t. Complex words are 32 bits with I in bits 15:0 and Q in bits 31:16,
both signed.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 10 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 118 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - ``clk`` domain reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - ``hclk`` domain reset, active low
   * - ``spec_valid``
     - in
     - 1
     - ``clk``
     - west
     - spectrum beat valid
   * - ``spec_last``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a block
   * - ``spec_data``
     - in
     - 128
     - ``clk``
     - west
     - element e in bits 32e+31 to 32e
   * - ``spec_ready``
     - out
     - 1
     - ``clk``
     - west
     - the detector takes a beat
   * - ``rpt_valid``
     - out
     - 1
     - ``clk``
     - east
     - report word valid
   * - ``rpt_last``
     - out
     - 1
     - ``clk``
     - east
     - last word of a report
   * - ``rpt_data``
     - out
     - 64
     - ``clk``
     - east
     - report word
   * - ``rpt_ready``
     - in
     - 1
     - ``clk``
     - east
     - the bearing processor takes a word
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - south
     - HSEL
   * - ``ahb_addr``
     - in
     - 16
     - ``hclk``
     - south
     - HADDR[15:0]
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - south
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - south
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - south
     - HSIZE
   * - ``ahb_burst``
     - in
     - 3
     - ``hclk``
     - south
     - HBURST, not used
   * - ``ahb_prot``
     - in
     - 4
     - ``hclk``
     - south
     - HPROT, not used
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - south
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - south
     - HREADY of the bus
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - south
     - HREADYOUT
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - south
     - HRDATA
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - south
     - HRESP, 1 is ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 60
     - shift
     - south
     - chain inputs, chains 12e to 12e+11 through slice e, 48 to 59 top
   * - ``scan_out``
     - out
     - 60
     - shift
     - south
     - chain outputs

The spectrum and report link outputs come straight from registers.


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
   :widths: 45 55

   * - Beats
     - Outcome
   * - exactly 512, ``spec_last`` on the 512th
     - good block, processed and reported
   * - ``spec_last`` on beat n < 512
     - block dropped after beat n
   * - beat 512 without ``spec_last``
     - block dropped, and every later beat is discarded up to and including
       the next one with ``spec_last``

Each dropped block, however it ends, adds one to a dropped-block count that
saturates at 255 and sets ERR.FRAME_DROP. Drops are counted in link order.
The count is handed on when the next good block has been received, and that
block carries it in its report header, so the header of good block n counts
the blocks dropped between good blocks n-1 and n, whatever the processing
timing. A dropped block gives no report and does not change the block number.

``spec_ready`` is 1 only while the ``clk`` domain is out of reset, no MBIST
runs or is starting, and one of these holds:

* a block has been started (its first beat taken) and its ``spec_last`` has not
  yet been taken, including the discard after a missing ``spec_last``,
* the detector is enabled and the spectrum stores are free, that is, no good
  block is held in them. A good block holds them from its last beat until its
  scale 7 timer reaches 520 cycles, after its last multiply-phase read.

A cleared enable therefore takes effect only between blocks. A block whose
first beat has been taken is received through its ``spec_last``, processed and
reported, and the detector stops after it.


Report link
===========

A word is taken at an edge where ``rpt_valid`` and ``rpt_ready`` are both 1.
``rpt_data`` and ``rpt_last`` are held while ``rpt_valid`` is 1 and
``rpt_ready`` is 0, and ``rpt_valid`` stays 1 until the word is taken. A
report is a header and then three words per candidate in list order
(descending key), with ``rpt_last`` on the final word. With no candidate,
``rpt_last`` is on the header.

.. list-table:: Header
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:48
     - block number, counting processed blocks from 0 after ``rst_n``,
       wrapping at 65,535
   * - 47:40
     - candidate count N, 0 to ``CAND_DEPTH`` (8)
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


Slice ports
===========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized ``clk`` reset, used directly as an asynchronous
       reset
   * - ``ctl_start``
     - in
     - 1
     - start of a scale
   * - ``ctl_busy``
     - out
     - 1
     - the slice is inside a scale
   * - ``spw_valid``
     - in
     - 1
     - spectrum store write
   * - ``spw_addr``
     - in
     - 9
     - bin
   * - ``spw_data``
     - in
     - 32
     - spectrum bin
   * - ``rep_valid``
     - in
     - 1
     - replica bin valid
   * - ``rep_data``
     - in
     - 32
     - replica bin
   * - ``res_valid``
     - out
     - 1
     - result valid
   * - ``res_data``
     - out
     - 48
     - I in 15:0, Q in 31:16, magnitude in 47:32
   * - ``bist_en`` ... ``bist_clr``
     - in
     - 16
     - MBIST command bus, below
   * - ``bist_fail``
     - out
     - 3
     - sticky fail flags: 0 ``u_spec_store``, 1 ``u_fft_bank0``,
       2 ``u_fft_bank1``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - slice chains

Every slice input is registered at the boundary before any logic, and every
output comes straight from a register.

Scale timing
------------

``ctl_start`` is 1 at the pins at exactly one edge S for each scale, and only
while ``ctl_busy`` is 0. The slice registers ``ctl_start`` at its boundary
before its sequencer. In the list below a register that "rises on edge t" is
set by edge t, so the top samples the new value at edge t+1.

* ``ctl_busy`` rises on edge S+1 and falls on edge S+5141.
* Spectrum bin k (k = 0 to 511) is read from the store at edge S+3+k.
* Replica bin k is at the pins at edge S+4+k with ``rep_valid`` at 1.
  ``rep_valid`` is 1 at exactly those 512 edges.
* Replica bin k and spectrum bin k meet in the multiplier input register at
  edge S+5+k.
* ``res_valid`` is at the pins at 1 for 512 consecutive edges, S+4630 to
  S+5141, with delay n at edge S+4630+n. The offset is the same for every
  scale and every slice. The top uses ``res_valid`` and not the offset.
* From S to the last result beat the slice takes 5,142 cycles (limit 6,400).
* While ``res_valid`` is 0, ``res_data`` holds the last result word (delay 511
  of the previous scale). From ``rst_n`` until the first result it is 0.
* ``rst_n`` clears ``ctl_busy``, ``res_valid``, ``res_data`` and ``bist_fail``
  at once, without a clock edge.

Spectrum writes
---------------

A spectrum write is one word at an edge where ``spw_valid`` is 1, stored at
bin ``spw_addr`` one edge later. Writes may come one a cycle at any time,
except that ``spw_valid`` must be 0 at the pins at every edge from S+2 to
S+513 of each scale, because the multiply phase reads the store then. An
assertion in the slice checks this. The top writes the next block's bins only
after the multiply phase of scale 7, and its first write is at the slice pins
at S+523 at the earliest.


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
rises. The bus is registered once more at the input of every collar, the
slice's included. Each wrapper delays ``bist_en`` by one register to the
macro's ``BIST_EN``, so that it reaches the macro with the first operation,
and forces its functional memory enable low from one cycle before to one
cycle after every change of ``BIST_EN``. A read at the pins at edge t whose
data differs from the expected word sets the macro's fail flag at
``bist_fail`` on edge t+3. The flag stays set until ``bist_clr``. Every
write uses an all-ones bit mask.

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
follows. IDLE and BUSY transfers get a zero-wait OKAY. Bursts are handled as
a sequence of single transfers, and ``ahb_burst`` and ``ahb_prot`` are not
used. Only ``ahb_addr[15:2]`` is decoded. ``ahb_rdata`` is 0 outside the data
phase of a read.

.. list-table:: Wait states
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Data phase
   * - read of any register
     - zero wait states, OKAY
   * - write of THRESH, WINDOW, ERR or a read-only register
     - zero wait states, OKAY. A write to a read-only register is ignored.
   * - write of CTRL or MBIST
     - one wait state, then OKAY or the ERROR response
   * - replica write
     - zero wait states while the replica FIFO has space
   * - transfer that gets ERROR at its address
     - the standard two-cycle ERROR response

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

Reset and ``ahb_readyout``
--------------------------

No transfer completes while the slave is in reset, and none completes after
either reset until the ``clk`` domain's status has crossed into ``hclk``, so
a read after a reset can never show stale status.

* ``ahb_readyout`` is 0 while ``hresetn`` is low and until the third
  ``hclk`` edge after it rises. It is then 1 for one cycle, so an address
  phase can be taken at the fourth edge, and 0 again until the first status
  snapshot has arrived, a few ``hclk`` cycles later. A transfer taken at the
  fourth edge waits in its data phase.
* During ``rst_n`` alone register accesses go on. When the release has been
  seen in ``hclk`` (STATUS.CLK_RESET back at 0), ``ahb_readyout`` is 0 until
  the first snapshot has arrived.

Note that ``ahb_readyout`` at 0 during ``hresetn`` departs from the AMBA AHB
protocol specification (section Reset), which asks every slave to drive
HREADYOUT high during reset. The slave holds it low because its data phase
and its registers are in reset, and a transfer that the bus completed then
would be lost without an error. The interconnect must therefore not require
HREADYOUT high from this slave during reset.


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
     - a block has started and its last report word has not yet left
       refinement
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
     - a candidate fell off a full list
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
     - BUSY (write: START)
     - RW
     - 0
     - read: MBIST runs. Write 1: start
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
     - processed blocks, wrapping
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
   undefined. Either reset clears both bits. While
   the ``clk`` domain is in reset the bits are held at 0, and a CTRL write
   that is not refused gets OKAY and changes nothing. REP_VALID is cleared
   when the slave accepts an MBIST start, even if the ``clk`` domain refuses
   the start later. REP_VALID is only software's statement that the replicas
   are loaded. Clearing ENABLE
   stops the detector after the block in progress.

STATUS
   ACTIVE and IDLE come from the ``clk`` domain in the status snapshot, and
   CLK_RESET is ``rst_n`` synchronized into ``hclk``. IDLE is 1 when the
   ``clk`` domain reports that its enable is 0, that no block is being
   received, held in the spectrum stores, processed or refined, and that
   ``spec_ready`` stays 0. IDLE does not cover MBIST. IDLE stays 0 until two
   snapshots have arrived after ENABLE was cleared and after any reset, so a
   snapshot taken before the ``clk`` domain saw the change can never show
   idle. For a few cycles after ENABLE is set, IDLE can still read 1.

ERR
   Only ``hresetn`` clears ERR. An event in the same cycle as a write of 1
   to its bit sets the bit, so no event is lost. FRAME_DROP and
   CAND_OVERFLOW arrive in the status snapshot, up to about eight ``hclk``
   cycles after the event. MBIST_REFUSED is set by a start refused on the
   ``hclk`` side (with ERROR) and by a start refused on the ``clk`` side
   (after an OKAY), when that answer arrives.

REPLICA
   A replica write is accepted only while STATUS.IDLE is 1, ENABLE is 0,
   MBIST.BUSY is 0 and STATUS.CLK_RESET is 0, all as seen by the slave.
   Otherwise it gets ERROR and sets ERR.REP_REFUSED, and nothing is written.
   An accepted write goes through the eight-entry FIFO into the ``clk``
   domain. Writes reach the banks in the order they were accepted. A block
   starts only when the FIFO and its output register are empty.

MBIST
   A write of 1 is accepted only under the same condition as a replica
   write. An accepted start sets BUSY, clears DONE, PASS and MBIST_FAIL in
   the ``hclk`` domain at once, and holds them so until the ``clk`` domain
   answers. The ``clk`` domain checks again that the detector is idle. If it
   is not, BUSY falls, DONE, PASS and MBIST_FAIL show the previous run again,
   and ERR.MBIST_REFUSED sets. When a run ends, BUSY falls, DONE rises, and
   MBIST_FAIL and PASS give the result. The result stays until the next
   accepted start or ``rst_n``, and it is kept across ``hresetn`` alone. A
   write of 0 has no effect, and a refused start leaves the previous result
   in place. ``rst_n`` ends a running MBIST with BUSY and DONE at 0.

THRESH, WINDOW
   They cross to the ``clk`` domain as held data and are latched at each
   block start. A block uses the values latched at its start. Only
   ``hresetn`` resets them.

SCALE_CYCLES, BLOCK_COUNT
   They are counted in the ``clk`` domain and read through the status
   snapshot. SCALE_CYCLES is the longest scale of the last completed block.
   A scale is counted from the edge at which the slices take ``ctl_start``,
   counted as 1, to the edge that takes the last result into the top's input
   register (5,142 cycles). BLOCK_COUNT counts processed blocks and wraps.
   Both are updated at the end of every processed block and cleared by
   ``rst_n``. They are kept across ``hresetn`` alone.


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
   * - MBIST against functional use
     - They never meet. MBIST starts only while the detector is stopped and
       idle. While it runs, ``spec_ready`` is 0, no block starts and replica
       writes get ERROR. The functional memory enables are forced low around
       every ``BIST_EN`` change. After MBIST every macro's contents are
       undefined.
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
       and MBIST_FAIL reads 0, so no read can return the previous run's
       result.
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
       by every earlier write. Status that comes from the ``clk`` domain lags
       by up to about eight ``hclk`` cycles.
   * - ERR bit set by an event and cleared by a write in the same cycle
     - The bit stays set, so no event is lost.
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


Resets at the ports
===================

Each reset alone leaves the other domain's own logic running, and no port
accepts a transfer while the logic behind it is in reset. The minimum lengths
are 12 ``clk`` cycles for ``rst_n`` and 5 ``hclk`` cycles for ``hresetn``,
and the *Specification* gives the reasons.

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
     - The block being received is completed and processed, then the
       detector stops because ENABLE is 0.
   * - report link
     - ``rpt_valid`` falls at once, and a report being sent ends without
       ``rpt_last``. The next header has block number 0.
     - The report in progress is completed.
   * - AHB-Lite
     - Register accesses go on. STATUS.CLK_RESET reads 1 from two ``hclk``
       cycles after ``rst_n`` falls. Replica writes and MBIST starts get
       ERROR from the assertion until two snapshots have arrived after the
       release, and a CTRL write that sets ENABLE gets ERROR while
       CLK_RESET reads 1. Replica writes still in the FIFO are lost, ENABLE
       and REP_VALID are cleared and a running MBIST ends with DONE 0. A
       replica write waiting for FIFO space completes with OKAY once the
       reset empties the FIFO, and its word is lost. The FIFO fills only
       when ``clk`` runs slower than specified, so this case needs a
       clock outside the specification. After the
       release the next transfer waits until the first snapshot has
       arrived.
     - A transfer in progress is lost. ``ahb_readyout`` is 0 during the
       reset and until the first snapshot has arrived, apart from the one
       cycle given under AHB-Lite slave. Registers take their reset values
       and replica writes still in the FIFO are dropped. MBIST, SCALE_CYCLES
       and BLOCK_COUNT read the values kept in the ``clk`` domain.
   * - slice ports
     - Every slice output is 0 at once.
     - No effect.

After ``rst_n`` the replica contents are undefined. Reload every replica and
set REP_VALID before you set ENABLE.
