..
   ============================================================================
   interface.rst  Ports, registers and transfer rules of both levels
   ============================================================================

==========================================
Arenite-STRG Interface Specification
==========================================

Arenite-STRG receives eight sampled serial channels, recovers their blocks in
eight lane partitions (``strg_lane``), and deskews, matches and records them at
the top (``strg_top``). This document gives what is seen at the ports and
registers of both levels. Timing budgets, sizes and their derivation are in the
Arenite-STRG Specification.

1. Conventions
==============

Bit 0 of every serial field is the first bit on the wire. A block is held with
its first bit in bit 0: bits 1 to 0 are the sync header, and the payload
follows in transmission order. A 66-bit block leaves bits 129 to 66 at zero.

Times are counted in units of 2^-10 ns, which is 1/64 of a sample at 16 GS/s.
A time within a lane cycle is written {sample index, fraction}: the sample
index (0 to 15) and a 6-bit fraction of a sample.

Active-low resets end with ``_n``. ``core_rst_n`` and the lane resets are
asserted asynchronously and released synchronously inside the block.
``hresetn`` is released synchronously to HCLK by the AHB system and is used
directly as the synchronous reset of the HCLK domain.

2. Lane Partition Ports
=======================

The lane partition has the following ports. Inputs marked static are
configuration values that change only while the lane is not using them (see
section 5.3).

.. table:: strg_lane ports

   ======================== ===== ====== =========== ==============================================
   Port                     Dir   Width  Clock       Function
   ======================== ===== ====== =========== ==============================================
   ``lane_clk``             in    1      --          Forwarded word clock (LANE_CLK), 1.0 GHz
   ``lane_rst_n``           in    1      async       Lane domain reset
   ``lane_sample``          in    128    LANE_CLK    Sixteen 8-bit samples, sample k in bits 8k+7:8k
   ``core_clk``             in    1      --          Core clock (CORE_CLK), 1.0 GHz
   ``core_rst_n``           in    1      async       Core domain reset of the read side
   ``cfg_mode``             in    2      static      Line coding (table in section 5.1)
   ``cfg_threshold``        in    8      static      Decision threshold code
   ``cfg_hysteresis``       in    4      static      Hysteresis in codes
   ``cfg_rate``             in    20     static      Nominal bits per lane cycle, unsigned 4.16, 40000h to C0000h
   ``cfg_kp``               in    4      static      Proportional gain, right shift of the phase error
   ``cfg_ki``               in    4      static      Integral gain, right shift of the phase error, at least ``cfg_kp`` + 3
   ``cfg_seed``             in    23     static      128b/130b scrambler seed of this lane
   ``cfg_marker``           in    24     static      40GBASE-R alignment marker bytes M2, M1, M0
   ``cfg_load``             in    1      HCLK        Load toggle for the configuration inputs
   ``cfg_load_ack``         out   1      LANE_CLK    Acknowledge toggle, equals ``cfg_load`` once loaded
   ``lane_in_reset``        out   1      LANE_CLK    The lane domain is in reset
   ``eb_valid``             out   1      CORE_CLK    A block is presented
   ``eb_pop``               in    1      CORE_CLK    Remove the presented block
   ``eb_block``             out   130    CORE_CLK    Block bits
   ``eb_type``              out   3      CORE_CLK    Block type (section 4)
   ``eb_marker``            out   1      CORE_CLK    The block is a deskew marker of its coding
   ``eb_gap``               out   1      CORE_CLK    Blocks were lost or lock was regained before this block
   ``eb_time``              out   26     CORE_CLK    Start time {lane cycle[15:0], sample[3:0], fraction[5:0]}
   ``eb_lane_cycle``        out   16     CORE_CLK    Lane cycle count, synchronised, binary
   ``st_block_lock``        out   1      CORE_CLK    Block lock, synchronised
   ``st_cdr_lock``          out   1      CORE_CLK    Recovered phase is tracking, synchronised
   ``st_lane_reset``        out   1      CORE_CLK    The lane domain is in reset, synchronised
   ``st_overflow_count``    out   8      CORE_CLK    Blocks dropped at a full buffer, wraps
   ``test_mode``            in    1      static      Test mode, bypasses reset synchronisers
   ``scan_en``              in    1      static      Scan shift enable
   ``scan_in``              in    12     scan        Scan chain inputs
   ``scan_out``             out   12     scan        Scan chain outputs
   ======================== ===== ====== =========== ==============================================

Samples are unsigned codes. A code above ``cfg_threshold`` is a 1 bit, so the
decision level is threshold + 1/2. With ``cfg_kp`` 4 and ``cfg_ki`` 8, the lane
sets ``st_cdr_lock`` within 2 us of the load and recovers every bit after it,
with none wrong, lost or repeated, on a noise-free line that meets the
following conditions:

- The line is within 300 ppm of ``cfg_rate`` and carries at most 11.95 bits a
  lane cycle.
- Both levels lie at least 2h + 4 codes from the decision level, where h is
  ``cfg_hysteresis`` halved and rounded down. From ``cfg_rate`` 50000h
  (3.2 samples a UI) up, h + 4 codes are enough.
- Each edge ramps linearly over at least one sample (62.5 ps) and at most one
  UI. Up to ``cfg_rate`` 60000h (2.67 samples a UI), a ramp of 1/4 sample is
  enough.

Above ``cfg_rate`` 60000h, ``st_cdr_lock`` can stay 0 on edges sharper than one
sample.

``eb_time`` gives the time of the leading edge of the block's first bit,
counted from sample 0 of the lane word with the given lane cycle count. The
lane cycle count is a free-running 16-bit count of ``lane_clk`` cycles that
restarts at 0 when the lane reset ends. ``eb_lane_cycle`` follows it through a
Gray-coded crossing and lags it by three to four core cycles from the end of
the buffer's clear handshake after a reset. Until then it holds its last
value, which is 0 after a core reset.

3. Read Interface
=================

The read interface presents the oldest block of the elastic buffer. The
outputs ``eb_valid``, ``eb_block``, ``eb_type``, ``eb_marker``, ``eb_gap`` and
``eb_time`` come from registers and change only after a core clock edge.

- When ``eb_valid`` is 1 and ``eb_pop`` is 1 at a core clock edge, the block is
  removed. The next block, if any, is presented after that edge, so a block can
  be removed in every cycle.
- ``eb_pop`` is ignored while ``eb_valid`` is 0.
- ``eb_marker`` and ``eb_gap`` are 0 while ``eb_valid`` is 0, from the first
  core clock edge of a reset on.
- A block that is written into the buffer is presented at most six core cycles
  after the write, and blocks are presented in the order written.
- While the buffer holds ``EB_DEPTH`` blocks, a new block is dropped,
  ``st_overflow_count`` increases by one, and the next block that is written
  carries ``eb_gap`` = 1.
- The first block after lock is gained, and the first after the lane reset
  ends, carry ``eb_gap`` = 1.

While either reset of the lane is asserted, and until both sides of the buffer
have been cleared after it, ``eb_valid`` is 0, except that after a lane reset
is asserted the reset request takes up to four core cycles to reach the read
side. A block presented in those cycles was written completely before the
reset and may be removed. No block written before a lane
or core reset is presented after it. Blocks that the lane writes during the
clear handshake after a core reset are dropped without a count, and the first
block written after it carries ``eb_gap`` = 1.

4. Block Types
==============

The lane classifies each block as follows.

.. table:: Block type codes

   ===== ================ ============================================================
   Code  Name             Block
   ===== ================ ============================================================
   0     ``DATA``         Sync header 0,1 (first bit 0)
   1     ``CONTROL``      64b/66b sync header 1,0 that is not ``MARKER``
   2     ``MARKER``       In mode 2, an alignment marker equal to ``cfg_marker``
   3     ``ORDERED_SET``  128b/130b sync header 1,0 other than EIEOS and SKP
   4     ``EIEOS``        128b/130b electrical idle exit ordered set
   5     ``SKP``          128b/130b SKP ordered set of 66 to 194 bits
   7     ``INVALID``      Sync header 0,0 or 1,1
   ===== ================ ============================================================

``eb_marker`` is 1 for ``MARKER`` in mode 2, and for ``EIEOS`` and ``SKP`` in
mode 3. A SKP ordered set longer than 130 bits is presented with its first 130
bits.

5. Lane Behaviour
=================

5.1 Line codings
----------------

.. table:: Lane modes

   ============ ============================================= ==================================================
   ``cfg_mode`` Coding                                        Payload presented
   ============ ============================================= ==================================================
   0            Off, no blocks are written                    --
   1            64b/66b, one lane (10GBASE-R)                 Descrambled by x^58 + x^39 + 1
   2            64b/66b, multi-lane with markers (40GBASE-R)  As received, scrambled
   3            128b/130b (8 GT/s)                            Data blocks descrambled, ordered sets as received
   ============ ============================================= ==================================================

In mode 1 the self-synchronous descrambler runs over every payload bit. In
mode 2 the lane does not descramble, because the transmitter scrambles the
aggregate stream before it deals blocks to the lanes. The top descrambles the
aligned link (section 8). An alignment marker is a control block whose payload
is M0, M1, M2, BIP3, M4, M5, M6, BIP7 with M4 to M6 the complements of M0 to
M2. It matches when M0 to M2 and M4 to M6 agree with ``cfg_marker``. BIP3 and
BIP7 are not compared.

Mode 3 needs ``cfg_rate`` 80000h, with the line within 300 ppm of 8 GT/s.
Its scrambler is the per-lane LFSR X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1
of the 8 GT/s PCI Express physical layer. It advances by 128 bits for every
block except SKP, a block with an invalid sync header included. It is loaded
with ``cfg_seed`` after each EIEOS. After a SKP that follows a data block, it
is loaded from the SKP's LFSR field. Data block payloads are descrambled.
Ordered sets and blocks with an invalid sync header are presented as
received.

An EIEOS is sync header 1,0 followed by sixteen symbols alternating 00h and FFh.
A SKP ordered set is sync header 1,0, four to twenty symbols AAh, the symbol
E1h (SKP_END) and three further symbols. Its length is 66, 98, 130, 162 or 194
bits.

5.2 Lock
--------

In modes 1 and 2, ``st_block_lock`` rises when the sync header has been valid
at one offset for 63 consecutive blocks, and falls again if the 64th header is
invalid. The 64th block is the first block written. Lock is lost after 16
invalid headers in 64 blocks. In mode 3 lock is gained at an EIEOS or a SKP
ordered set found at any offset, and lost after 8 invalid headers in 64
blocks. A later EIEOS or SKP at a new offset re-aligns the lane. Blocks are
written only while locked. Block lock does not wait for ``st_cdr_lock``, and
bits recovered before ``st_cdr_lock`` is set may slip.

5.3 Configuration loading
-------------------------

The configuration inputs are static: they change only while ``cfg_load``
equals ``cfg_load_ack``. The lane loads all of them into its own registers when
it sees ``cfg_load`` change, and then sets ``cfg_load_ack`` equal to it. After
the lane reset ends, ``cfg_load_ack`` is 0 and the lane loads again when
``cfg_load`` next changes. The lane recovers no bits until its first load.

A load that leaves ``cfg_mode`` unchanged keeps block lock and the
descrambler state and loses no block. A load that changes ``cfg_mode``
restarts block lock in the new mode. Blocks that have passed block lock when
such a load is seen are finished in the mode in which they were framed, and
blocks still in the search stage are dropped. No other block is written until
the lane has gained lock in the new mode, and the block at which it does
carries ``eb_gap`` = 1. ``cfg_seed`` and ``cfg_marker`` take effect at once.

6. Top Ports
============

The top has the following ports.

.. table:: strg_top ports

   ======================== ===== ====== =========== ==============================================
   Port                     Dir   Width  Clock       Function
   ======================== ===== ====== =========== ==============================================
   ``lane<i>_clk``          in    1      --          Word clock of channel i (i = 0 to 7)
   ``lane<i>_rst_n``        in    1      async       Reset of lane i
   ``lane<i>_sample``       in    128    LANE_CLKi   Samples of channel i
   ``core_clk``             in    1      --          Core clock
   ``core_rst_n``           in    1      async       Core domain reset
   ``trig_valid``           out   1      CORE_CLK    One-cycle trigger pulse
   ``trig_fine``            out   16     CORE_CLK    Fine time of the trigger, valid with ``trig_valid``
   ``hclk``                 in    1      --          AHB-Lite clock, 250 MHz
   ``hresetn``              in    1      HCLK        AHB reset, released synchronously to HCLK
   ``hsel``                 in    1      HCLK        AHB-Lite slave select
   ``haddr``                in    17     HCLK        Byte address
   ``htrans``               in    2      HCLK        Transfer type
   ``hwrite``               in    1      HCLK        Write
   ``hsize``                in    3      HCLK        Transfer size
   ``hburst``               in    3      HCLK        Burst type (not used)
   ``hprot``                in    4      HCLK        Protection (not used)
   ``hwdata``               in    32     HCLK        Write data
   ``hready``               in    1      HCLK        Previous transfer complete
   ``hrdata``               out   32     HCLK        Read data
   ``hreadyout``            out   1      HCLK        Transfer done
   ``hresp``                out   1      HCLK        ERROR response
   ``test_mode``            in    1      static      Test mode
   ``scan_en``              in    1      static      Scan shift enable
   ``scan_in``              in    124    scan        Scan inputs, lane i on bits 12i+11:12i, top on 123:96
   ``scan_out``             out   124    scan        Scan outputs, numbered as ``scan_in``
   ======================== ===== ====== =========== ==============================================

``trig_fine`` is the time from the leading edge of the first bit of the B block
to the rising core clock edge that launches ``trig_valid``, in units of
2^-10 ns, and saturates at FFFFh. For a B block that belongs to a link, the
block of the latest member lane counts.

7. AHB-Lite Slave
=================

The slave accepts 32-bit accesses (``hsize`` = 2) on word addresses. Any other
size, and a 32-bit access to an address that is not word aligned, ends with a
two-cycle ERROR response and has no effect. ``hburst`` and
``hprot`` are ignored. A transfer starts when ``htrans[1]`` is set (NONSEQ or
SEQ, each taken as a single access), so ``htrans[0]`` is not read and BUSY
is answered as IDLE. Undefined addresses read 0 and ignore writes, with OKAY.
Registers in the HCLK domain (offsets below 400h) complete with no wait state,
except ``APPLY`` (section 7.2).
Core-domain status (400h to 4FFh) and the history window (10000h to 1FFFFh)
are read through a handshake to the core clock, with ``hreadyout`` low until
the data is back. Writes there are ignored, with OKAY.

A read of the core-domain status or the history window while ``core_rst_n`` is
asserted, or before the core reset synchroniser has released, ends with ERROR.
The release reaches HCLK through a synchroniser, so such a read can still end
with ERROR up to three HCLK cycles after the core has left reset. Reads from
the fourth HCLK cycle on are served. A core reset that starts during such a
read also ends it with ERROR, unless the core's answer has already reached
HCLK. The read then ends with OKAY and that answer, which is valid. A read
that ``hresetn`` cuts off is dropped, and the next core-domain read waits
until the answer of the dropped one has arrived and been discarded. Other
registers remain accessible during a core or lane reset.

``hresetn`` acts only at a rising ``HCLK`` edge. After the first edge at which
it is low, and until it is released, ``hreadyout`` is 1 and ``hresp`` is 0.
Before that edge both outputs are undefined.

7.1 Register map
----------------

Configuration registers are staging registers. A write to ``APPLY`` copies
them into the registers that the core and the lanes use.

.. table:: HCLK-domain registers

   ========== ============== ===== =============================================================
   Offset     Name           Type  Fields
   ========== ============== ===== =============================================================
   000h       ``ID``         RO    53545247h
   004h       ``VERSION``    RO    [31:16] 0001h, [7:0] ``EB_DEPTH``
   008h       ``APPLY``      WO    Any value applies the staging registers (section 7.2)
   00Ch       ``APPLY_STAT`` RO    [0] an apply or a lane reload is in progress, [1] last apply ended with ERROR
   010h       ``LINK``       RW    [7:0] member lanes, [9:8] link coding: 0 none, 1 40GBASE-R, 2 128b/130b
   014h       ``SEQ``        RW    [3:0] A patterns, [7:4] B patterns, [8] B alone, [9] arm
   018h       ``WINDOW``     RW    [15:0] A-to-B window in blocks, 0 for no limit
   01Ch       ``POST``       RW    [7:0] blocks recorded after the trigger block
   100h+40h*p ``PAT_VAL``    RW    Pattern p value, five words, bits 31:0 first (129:128 in word 4)
   120h+40h*p ``PAT_MASK``   RW    Pattern p mask, five words; 1 compares the bit
   13Ch+40h*p ``PAT_CFG``    RW    [7:0] lanes searched, [10:8] type, [11] compare type
   200h+20h*i ``LANE_MODE``  RW    Lane i: [1:0] ``cfg_mode``
   204h+20h*i ``LANE_RX``    RW    [7:0] threshold, [11:8] hysteresis, [15:12] kp, [19:16] ki
   208h+20h*i ``LANE_RATE``  RW    [19:0] ``cfg_rate``
   20Ch+20h*i ``LANE_SEED``  RW    [22:0] ``cfg_seed``
   210h+20h*i ``LANE_MARK``  RW    [23:0] ``cfg_marker``: M0 in [7:0], M1 in [15:8], M2 in [23:16]
   ========== ============== ===== =============================================================

After ``hresetn`` every RW field is 0, except ``LANE_RX`` (threshold 80h,
hysteresis 4, kp 4, ki 8) and ``LANE_RATE`` (A5000h, 10.3125 Gb/s).

.. table:: Core-domain status, read through the handshake

   =========== ================ ===========================================================
   Offset      Name             Fields
   =========== ================ ===========================================================
   400h+10h*i  ``LANE_STAT``    [0] block lock, [1] CDR lock, [2] lane in reset, [3] offset measured, [15:8] overflow count
   404h+10h*i  ``LANE_OFFSET``  [15:0] core cycle count minus lane cycle count
   480h        ``LINK_STAT``    [0] aligned, [1] skew beyond range seen, [2] realigned since apply, [15:8] member lanes whose offset is measured
   484h        ``TRIG_STAT``    [0] armed, [1] A seen, [2] triggered, [3] a lane's history has frozen
   488h        ``TRIG_TIME_LO`` Start time of the B block, bits 31:0
   48Ch        ``TRIG_TIME_HI`` Start time of the B block, bits 63:32
   490h        ``TRIG_FINE``    [15:0] ``trig_fine`` of the last trigger
   4A0h+4h*i   ``HIST_PTR``     Lane i: [7:0] next write entry, [15:8] trigger entry, [16] 256 entries written
   =========== ================ ===========================================================

``TRIG_STAT`` bit 1 is set by an A match while armed. A trigger, an arming
apply, a core reset and a window count beyond ``WINDOW`` clear it.

7.2 Apply
---------

A write to ``APPLY`` holds ``hreadyout`` low until the core and every lane that
is not in reset have loaded the staging registers, then ends with OKAY. A lane
that is in reset loads the applied values when its reset ends, before it
recovers any bits. The applied lane values are held on the HCLK side, so
staging writes after the apply never reach a lane that reloads later. If the
core is in reset when ``APPLY`` is written, or enters reset before it has
loaded, the write ends with ERROR and ``APPLY_STAT`` bit 1 is set. If the core
reset starts after the core has loaded but before its acknowledge has reached
HCLK, the write also ends with ERROR, and the core holds the new values. An
apply waits for any lane reload still in progress before it copies the staging
registers. The core keeps its applied values through a core reset, and only
``hresetn`` returns them to the reset values. After ``hresetn`` every lane
reloads the reset values at once, without waiting for an apply. Because the bus
stalls during an apply, ``APPLY_STAT`` bit 0 can be read as 1 only while a lane
reloads after its reset or after ``hresetn``. Staging writes may be made at any time and take
effect only at the next ``APPLY``.

``SEQ`` bit 9 arms the sequencer at the apply. An apply with bit 9 set clears
the trigger status and every lane's history pointer, and starts recording. An
apply with bit 9 clear disarms the sequencer and stops recording.

A core reset alone clears ``TRIG_STAT`` and every ``HIST_PTR``. When it ends,
the sequencer is armed again, and recording starts from entry 0, if the last
apply armed it. An apply that a core reset cuts off after the copy leaves the
lanes with the new values, whether or not the core has loaded them, and ends
with ERROR, so software must apply again.

8. Link Deskew and Matching
===========================

Lanes named in ``LINK`` form one link. In 128b/130b the deskew marker is an
EIEOS or a SKP ordered set, and in 40GBASE-R the lane's own alignment marker.
The top holds each member lane at a marker until every member presents one,
then removes one block from every member in the same cycle, which is one link
slot. The markers of that slot are of one type (EIEOS or SKP in 128b/130b),
and every member has block lock. While aligned the top checks that the
members present markers in the same slot. The link leaves alignment, drops
its held blocks, and hunts for a new common marker in these cases:

- the members' markers are more than ``EB_DEPTH - 4`` blocks apart;
- a member's block carries ``eb_gap`` (an overflow or a regained lock), apart
  from a held marker, the first slot, and a block that is discarded between
  the member's gain of block lock and its first held marker;
- a member's marker comes in a slot where another member has none;
- the markers are not all held, or a slot is not complete, within 16,383 core
  cycles;
- a member is in reset or has no measured offset;
- a member loses block lock while the link is aligned;
- a member has been without block lock while markers were held, and the
  markers are not all held ``EB_DEPTH - 3`` blocks after the first of them,
  at 6.4 ns a block in 40GBASE-R and 16.25 ns in 128b/130b;
- the core is reset, or an apply changes ``LINK``.

While hunting, a member without block lock does not make the other members
drop their held markers before that wait ends, so its first block after lock
can meet them. A member's blocks between its gain of block lock and its first
held marker are discarded without a new hunt while the member discards at
most ``EB_DEPTH - 4`` of them. If it discards more, the link hunts again
without setting ``LINK_STAT`` bit 1. When held markers are of two types, the
type held last is dropped, unless one of its markers carries ``eb_gap``, in
which case the type held before is dropped.

While hunting, blocks that are not markers are discarded. No link block
reaches the matcher until the link is aligned. A slot of the old link that is
already on its way to the matcher when an apply changes ``LINK`` is still
matched and recorded, so after an apply that also arms the sequencer, the
history can hold such a slot ahead of the new link's first slot.

In a 40GBASE-R link the top descrambles the payload of every non-marker block,
using the last 58 scrambled payload bits of the preceding non-marker block in
PCS lane order. The PCS lane order is the order of the member lanes by index.
If the last member's marker carries ``eb_gap``, the first 58 payload bits of
the first member's first block after alignment are not the transmitted data.
A lane outside the link passes every block to the matcher as it arrives.

A pattern p matches a block of lane i when bit i of ``PAT_CFG`` is set,
``(block XOR value) AND mask`` is zero, and, with compare type set, the type
equals ``PAT_CFG`` bits 10 to 8. The A event is a match of any pattern in
``SEQ`` bits 3 to 0, and B a match of any in bits 7 to 4. When armed, a B match
that comes after an A match, and within ``WINDOW`` blocks of the A block's
lane, triggers. With ``SEQ`` bit 8 set, any B match triggers. The A block and
the B block may be on different lanes. A trigger pulses ``trig_valid`` once,
records the B block's start time, and disarms the sequencer. Each lane's
history records ``POST`` further blocks and then freezes until the next arming
apply.

9. History
==========

Each lane writes every block that reaches the matcher, while armed or until
``POST`` blocks after the trigger, into its own 256-entry circular history. The
history window at 10000h holds lane i at 10000h + 2000h*i, entry e at 20h*e,
and word w of the entry at 4h*w.

.. table:: History entry words

   ===== ==============================================================================
   Word  Contents
   ===== ==============================================================================
   0-3   Block bits 127 to 0
   4     [1:0] block bits 129:128, [4:2] type, [5] marker, [6] gap, [7] trigger block,
         [10:8] lane, [11] A match, [15:12] pattern matches, [31:16] link slot count
   5     Start time bits 31 to 0
   6     Start time bits 63 to 32
   7     0
   ===== ==============================================================================

The start time is the lane's ``eb_time`` converted to core time with the
lane's measured offset, in units of 2^-10 ns from the end of the core reset. A
block that began before the end of the core reset carries a negative start
time, in two's complement. The offset is measured after each lane reset and
after each core reset. Until it is measured the lane's blocks wait in its
elastic buffer, and none is dropped for that reason. The link slot count
counts link slots from alignment, and is 0 for a lane outside the link.

A history read and a history write of the same lane in one core cycle are
served write first. The read then waits, and returns the entry as it is after
the write. Reads of other lanes' histories are independent.
