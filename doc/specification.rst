..
   ============================================================================
   specification.rst  Design plan, sizes, budgets and floorplan
   ============================================================================

==========================================
Arenite-STRG Specification
==========================================

Arenite-STRG is the serial-pattern trigger of an oscilloscope acquisition
ASIC. It recovers bits and blocks from eight sampled channels, deskews the
lanes of one link, matches four masked block patterns on every lane in every
core cycle, and signals an A-then-B trigger to the timebase. It is built in
ASAP7 at 1.0 GHz as two hardened levels: the lane partition ``strg_lane``,
placed eight times, and the top ``strg_top``, which holds the eight lanes,
eight history SRAMs and the shared logic.

What is seen at the ports and registers is given in the Arenite-STRG
Interface Specification and is not repeated here. Figures marked
*(estimate)* rest on estimated cell data, an abstract or the typical-only
SRAM model.

1. Design
=========

1.1 Levels
----------

The design has two hardened levels, listed below.

.. table:: Levels

   ============== ======================== ============================ ===========================
   Level          Contents                 Cells                        Signal layers
   ============== ======================== ============================ ===========================
   ``strg_lane``  One channel, samples     about 41,000                 M2 to M6
                  to elastic buffer
   ``strg_top``   Eight lanes, eight       about 65,000 own cells       M2 to M7
                  SRAMs, deskew, matcher,
                  sequencer, history, AHB
   ============== ======================== ============================ ===========================

The cell counts are those of synthesis at the slow corner with
``EB_DEPTH`` = 8 (41,258 in the lane and 65,155 in the top without its
lanes), and they restate the plan's estimates of 24,000 and 16,000. About
half of the top's cells are its 15,264 flops and the inverters on their
outputs, because the ASAP7 scan flop has only an inverted output. M8 and M9
carry power only.

1.2 Data flow
-------------

Each lane takes one channel's 128-bit word of sixteen 8-bit samples per
``LANE_CLK`` cycle (16 GS/s). It finds threshold crossings, interpolates
their sub-sample time, recovers the bit phase with a proportional-integral
loop, slices 0 to 12 bits per cycle, finds block lock, descrambles where the
coding allows it, classifies each block and writes it into an elastic buffer
of ``EB_DEPTH`` entries. The buffer is read on ``CORE_CLK``.

The top reads the eight buffers, deskews the member lanes of one link,
descrambles a 40GBASE-R link in PCS lane order, matches four patterns on every
lane, runs the A-then-B sequencer, records a 256-block history per lane in one
``fakeram7_256x256`` each, and drives ``trig_valid`` and ``trig_fine`` toward
the timebase. Configuration and history readout use a 32-bit AHB-Lite slave on
``HCLK``.

2. Clocks and Modes
===================

2.1 Clocks
----------

Every clock enters at its own pin. There is no divider, PLL or clock mux in
the block. The clocks are listed below.

.. table:: Clocks

   ================ ================= ======== ========================================================
   SDC clock        Port              Period   Domain
   ================ ================= ======== ========================================================
   ``CORE_CLK``     ``core_clk``      1.0 ns   Top, and the read side of every lane
   ``LANE_CLKi``    ``lane<i>_clk``   1.0 ns   Front end, CDR, block decode and buffer write of lane i
   ``HCLK``         ``hclk``          4.0 ns   AHB-Lite slave and HCLK registers
   ``SCAN_CLK_*``   each of above     10.0 ns  Shift mode only
   ================ ================= ======== ========================================================

The lane clocks are mesochronous with ``CORE_CLK`` at an unknown, constant
phase. They are timed as asynchronous to the core and to each other. Every
crossing is a Gray-coded pointer or count, a synchronised toggle, or data
qualified by one of these. Setup uncertainty is 30 ps and hold uncertainty
8 ps in every domain.

2.2 Modes
---------

The block has two modes, held by case analysis on ``scan_en`` and
``test_mode``.

.. table:: Modes

   ========= =========== ============== ============================================================
   Mode      ``scan_en`` ``test_mode``  Clocks
   ========= =========== ============== ============================================================
   ``func``  0           0              ``CORE_CLK``, ``LANE_CLK0`` to ``LANE_CLK7``, ``HCLK``
   ``shift`` 1           1              ``SCAN_CLK_CORE``, ``SCAN_CLK_LANE0`` to ``7``, ``SCAN_CLK_H``
   ========= =========== ============== ============================================================

In shift mode the tester drives every clock port at 100 MHz, and the SDC
creates one scan clock on each clock port. The scan clocks of different ports
are asynchronous, with the same bounded crossings as in ``func``. One common
scan clock is not used because the elastic-buffer read path would then be a
same-clock path from a lane tree to the core tree, with about 305 ps of hold
requirement against 60 to 100 ps of path on the 160 read bits of every lane,
the Gray buses and the 1,040 pattern bits. Each scan
chain stays inside one clock domain, so no lockup latch is needed. Chains hold
at most 600 flops, with 12 chains per lane and 16 at the top.

Clock gates are ASAP7 ICG cells behind ``strg_clock_gate``, with the test
enable on ``scan_en``. They gate the elastic-buffer entries, the gearbox and
decode registers, the pattern and configuration registers and the history
write pipeline.

3. Resets
=========

3.1 Reset of each domain
------------------------

Each domain has its own active-low reset. ``core_rst_n`` and
``lane<i>_rst_n`` are asserted asynchronously and released through a
two-flop synchroniser in ``strg_reset_sync``. ASAP7 has no scan flop with an
asynchronous reset, so every functional flop takes a synchronous reset from
its domain's synchroniser, and only the synchroniser flops are reset
asynchronously and kept out of the chains. In ``test_mode`` the synchronised
reset is bypassed from the pin.

``hresetn`` is already released synchronously to ``HCLK`` by the AHB system.
It is used directly as the synchronous reset of the HCLK domain and timed with
the 2.0 ns AHB input delay. A synchroniser there would hold the registers in
reset for two more cycles and lose a transfer sampled in the first cycle after
``hresetn`` rises. A second copy of ``hresetn``, registered on ``HCLK`` and
then synchronised to ``CORE_CLK``, clears the core's shadow registers. The
register keeps the pin's 2.0 ns input delay out of the crossing to the core.

A reset of one domain alone also clears the other side of every crossing it
touches. The table below gives what each reset clears, what it keeps and how
the other side follows.

.. table:: Resets

   ================== ===================================== ====================================================
   Reset              Clears (keeps)                        Other side
   ================== ===================================== ====================================================
   ``lane<i>_rst_n``  Front end, CDR, lock, lane cycle      The buffer's read side clears through the handshake
                      count, buffer write side, load        of section 3.2. The HCLK side reloads the lane from
                      acknowledge (keeps the lane shadow    the applied copy. The core measures the lane offset
                      registers)                            again. A member lane takes the link out of
                                                            alignment.
   ``core_rst_n``     Timebase, read side of every buffer,  Every lane's write side clears through the same
                      lane offsets, deskew, sequencer,      handshake. The HCLK side returns its toggles to 0,
                      history pointers (keeps the core      and a pending history read or apply ends with
                      shadows and the SRAM contents)        ERROR. Every lane offset is measured again.
   ``hresetn``        HCLK registers, staging registers     Every lane that is not in reset reloads the applied
                      and applied copies, core shadows      values, which are then the reset values.
                      and the core half of the read
                      handshake
   ================== ===================================== ====================================================

3.2 Elastic-buffer clear handshake
----------------------------------

The write pointer and a reset request cannot cross through separate
synchronisers. If the request settled a cycle after a multi-bit pointer change,
the reader would take a block written before the reset. Each side of the
buffer therefore has a two-bit phase that steps through the Gray cycle RUN
(00b), STOP (10b), CLEARED (11b) and RELEASED (01b), and sees the other side's
phase through a two-flop synchroniser.

- A reset holds its own side in STOP. A side in RUN that sees the other in
  STOP stops too. A stopped side neither writes nor reads, and ``eb_valid`` is
  0.
- A side in STOP clears its pointers while it sees the other side in STOP,
  and moves to CLEARED after three such cycles of its own clock. The wait lets
  the other side's last pointer change settle through its synchroniser.
- A side in CLEARED moves to RELEASED when the other is CLEARED or RELEASED.
- A side in RELEASED moves to RUN when the other has left CLEARED.

Either side stops writing or reading as soon as it sees the other side in
STOP. The stop leaves the write side up to one lane cycle after the last
pointer change, and skew between the buses or a synchroniser that resolves a
cycle late can add one core cycle. The read side therefore uses the write
pointer two cycles after it is seen, so that a stop that arrives up to two
core cycles behind the last pointer change still stops the reader before it
fetches that block. The write side converts the read pointer straight from
its synchroniser, which keeps the pointer round trip, and so the depth that
streaming needs, as it was. The phase buses are held to the pointer buses'
200 ps bound (section 4.6). The write pointer clears only after the read
side has stopped, and reading resumes only after both pointers are clear. No
block written before a lane or core reset is presented after it. A reset
in RELEASED changes both phase bits, and the other side can then see 00b or
11b for one cycle. Either leads it to STOP. Blocks that the lane decodes while its write side is stopped
are dropped without a count, and the first block written after the handshake
carries ``eb_gap`` = 1. The handshake ends about 16 core cycles after the
later of the two resets *(estimate)*.

3.3 Configuration across resets
-------------------------------

Configuration written on ``HCLK`` takes effect at an apply. The HCLK side
holds the staging registers and, for the lanes, an applied copy. A write to
``APPLY`` first waits until every earlier load is acknowledged, then copies
the staging lane registers into the applied copy, toggles the core load and
every lane's ``cfg_load``, and ends with OKAY once the core and every lane out
of reset have acknowledged. The core loads its shadows from the staging
registers, which cannot change meanwhile because the ``APPLY`` transfer is
still pending. A lane loads from the applied copy.

Shadows are kept through core and lane resets, and only ``hresetn`` clears
them. After a lane reset the HCLK side loads the lane once from the applied
copy, before the lane recovers any bits, so a staging write made after the
last apply never reaches it. After a core reset the core runs with the values
that it loaded last. If they arm the sequencer, the sequencer is armed again
when the reset ends, with the history pointers at 0.

An apply that meets a core reset ends with ERROR and sets ``APPLY_STAT``
bit 1. If the reset comes before the copy, nothing changes. If it comes after
the copy, the lanes hold the new values. The core holds the old ones, or the
new ones if it loaded them before the reset. Either way the apply must be
repeated after the core reset.

3.4 Toggles across a reset
--------------------------

Each toggle handshake between ``HCLK`` and the core or a lane (the core load,
the lane loads and the history read request) is returned to 0 on the HCLK side
while the far side is in reset, because the far side restarts with its
acknowledge at 0. The far side's toggle synchroniser and edge register run
through its reset, so that an old toggle level is never taken as a new
request. The cleared toggle must reach that edge register before the far reset
ends. Otherwise the far side takes the step back to 0 as a new request: the
core would load staging registers that were never applied, or answer a read
that was already ended with ERROR.

The round trip for a core reset is given below. A lane reset has the same
steps with ``LANE_CLK`` in place of ``CORE_CLK``.

.. table:: Toggle round trip after a reset is asserted

   ======================================================================== ========
   Step                                                                     ns
   ======================================================================== ========
   Reset status register on ``CORE_CLK``                                    1
   Two-flop synchroniser on ``HCLK``, first edge metastable                 12
   Toggle returned to 0 at the next ``HCLK`` edge                           4
   Two-flop synchroniser on ``CORE_CLK``, first edge metastable             3
   Edge register                                                            1
   Total                                                                    21
   ======================================================================== ========

The synchronised reset stays low until the second edge after the pin rises,
so the pin must be low for more than 19 cycles. Four cycles are added for the
insertion-delay difference between the HCLK tree and the core or lane tree.

``hresetn`` returns the toggles to 0 at the first ``HCLK`` edge at which it is
low. The core's edge register sees this within 4 core cycles, and the core's
copy of ``hresetn`` releases at least one core cycle after ``hresetn`` rises,
so ``hresetn`` must be low at two ``HCLK`` edges. A lane that sees its cleared
toggle after ``hresetn`` loads the applied values, which are then already the
reset values, so the lanes set no further requirement.

3.5 Minimum reset lengths
-------------------------

The minimum lengths below follow from section 3.4. The elastic-buffer
handshake and the offset measurement run after a reset ends and set no
minimum. The testbench applies each reset at this length, alone and together,
from a random start state and in every cycle of a transfer between clocks.

.. table:: Minimum reset lengths

   ================== ======================= ================================================
   Reset              Minimum length          Set by
   ================== ======================= ================================================
   ``lane<i>_rst_n``  24 ``LANE_CLK`` cycles  Lane load toggle round trip through ``HCLK``
   ``core_rst_n``     24 ``CORE_CLK`` cycles  Core load and read toggle round trip
   ``hresetn``        2 ``HCLK`` cycles       Core load toggle seen before the core's copy
                                              of ``hresetn`` releases
   ================== ======================= ================================================

The resets may be asserted in any order and may overlap. No port accepts a
transfer while the logic behind it is in reset: ``eb_valid`` stays 0, and a
read of the core-domain status or history ends with ERROR.

4. Lane Partition
=================

4.1 Pipeline
------------

The lane pipeline is listed below. It sets both the trigger latency and the
CDR loop delay. The cycles of a stage are those that a block's last bit spends
in it, counted in lane edges from the rising edge that launches the sample
line carrying the bit.

.. table:: Lane pipeline

   ======= ======================== ================================================================ ========
   Stage   Module                   Work                                                             Cycles
   ======= ======================== ================================================================ ========
   1       ``strg_lane_capture``    Input register on the falling edge, retimed to the rising edge   1
   2       ``strg_crossing``        Threshold and hysteresis compare on 17 samples, crossing flags   1
   3, 4    ``strg_interp``          Sub-sample time of each crossing, reciprocal table and multiply  2
   5, 6    ``strg_cdr``             Phase error, PI loop filter, phase accumulator update, with the  1
                                    word's decisions in one register
   7       ``strg_slicer``          First bit edge from the phase, then 0 to 12 decisions at the     2
                                    recovered bit centres
   8       ``strg_gearbox``         Fill count and insert of up to 12 bits into the block window     1
   9       ``strg_block_lock``      Header statistics on 66 offsets, ordered-set search on 130       2
                                    offsets, block extract, alignment-marker match on the raw block
   10      ``strg_descramble``      x^58 self-synchronous or per-lane additive LFSR                  1
   11      ``strg_block_decode``    Block type, marker flag, status                                  1
   12      ``strg_elastic_buffer``  Write side, Gray write pointer                                   1
   Total                                                                                             13
   ======= ======================== ================================================================ ========

The capture takes the word on the falling edge, half a cycle after its
launching edge, and the retime register takes it on the next rising edge
(section 4.2), so stage 1 counts one cycle. The crossing times need both CDR
stages to reach the phase (section 4.4), while the decisions of the same word
pass the CDR in one register. The slicer's first stage turns the phase into
the first bit edge and holds the decisions, and its second stage slices them.
The path is the same in 64b/66b and 128b/130b. A bit whose edge lies in one
line and whose centre falls in samples 0 to 2 of the next is sliced with the
first line, so it is written 12 edges after the line of its centre.

A sample line can reach the pins from 50 ps after its launching edge and is
valid from 450 ps, so the buffer write of a block's last bit comes 12.55 to
12.95 lane cycles after that bit is at the pins. The lane lock unit test,
which runs the whole lane, checks the 13 edges on every block that it writes
in modes 1, 2 and 3, with its lines at the pins 450 ps after their edge, which
is 12.55 cycles (section 10.3). A block held as the head of a long SKP ordered
set counts from the last bit of the symbol that decides its write, and an
ordered set that ends in the lane cycle of the block before it is written one
edge later (section 4.5).

The phase accumulator update in stage 6 and the gearbox fill count in stage 8
are single-cycle recurrences. Both are kept narrow. The phase is a 25-bit
fraction of a unit interval, and the bit count is the integer part of the same
add. The fill count is at most 8 bits, reduced
modulo the block length by one compare and subtract. The bit count of each
cycle is decoded from the phase in parallel with the add, not after it. These
two paths and the worst transport paths are the only planned users of SLVT
cells.

4.2 Input capture and clock duty cycle
--------------------------------------

Lane samples are valid from 450 ps to 1,050 ps after a rising edge at the
``lane<i>_clk`` pin (450 ps maximum delay, 50 ps minimum delay after the next
edge). The window is timed against the pin, so the lane's clock insertion
delay counts against it. A rising-edge capture would sit at the end of the
window for any real insertion delay and need delay chains on 128 inputs. The
capture register therefore takes the samples on the falling edge, which sits
near the middle of the window, and a second register retimes them to the
rising edge half a cycle later.

The capture edge reaches the flop at ``D * T + I`` after the rising edge at the
pin, where ``D`` is the duty cycle, ``T`` is 1,000 ps and ``I`` is the lane
clock insertion delay. The figures used are the following *(estimate)*:
insertion delay from 200 ps to 400 ps across corners, flop setup 25 ps and
hold 10 ps, and an input path from pin to flop of 10 ps to 30 ps.

- Setup at the smallest insertion delay needs
  ``D * 1000 + 200 >= 450 + 30 + 25 + 30``, so ``D`` must be at least 33.5%.
- Hold at the largest insertion delay needs
  ``D * 1000 + 400 <= 1050 + 10 - 10 - 8``, so ``D`` must be at most 64.2%.

The forwarded clock's duty cycle must therefore lie between 35% and 64% at
the pin, including its jitter. At 50% the capture has 165 ps of setup slack
and 142 ps of hold slack for these figures. The retiming path from the falling
edge to the next rising edge gets at least 360 ps at the 64% bound and holds
no logic. Timing analysis uses the nominal 50% waveform, so the duty-cycle
bound is a requirement on the PHY and goes into the integration notes.

4.3 Crossings and interpolation
-------------------------------

A code above ``cfg_threshold`` is a 1 bit. Crossings are found on a second,
hysteresis level that is symmetric about the decision level
``threshold + 1/2``. With ``h`` equal to ``cfg_hysteresis`` halved and rounded
down, the level is set by a code above ``threshold + h`` and cleared by a code
at or below ``threshold - h``, and holds for codes in between. At the reset
value (hysteresis 4) a code of ``threshold + 3`` or more sets the level and a
code of ``threshold - 2`` or less clears it.

Compare and interpolation look at 17 samples, the sixteen of the word and the
last of the previous word. Interval ``j`` (0 to 15) lies between sample
``j - 1`` and sample ``j``, where sample -1 is the last of the previous word.
An interval holds a crossing when the plain decision changes across it and
the hysteresis level changes across it or across the next interval, with the
decision held there. The edge is timed from the pair of samples of that
interval, which straddles the threshold, however many samples before the
pair lie inside the band. A decision change in interval 15 whose level
follows in the next word is timed in that word as interval -1, from the two
last samples of the previous word. An edge with two or more samples inside
the band on the new side of the threshold is not timed. This only thins the
crossings seen by the phase detector. The sixteen intervals form four slots of four, with
interval -1 in slot 0, and the first crossing of each slot is timed, so at
most four crossings a word reach the CDR.

A crossing is timed by linear interpolation to the decision level. For a
rising pair (codes ``b`` before and ``a`` after) the fraction of the interval
is ``f = (2d + 1) / 2s`` with ``d = threshold - b`` and ``s = a - b``. A falling
pair uses ``d = b - threshold - 1`` and ``s = b - a``. The span is normalised
by a left shift to 128 to 255, its bits 6 to 1 select one of 64 reciprocal
entries, and the product with the normalised numerator is rounded to a 6-bit
fraction. The crossing time leaves as ``{interval[3:0], fraction[5:0]}`` in
units of 1/64 sample, counted from sample -1. Interval -1 leaves as interval 15
of slot 0, and the CDR reads a slot 0 time at or above interval 8 as 16
samples earlier. A fraction that rounds to 64 saturates at 63.

The error bound is one least significant bit of the 6-bit fraction, 1/64
sample (2^-10 ns, about 0.98 ps), on every crossing time, against exact linear
interpolation of the 8-bit samples. The interpolator and loop-filter word
widths come from a worst-case range and error analysis that applies interval
and affine arithmetic, as in *Automatic Accuracy-Guaranteed Bit-Width
Optimization for Fixed and Floating-Point Systems* (Osborne, Cheung, Coutinho,
Luk and Mencer), sections 4 and 5. Each word gets the narrower of its interval
and affine ranges, intersected with the ranges that the crossing rule
guarantees. The analysis uses the following rules.

- The codes are 0 to 255, and a crossing gives ``0 <= d <= 254`` and
  ``1 <= s <= 255``. The normalised numerator is taken as twice the normalised
  span times ``f``, which lies strictly between 0 and 1. Without that
  correlation the numerator would need 16 bits instead of 9.
- ``cfg_rate`` is legal from 40000h to C0000h (4 to 12 bits per lane cycle),
  so the rate per sample is 0.25 to 0.75 UI. The line may carry at most
  11.95 bits per lane cycle including its frequency offset (``cfg_rate`` at
  most BF333h at 300 ppm). Beyond that the loop can count 13 edges in a
  cycle while the slicer keeps 12, and a lane bench probe saw bit errors from
  about 11.96 bits per cycle.
- The phase detector may add at most half the interpolation bound, converted
  to UI at the lowest rate, which is 1/512 UI. Its rounding comes from the rate
  per sample (over at most 15 samples), the truncated phase and the truncated
  error.
- The smallest gain step, the error's least significant bit shifted by 15, is
  exact in the phase and the integral.
- The integral covers 300 ppm at 12 bits a cycle with a factor of 2 for
  settling, which gives 2^-7 UI per cycle.

The widths are given below, as printed by ``python3 model/range_analysis.py``.
The script reads the widths from the RTL, also emulates the interpolator on all
32,640 pairs of distance and span, and exits with an error when a width is
narrower than needed or a bound is broken.

.. table:: Interpolator and loop-filter words

   ================== ========== ====================== ========= ========== =======
   Word               Unit       Range used             Integer   Fraction   Width
   ================== ========== ====================== ========= ========== =======
   distance           code       0 to 254               8         0          8
   span               code       1 to 255               8         0          8
   numerator_norm     1/2 code   0.502 to 509           9         0          9
   span_norm          code       128 to 255             8         0          8
   recip              table      129 to 255             8         0          8
   product            table      64.75 to 129,795       17        0          17
   fraction           sample     0 to 63/64             0         6          6
   rate_per_sample    UI         0.25 to 0.75           0         13         13
   (t - 1) r          UI         -1.5 to 11.24          dropped   19         19
   error              UI         -0.5 to 0.499          0         10         10
   error_sum          UI         -2 to 1.996            2         10         12
   proportional       UI         -2 to 1.996            2         25         27
   phase              UI         0 to 1                 0         25         25
   integral           UI/cycle   -2^-7 to 2^-7          -6        25         19
   ahead              UI         1.996 to 15.01         5         25         30
   ================== ========== ====================== ========= ========== =======

The bounds that the widths give are listed below. The fine-grain search of the
reference document, section 5.2, reaches the widths in the RTL: 64 reciprocal
entries of 8 bits, a 13-bit rate, a 14-bit detector phase and a 10-bit error.
The detector error meets its budget exactly.

.. table:: Interpolator and detector error

   ========================================== ================= ===============
   Quantity                                   Value             Limit
   ========================================== ================= ===============
   Interpolator error, guaranteed bound       0.01366 sample    0.01562 sample
   Interpolator error, all pairs              0.01366 sample    0.01562 sample
   Detector error                             0.001953 UI       0.001953 UI
   ========================================== ================= ===============

The interpolator's worst case is the saturation of ``f = 509/510`` to 63/64.
The unit testbench drives every distance and span in both directions and
20,000 random pairs, and measures the same worst error of 0.01366 sample.

4.4 Clock and data recovery loop
--------------------------------

The CDR is a phase accumulator with a proportional-integral loop. Its phase
is the distance in UI from sample 0 of a word to the word's first bit edge, a
25-bit fraction of a UI. The nominal rate is ``cfg_rate`` bits per lane cycle
in unsigned 4.16 format (A5000h for 10.3125 Gb/s, 80000h for 8 GT/s).

For each timed crossing the detector forms ``(t - 1) r - phase`` modulo 1 UI,
where ``t`` is the crossing time in samples from sample -1 and ``r`` is
``cfg_rate / 2^20`` rounded to 13 bits. Read as a signed value, it is the
error from the nearest recovered edge. The errors of the four slots are
registered, and each is scaled for the proportional term by a registered
one-hot shift of ``2^-cfg_kp``, which takes effect one lane cycle after a
configuration load. The
integral subtracts the sum scaled by ``2^-cfg_ki`` every cycle and saturates at
2^-7 UI per cycle. The scaled sum is limited to the same range before it is
registered as the integral's step. The accumulator then keeps

    ``ahead = rate + integral + 1 - 2^-25 - proportional - phase``

in one carry-propagate add, after rows of full adders have reduced its six
operands to two. Its integer part is the number of edges in the word
(1 to 15, of which the slicer takes at most 12), and its inverted fraction bits
are the next word's phase, so no logic follows the adder in this single-cycle
recurrence.

The loop gain of the proportional path is up to ``4 * 2^-cfg_kp`` because
four crossings can add in one cycle. With the two-cycle recurrence it is
stable for ``cfg_kp`` of 3 or more, and 2 is marginal. Lock is declared after
1,024 consecutive cycles that hold crossings and no error of 1/4 UI or more.
It is lost after 16 such errors within 256 cycles, or after 64 cycles without
a crossing.

The loop delay runs from the capture register of a sample to the phase
updated from it, and must be at most 6 lane cycles for loop stability. A word
is captured half a cycle after its launching edge, so the loop counts from
there. The steps are listed below.

.. table:: CDR loop delay

   ===================================== ========
   Step                                  Cycles
   ===================================== ========
   Falling-edge capture to retime        0.5
   Crossing compare                      1
   Interpolation                         2
   Phase error of each slot              1
   Loop filter and phase update          1
   Total                                 5.5
   ===================================== ========

This leaves half a lane cycle against the limit. No register may be added in
stages 1 to 6 without removing one elsewhere in that span. The integral
reaches the phase three cycles after the proportional term (8.5 cycles),
because its step, the integral itself and the rate sum are registered to keep
the recurrence narrow. Its
gain is far below the proportional gain, so this delay does not limit
stability. ``cdr_phase`` leaves straight from the accumulator, one cycle
ahead of ``cdr_count`` and ``cdr_decision`` of the same word, and the slicer
realigns them.

``python3 scripts/cdr_loop.py`` measures the delay in simulation. It runs two
front ends on the same samples, steps the phase of one by 1/4 UI at one word,
counts from the falling edge that captures that word to the first rising edge
at which the two ``cdr_phase`` outputs differ, prints ``cdr_loop_cycles`` and
fails above 6. It measures 5.5.

The unit testbench of the CDR runs capture, crossing search, interpolator and
CDR on sampled NRZ with random data, 30 ps edges and one code of noise. It
checks lock within 2,000 cycles, the recovered phase against the channel's bit
boundaries over 2,500 cycles, and the edge count against the bits sent. The
results are given below. The phase error includes up to 12.5 ps from the
channel itself, where no sample falls on an edge ramp.

.. table:: CDR lock results

   ====================== ===== ===== ============ ============ ================
   Line                   kp    ki    Lock cycle   Worst error  Bits per cycle
   ====================== ===== ===== ============ ============ ================
   10.3125 Gb/s, 0 ppm    3     8     1,029        0.097 UI     10.3125
   10.3125 Gb/s, +300 ppm 3     8     1,037        0.100 UI     10.3153
   10.3125 Gb/s, -300 ppm 3     8     1,028        0.121 UI     10.3093
   8 GT/s, +300 ppm       3     8     1,031        0.112 UI     8.0024
   8 GT/s, -300 ppm       3     8     1,033        0.112 UI     7.9976
   8 GT/s, -300 ppm       2     6     1,033        0.115 UI     7.9976
   10.3125 Gb/s, +300 ppm 4     10    1,045        0.064 UI     10.3157
   10.3125 Gb/s, +300 ppm 5     11    1,047        0.046 UI     10.3153
   ====================== ===== ===== ============ ============ ================

The mean signed phase error stays below 0.01 UI in every run, and the edge
count matches the bits sent within one bit over 2,500 cycles. At 10.3125 Gb/s
the worst error of 0.12 UI at ``cfg_kp`` 3 is 11.6 ps, or about 12 time units,
and ``cfg_kp`` 4 halves it.

A second unit testbench holds the loop filter and phase update to a bit-exact
reference built from this section and the word widths of section 4.3. It
drives crossing times and valid flags straight into the CDR and compares each
slot's error and proportional term, the integral step, the integral, the
phase and the edge count in every update. The stimulus covers all 256 pairs of
``cfg_kp`` and ``cfg_ki``, each with random crossings, crossings of a line at
up to 300 ppm, the largest errors of either sign (which drive the integral into
both limits) and corner times, at legal rates that include 40000h, C0000h and
rates whose rounding to 13 bits ties. A load of another gain pair in
mid-traffic checks that ``cfg_kp`` acts one cycle later. The rate changes only
while the loop is held off, so the delay of a rate load is not compared. The
run compares 164,827 updates, 41,726 of them at ``cfg_kp`` 12 or more, where
the proportional term reaches the phase's least significant bits.

A third unit testbench runs capture, crossing search, interpolator, CDR and
slicer on a line at exactly 8 bits a lane cycle, so the sampling phase stays
where it starts. The edges ramp over one UI between levels 36 codes either
side of the decision level, and one sample of every edge lies within 4 ps of
the bit boundary, inside the hysteresis band at ``cfg_hysteresis`` 6, 7 and 8.
It sweeps 15 such phases from 4 ps before to 4 ps after the boundary at each
hysteresis, with ``cfg_kp`` 4 and ``cfg_ki`` 8. Each run must declare lock
within 4,000 cycles and keep it for the 2,000 cycles that follow. In that time
every bit must be right and in sequence, the slicer's start time of every bit
must lie within 1/8 UI plus 2 units of the true boundary, as in section 10.2,
and at least one crossing must be timed for every four edges.

A fourth unit testbench holds the same chain to the line conditions of the
Arenite-STRG Interface Specification, section 2, with ``cfg_kp`` 4 and
``cfg_ki`` 8. It sends PRBS31 over noise-free lines whose edges ramp linearly
about the bit boundaries, at the rates and ramps of
``tests/cases/line_conditions.txt``, each at ``cfg_hysteresis`` 0, 2, 4, 8
and 15 and at -300 and +300 ppm, or less where the line would pass 11.95 bits
a cycle. At the documented distance of the levels from the decision level, at
1, 2, 5 and 12 codes beyond it and at 100.5 codes, every line must lock within
2,000 cycles and then give 3,000 cycles of bits with none wrong, lost or
repeated. Below the documented distance the testbench steps down one code at a
time until a line fails, and prints the smallest distance that passed. The
largest of these over the ramps of each rate is given below, in codes from the
decision level, with one column for each ``cfg_hysteresis``.

.. table:: Smallest level distance that recovers every bit

   ========================== ============ ====== ====== ====== ====== ======
   ``cfg_rate``               Samples/UI   0      2      4      8      15
   ========================== ============ ====== ====== ====== ====== ======
   40000h                     4.00         2.5    2.5    3.5    6.5    11.5
   44000h                     3.76         0.5    1.5    2.5    5.5    8.5
   48000h                     3.56         0.5    1.5    2.5    5.5    8.5
   50000h                     3.20         0.5    1.5    2.5    4.5    7.5
   60000h                     2.67         1.5    1.5    2.5    4.5    7.5
   64000h                     2.56         1.5    1.5    2.5    4.5    7.5
   70000h                     2.29         1.5    1.5    2.5    4.5    7.5
   80000h                     2.00         2.5    2.5    2.5    4.5    7.5
   A5000h                     1.55         1.5    1.5    2.5    4.5    7.5
   BF333h                     1.34         2.5    1.5    2.5    4.5    7.5
   Documented, below 50000h   --           4      6      8      12     18
   Documented, from 50000h    --           4      5      6      8      11
   ========================== ============ ====== ====== ====== ====== ======

Levels are whole codes, so each distance is a whole number and a half, and a
documented distance is tested at the next such value. No line can do with
less than h + 1/2 codes, because its levels must leave the hysteresis band for
any crossing to be timed.

4.5 Block lock and decoding
---------------------------

The lock and decoding rules are those of the Arenite-STRG Interface
Specification, sections 4 and 5. The points below complete them.

- In mode 3 the first block written after lock is gained is the EIEOS or SKP
  ordered set that was found.
- The loss window starts after the lock block. Every later block counts in it
  once, up to and including the block at which lock is lost, and the window
  restarts at every 64th such block, whose header counts in the new window.
- The block at which lock is lost is not written.
- A load that changes ``cfg_mode`` clears the lock, the header run counters
  and the loss window, and holds them clear for three lane cycles, until the
  gearbox's frame position and the search register are in the new block
  length. Blocks then in the search register are dropped. The descrambler
  needs no clear of its own, because its state restarts at the next lock in
  every mode.
- An ordered set found at a new offset that ends in the same lane cycle as a
  block at the old boundary is presented one lane cycle after that block.
- In mode 1 the x^58 descrambler state is cleared when lock is gained, so the
  first 58 payload bits of the first block written are not the transmitted
  data.
- In mode 3 the LFSR also loads from the LFSR field of the SKP ordered set at
  which lock is gained or the lane re-aligns, because the block before it was
  not seen. This lets a link that is already in L0 lock and descramble within
  one SKP interval.
- The lane re-aligns when the last bit of the ordered set arrives. A block at
  the old boundary that ends earlier is written, and one that would end later
  is not. The ordered set at which the lane re-aligns carries ``eb_gap`` = 1
  and counts as a block of the loss window, which runs on.
- A SKP ordered set shorter than 130 bits is presented with zeros above its
  length.
- In mode 3 a block at the boundary whose header and sixteen symbols are
  those of a SKP ordered set of 162 or 194 bits is held until a later symbol
  rules out every SKP length. Counting the block's symbols from 0, that is
  symbol 16 if it is neither AAh nor E1h, symbol 17, 18 or 19 if it is not
  AAh, or symbol 20 if it is not E1h. The block is written when that symbol
  ends, 8 to 40 bit times (1 to 5 lane cycles) after its own last bit, as the
  ``ORDERED_SET`` that it is, and the LFSR advances by 128 bits for it. With
  E1h as symbol 16, or AAh as symbols 16 to 19 and E1h as symbol 20, the
  block is the head of a SKP ordered set of 162 or 194 bits, which is written
  as such. Any other block at the boundary that begins like a SKP ordered set
  but is none is written when it ends, as received.
- ``eb_time`` is the recovered boundary before the block's first bit,
  truncated to the 1/64-sample unit. Lane cycle 0 is the first lane cycle after
  the lane reset synchroniser releases, and a lane word belongs to the cycle
  whose rising edge launches it.

The 40GBASE-R marker is matched on the raw block before any descrambling, and
lanes in mode 2 do not descramble. The transmitter scrambles the aggregate
stream before it deals blocks to the PCS lanes, so each PCS lane sees only
every fourth block of the scrambler's input and a descrambler on one lane
uses the wrong 58 bits of history. Section 5.3 describes the descrambler at
the top.

4.6 Elastic buffer
------------------

The elastic buffer holds ``EB_DEPTH`` entries (8, legal 8 to 14). An entry
holds the 130 block bits, the type and marker flag, the gap flag and the
26-bit start time, about 160 bits. Entries are written on ``LANE_CLK`` and read
through a mux on ``CORE_CLK``. A write into a full buffer drops the incoming
block, counts it in ``st_overflow_count`` and sets ``eb_gap`` on the next
block written.

The depth is the main size setting of the lane, and each entry adds 161
flops and about 430 cells. The depth is 8, the legal value that brings the
lane nearest its planned size, because the first synthesis found the lane
well above that size at every legal depth. At depth 8 the entries hold 1,288
flops and an 8-to-1 read mux of 161 bits. Depth 8 gives the deskew range of
4 blocks derived in section 5.2, and the four entries beyond the range cover
the synchronisers and the lane phase, so a larger depth widens the range one
for one.

The write and read pointers count ``2 * EB_DEPTH`` states, so that a full
buffer and an empty one differ. They cross in Gray code, every bit through a
two-flop synchroniser, as the 16 Gray pointer buses of the block (two per
lane). Each bus must meet a bit-to-bit spread under 200 ps and a maximum delay
of 800 ps, so that a sample never sees bits from two launches more than one
step apart. The two-bit phases of the clear handshake (section 3.2) cross beside the
pointers and are held to the same bounds, which the Gray-bus check reports
with them.

The pointer codes are the 5-bit reflected Gray codes ``16 - EB_DEPTH`` to
``15 + EB_DEPTH``. The reflected code satisfies
``gray(31 - k) = gray(k) XOR 10000b``, so the first and last codes of this
run differ in bit 4 only, and the wrap is a one-bit step like every other.
At depth 8 the run starts at 01100b (8) and ends at 11100b (23). Pointers are
compared in binary after subtracting ``16 - EB_DEPTH``.

The plain run ``gray(0)`` to ``gray(2 * EB_DEPTH - 1)`` is not used. Its wrap
returns to 00000b from a code with several bits set, for example from 11100b
(23) at depth 12, which changes three bits. A core edge inside the bit spread
can read 01100b, which is index 8, and send eight stale blocks on, while the
write side can see a false full and drop blocks. Every depth from 9 to 14
fails this way, and only depth 8, which uses the whole 4-bit cycle, does not.

A free-running 16-bit lane cycle count crosses to the core in Gray code in the
same way, for the offset of section 5.5.

5. Top
======

5.1 Read and transport
----------------------

Each lane's read data is registered in ``strg_lane_port`` at the lane's north
edge, where its start time is converted to core time, and carried to a hold
register of the deskew at the centre of the band. Eight lanes give 1,040
aligned block bits. The transport has this one register stage, with a second
planned only if the far lanes need it, which the latency budget of section 6
allows.

The port takes a block only while its own register is empty, so it removes at
most one block every two core cycles. A lane writes at most one block every
5.5 lane cycles (66 bits at 12 bits a cycle), so this rate is enough, and
``eb_pop`` then depends on local flops only.

The lane port holds the registers listed below. All are on ``CORE_CLK`` and
are cleared by the core reset, except the read register, which has no reset.

.. table:: Lane port registers

   ==================== ====== ==================================================================
   Register             Bits   Content
   ==================== ====== ==================================================================
   Read register        161    Block, type, marker and gap flags and the converted start time,
                               loaded through a clock gate when ``eb_pop`` is 1
   ``valid_q``          1      The read register holds a block (``port_valid``), cleared while
                               the offset is not measured
   ``armed_q``          1      ``st_lane_reset`` and the core reset were clear in the previous
                               cycle
   ``cycle_low_q``      2      Bits 1 and 0 of ``eb_lane_cycle`` in the previous cycle
   ``measured_q``       1      The offset is measured (``port_ready``), cleared by
                               ``st_lane_reset``
   ``offset_q``         16     ``LANE_OFFSET`` (section 5.5)
   ``lock_q``           1      ``st_block_lock`` of the previous core cycle (``port_lock``)
   ==================== ====== ==================================================================

Block lock reaches the deskew only through ``lock_q``. The lock takes part in
the deskew's slot decision, and a path from a lane's status output across the
band into that decision in one cycle does not meet setup at SS (section
10.4). Like ``valid_q`` and ``measured_q``, ``lock_q`` starts that
path beside the lane, at the cost of one core cycle in the deskew's answer to
a lock change.

5.2 Deskew and realignment
--------------------------

The deskew rules are those of the Arenite-STRG Interface Specification,
section 8. Each member's next block waits in a hold register, and the link is
either hunting or aligned. A member is ready once its lane is out of reset and
its offset is measured (section 5.5).

While hunting, a member whose held block is a deskew marker keeps it, and
every other block is discarded. When every member has block lock and holds a
marker of the same type, the markers pass together as link slot 0 and the
link is aligned. ``eb_gap`` is ignored on a held marker and on slot 0,
because the first block after lock can carry it. Once one member holds a
marker, the top counts the blocks discarded on each other member. The hunt
starts again, and the held markers are dropped, when one of the following
occurs:

- A member discards more than ``EB_DEPTH - 4`` blocks. Its marker is then
  beyond the deskew range, and ``LINK_STAT`` bit 1 is set, except for the
  first blocks after lock described below.
- A discarded block carries ``eb_gap`` and is not one of the first blocks
  after lock. Blocks were lost on that member, so its count no longer
  measures the skew.
- A member has been without block lock while markers were held, and the
  markers are not all held after the lock wait given below.
- The markers are not all held within 16,383 core cycles, for example because
  a member delivers nothing.

In 128b/130b an EIEOS and a SKP ordered set are both markers, and they can
be a few blocks apart. Held markers of the two types are of different rows,
so the deskew keeps one type and drops the held markers of the other. It
drops the type that was held last, unless one of those markers carries
``eb_gap``. Such a marker follows a lock or an overflow, so its lane cannot
present the earlier rows, and the type held before is dropped instead. When
the type held before is dropped, the discard counts and the hunt's cycle
count start again.

A member without block lock ends an alignment. While the link hunts, it
holds the link in the hunt but does not drop the other members' held
markers, because the first block after its lane gains lock is often its own
copy of the same marker (in 128b/130b it always is a marker). The held
markers wait for it for ``EB_DEPTH - 3`` blocks at the block rate of the link
coding (6.4 ns for 40GBASE-R, 16.25 ns for 128b/130b), which is 32 and 82
core cycles at depth 8, counted from the first held marker. The hunt then
starts again without setting ``LINK_STAT`` bit 1, so no held member's buffer
fills while a member stays without lock. A link whose lanes run below the
nominal rate of the coding waits fewer blocks. A member that gains lock after
the wait can set ``LINK_STAT`` bit 1 before the link aligns at a later marker.

The first blocks after lock of a member are those from the block at which its
lane gains block lock up to the member's first held marker. While another
member holds a marker they are discarded and counted like other blocks, but
their ``eb_gap`` does not restart the hunt, because the first of them carries
it and the count only starts there. This holds whether the lane gains lock
before or after the first marker of the hunt is held. A 40GBASE-R lane gains
lock at any block, so the later member's lock block is often a data block
that is discarded while the earlier members hold their markers. When a member
that has held no marker since its lane gained lock discards more than
``EB_DEPTH - 4`` blocks, the hunt starts again without setting ``LINK_STAT``
bit 1, because its lane may have gained lock after its own copy of the held
marker. Its later discards count as usual.

While aligned, the top passes one block from every member in the same cycle
once every member presents one. It drops that slot and returns to hunting when
the members disagree on the marker flag, when a member's block carries
``eb_gap`` (an overflow or a regained lock), or when a slot is still incomplete
after 16,383 cycles. The timeout also bounds the age of every block that
reaches the matcher, which the 26-bit start times rely on.

In either state, the link drops every held block and returns to hunting when
a member is not ready, when the core is reset, or when an apply changes
``LINK``. An aligned link also does so when a member loses block lock.

The deskew takes block lock from ``port_lock`` and acts on it at the next core
edge. A change of the lane's own lock register passes the lane's two-flop
status synchroniser and ``lock_q``, so ``port_lock`` follows it at the third
core edge after the lane edge that made it, and the link state at the fourth.
Slots that are complete before then still pass. They hold only blocks that the
lane framed before it lost lock, because the lane writes no block between a
loss and the next gain. At a gain, the block at which lock is gained still
passes stages 10 to 12, the write-pointer synchroniser and the port and hold
registers before the deskew holds it, so the link never drops it for a lock
that has not yet arrived. While a member is not ready, the other members' blocks are dropped
as they arrive, so their buffers drain and hold only blocks that arrive after
the member is ready again. A new hunt therefore starts from empty hold
registers, and markers of two different rows can be held together only if
they are within the deskew range of each other. In 40GBASE-R the markers are
16,384 blocks apart, so this cannot happen. In 128b/130b an EIEOS and a SKP
ordered set can be that close, and they are told apart by type. Two ordered
sets of the same type within the deskew range of each other are not told
apart.

No block of a link reaches the matcher or the history while the link is
hunting. Lanes outside the link pass every block as it arrives.

Each lane's slot register (161 flops) sits behind a clock gate that opens
while the lane's hold register holds a block, and the slot decision of the
cycle selects the load at the registers' data inputs, so the register loads
the held block exactly when the decision takes it. The gate is clocked ahead
of its registers by the tree below it, so an enable decided in the same
cycle would get only what is left of the cycle after that; the hold
register's flag is a register output. The decision reads each count's
compare from a register decided together with the count one cycle ahead:
the discard count at the deskew range, the hunt's cycle count at 16,383,
and that count at the lock wait of each coding.
``LINK_STAT`` bit 2 is set when the link aligns again after having been
aligned since the last apply.

The deskew range is ``EB_DEPTH - 4`` blocks, 4 blocks at depth 8. The
earliest lane must store the whole skew behind its held marker, and four
entries are needed beyond it.

.. table:: Elastic-buffer entries at the deskew limit

   ========================================================================== ==================
   Use                                                                        Entries
   ========================================================================== ==================
   Held marker at the head of the earliest lane                               1
   Skew behind it                                                             ``EB_DEPTH - 4``
   Write-pointer synchronisation, up to 5 core cycles until the latest        1
   lane's marker is presented
   Read-pointer synchronisation, a removed entry is free for the write side   1
   only about 3 lane cycles later
   Lane-clock phase, the lanes write their blocks in different lane cycles,   1
   so a skew counted in whole blocks is up to one block short
   ========================================================================== ==================

At depth 8 the range is 25.6 ns for 64b/66b at 10.3125 Gb/s (6.4 ns a block)
and 65 ns for 128b/130b at 8 GT/s (16.25 ns a block). A link with more skew
is flagged and never aligns.

5.3 40GBASE-R link descrambling
-------------------------------

Lanes in 40GBASE-R mode do not descramble, because the transmitter scrambles
the aggregate stream before it deals blocks to the PCS lanes, and a
descrambler on one lane would use 58 bits from the wrong block. The top
descrambles the payload of every non-marker block of the link with the
x^58 + x^39 + 1 descrambler, in PCS lane order (the member lanes by index).
Each block is descrambled with the last 58 scrambled payload bits of the block
before it in that order: the previous member's block of the same slot, or, for
the first member, the last member's previous non-marker block.

The last member's previous block is kept in a 58-bit state register. It is
loaded from every non-marker block of the last member that leaves the deskew,
whether the block passes in a slot or is discarded while the link hunts. The
deskew therefore loads its slot register with discarded blocks as well, and
flags them with ``slot_discard`` instead of ``slot_valid``. When the link
aligns, the state holds the last member's block before its marker. Markers
are not scrambled, so in the aggregate stream that block comes directly
before the first member's first block after the marker, and every block
after an alignment is descrambled exactly. Marker slots leave the state
unchanged, and a core reset clears it.

The first block after an alignment is exact only if the block before the last
member's marker reached the deskew. This is not the case when that marker is
the first block after the lane's lock or after an overflow (it carries
``eb_gap``, which a held marker may). The first 58 payload bits of the first
member's first block then follow an older block and are wrong.

The descrambler is part of the deskew stage and adds no cycle, because a
self-synchronous descrambler is a feed-forward XOR of received bits, all of
which are present in the slot and the state register.

5.4 Matcher and sequencer
-------------------------

``strg_matcher`` compares each block that reaches it against four 130-bit
values with 130-bit masks, on every lane in every core cycle, in two pipeline
stages. The sequencer follows the Arenite-STRG Interface Specification,
section 8, with the rules below.

- Unless ``SEQ`` bit 8 is set, a B match triggers only after an A match in an
  earlier core cycle, and a block that matches both sets A and does not
  trigger.
- The window counts the blocks of the A lane that reach the matcher after the
  A block, including those of the B match's cycle. A B match triggers while the
  count is at most ``WINDOW``.
- A later A match restarts the window. Of several A matches in one cycle, the
  lowest lane counts.
- Of several B matches in one cycle, the lowest lane is the B block. For a
  link, the B time is the latest start time among the members' blocks of that
  slot.

5.5 Timestamps and lane offsets
-------------------------------

Start times are counted in lane cycles, and the lane cycle count restarts at
every lane reset. The core cycle count is 0 in the first cycle after the core
reset synchroniser releases, and timestamps are 64 bits in units of 2^-10 ns
from there, so a core reset starts a new timebase. ``LANE_OFFSET`` is the
number that added to a lane cycle gives the core cycle, and every block's
start time converts to core time with it.

The lane port measures the offset after each lane reset and after each core
reset. The elastic buffer holds ``eb_lane_cycle`` while its read side is
stopped, through either reset and the clear handshake after it, and loads it
in every core cycle after that. Once the core reset has ended and the lane's
synchronised reset status (``st_lane_reset``) is clear, the port waits for
the first cycle in which bits 1 and 0 of ``eb_lane_cycle`` differ from those
of the cycle before. Only a load can change them, so the count is then a
current one whatever the handshake's length and the synchroniser and wire
delays. The port samples ``eb_lane_cycle`` in that cycle and holds

    ``LANE_OFFSET = core cycle - eb_lane_cycle - 3``

until the next reset of either domain. The 3 is the least delay of the count
through its Gray register, the two-flop synchroniser and the output register,
counted in core cycles. Until the offset is measured the lane's blocks wait in
its elastic buffer and none is dropped, so no block reaches the matcher or the
history with an offset from before a reset. ``LANE_STAT`` bit 3 shows that the
offset is measured.

Let ``delta`` be the time of the rising edge of lane cycle 0 minus the time of
the rising edge of core cycle 0, in core cycles. The lane-to-core phase is
unknown, so the offset can only be exact to within one cycle. A correct
measurement satisfies

    ``delta - w < LANE_OFFSET < delta + 1 + w``

where ``w`` is the synchroniser's sampling window, taken as 0.05 cycle in the
RTL bench. In gate-level runs the difference of the two clock insertion
delays adds to ``w``. Converted times are therefore late by 0 to 1 cycle, and
``trig_fine`` is short by the same amount. The offset stays constant until the
next reset of either domain, so times within one lane are exact relative to
each other.

5.6 History
-----------

Each lane has its own ``fakeram7_256x256`` with its own write address and
enable, so a lane outside the link keeps its own 256 blocks whatever its rate.
Member lanes are cleared together at arming and written in lockstep, so they
share one address per link slot. The history follows the Arenite-STRG
Interface Specification, section 9, with these rules.

- Blocks that reach the matcher in the trigger cycle are recorded as
  pre-trigger blocks. ``POST`` counts each lane's blocks from the next cycle
  on.
- Entry word 4 bit 7 is set on the B block, and for a link on every member's
  block of the B slot.
- ``HIST_PTR`` bits 15 to 8 hold the entry of the lane's last block at or
  before the trigger cycle.
- The link slot count is 0 for the slot in which the link aligns.

A core reset clears ``HIST_PTR`` and ``TRIG_STAT`` but not the SRAM contents,
which can still be read after it. If the last apply armed the sequencer,
the sequencer is armed again and recording starts at entry 0 when the reset
ends. The sequencer keeps ``SEQ`` bit 9 of each apply in an arm shadow that
only the configuration reset from ``hresetn`` clears. During a core reset the
armed state and each history's recording state are loaded from it.

The sequencer registers each lane's entry in the cycle after the match, and
the history copies it beside the SRAM in the next cycle. The upper 38 bits of
the timestamp and the link slot count are the same for every lane written in
one cycle, so the sequencer registers them once for all lanes.

The 256-to-32 read select sits beside each SRAM, so only 32 read bits per SRAM
travel to the AHB slave. A history read and write of the same lane in one
cycle are served write first.

5.7 Trigger output
------------------

``trig_valid`` and ``trig_fine`` leave from registers at the notch's inner
corner, with 400 ps output delay and 30 ps hold on ``CORE_CLK``.
``trig_fine`` spans 64 cycles. The largest value in normal operation is the
duration of the longest block, a 194-bit SKP ordered set at 8 GT/s
(24.25 cycles), plus the latency budget of section 6 (26 cycles), about
50 cycles, so the saturation at FFFFh is reached only under contention. The
offset error of section 5.5 makes converted times late, so it only shortens
``trig_fine``.

6. Trigger Latency
==================

The trigger latency runs from a block's last sample at the pins on the latest
lane to ``trig_valid`` at the output, and must be at most 32 core cycles
without contention. The budget is given below.

.. table:: Trigger latency budget

   ================================================================= ========
   Step                                                              Cycles
   ================================================================= ========
   Lane pipeline, pins to buffer write (section 4.1)                 12.95
   Write-pointer synchroniser, two late pointer registers, phase     5
   Buffer read                                                       1
   Lane port register                                                1
   Transport to the band centre                                      1
   Deskew and 40GBASE-R descrambling                                 1
   Matcher, two stages                                               2
   Sequencer                                                         1
   Output register                                                   1
   Total, rounded up                                                 26
   ================================================================= ========

The lane pipeline is counted from the earliest time at which a sample line
can be at the pins, 50 ps after its launching edge. A block that is written
when it ends leaves 6 cycles against the limit. A 128b/130b block held as the
head of a long SKP ordered set that it turns out not to be (section 4.5) is
written when the symbol that rules out every SKP length ends. That symbol ends
at most 40 bit times after the block, which is 5 lane cycles at 8 GT/s, so the
budget of such a block is 26 cycles plus at most 5 lane cycles, 31 cycles in
all. It meets the limit with one cycle of margin, which the second transport
stage of section 5.1 would take. Any stage beyond that would break the limit.
Only a corrupted SKP ordered set gives such a block. The top bench reports
the measured latency as ``FIGURE trigger_latency_cycles``.

7. Memories
===========

The memories are listed below.

.. table:: Memories

   ====================== ===== ================================ ===================================
   Memory                 Count Size                             Placement
   ====================== ===== ================================ ===================================
   ``fakeram7_256x256``   8     256 x 256, 33.25 x 84 um, pins   Top, one per lane, behind
                                on the left edge on M4           ``strg_history_ram``
   Elastic buffer         8     ``EB_DEPTH`` x about 160 bits,   Lane
                                flops
   ====================== ===== ================================ ===================================

The SRAM Liberty is typical only, so the sign-off timing of its paths carries
a 10% derate and every SRAM figure is an estimate. Its inputs need about 55 ps
of hold *(estimate)*. The SRAM clock pins are tapped 50 to 60 ps ahead of the
history write registers, inside the skew budget, so that the write path meets
hold with few buffers. Room for about five buffers per input is still kept
beside each SRAM. Without the early tap, about five hold buffers on each of
the 2,128 SRAM inputs would add about 10,600 cells to the top.

8. Floorplan
============

8.1 Lane partition
------------------

The first plan of the lane is 64 x 100 um (6,400 um2) at 50% utilization,
routed on M2 to M6. ``lane_clk``, ``lane_rst_n`` and ``lane_sample`` are on
the south edge, with ``lane_clk`` at its middle. ``core_clk``, ``core_rst_n``,
the ``cfg_*`` inputs, the ``eb_*`` read interface, the ``st_*`` status and the
scan ports are on the north edge. Lane-specific constants such as the LFSR
seed and the marker enter as ``cfg_*`` ports, so one hardened lane serves all
eight places. The lane is resized from its first synthesis.

8.2 Top
-------

The outline is an L whose northeast notch holds the timebase macro. The die
area is the L polygon where OpenROAD accepts one. Otherwise the notch is a
placement and routing blockage on every layer, and the delivered LEF marks the
L with an OVERLAP region. No shape lies in the notch on any layer of the LEF
or GDS. The first plan is given below.

.. table:: Top floorplan, first plan

   ================= ==========================================================================
   Item              Plan
   ================= ==========================================================================
   Bounding box      620 x 271 um
   Notch             x from 403 to 620 um, y from 163 to 271 um (217 x 108 um, 35% by 40%)
   L area            144,584 um2
   Lanes             Row of eight along the south edge, y from 0 to 100 um, lane 0 at the west,
                     12 um channels, 596 um in all
   Band              y from 100 to 163 um, full width: lane ports, deskew, matcher,
                     sequencer and timestamp counter
   SRAM row          Northwest region above the band, eight SRAMs in lane order, pin edges
                     facing west, a hold-buffer channel of about 11 um at each pin edge
   AHB and test      West edge, AHB slave between the west edge and SRAM 0
   Trigger           Sequencer and output registers at the notch's inner corner
   ================= ==========================================================================

The lanes take 51,200 um2 and the SRAMs 22,344 um2, 51% of the L before the
top's own cells. The project's own check computes utilization over the L
(plan 52%). The sign-off figure counts the bounding box and reads about 45%.

Lane samples enter on the south edge in the PHYs' lane order, the trigger
leaves on the notch edges toward the timebase, and AHB-Lite, ``test_mode``,
``scan_en`` and the scan ports of the top's own chains (96 to 123) sit on the
west edge. The twelve scan inputs and outputs of each lane sit on the south
edge in the channel beside that lane, two lanes to a channel. The scan ports
have 30% of the core period in the functional mode as well, and lane 7 lies
about 700 um from the west edge, which no repair can cover in 700 ps.

Every port of the top has a buffer of its own, lane ports included. The lane
row therefore stands twelve rows (3.24 um) above the core's south edge, and
the four rows that the tap halo leaves below each lane hold the buffers of
that lane's clock, reset, sample and scan ports, each under its pin. Tapcell
leaves the rows in the halo along a lane's edges with taps at their ends
only, so a tap is added after global placement wherever a well runs more than
40 um without one.

Each lane's read register (``strg_lane_port``, 183 flops and a clock gate) is
fenced in a 4.3 um strip just north of its lane. ``eb_pop`` depends on
``eb_valid`` in the same cycle, and an unfenced placement pulled the registers
to the band's centre, which gave lane 7 a 720 um round trip within one cycle. The matcher sits at the centre of the band below the
SRAM row, so that the aligned block bits travel at most about 300 um from the
far lanes. The HCLK pattern, mask and lane registers sit beside the units that
use them, and only the 32-bit write data, address and strobes run along the
band from the AHB slave. This keeps the west arm to about 600 horizontal wires
at x = 100 um, against about 3,360 usable tracks on M4 and M6. Lane 0 and
SRAM 0, at the end of the west arm, set the longest ``CORE_CLK`` route and the
longest data transport.

8.3 Clock distribution
----------------------

``CORE_CLK`` enters at the notch's inner corner (403, 163 um), about 130 um
from the centroid of the L at (277, 122 um). Its tree is built in two steps.
The lanes' ``core_clk`` pins and the SRAM clock pins are first taken off the
net, and the tree is built over the top's own registers and clock gates. Each
macro pin is then tapped from the ungated net of that tree nearest to it whose
arrival at SS is the mean register arrival less the macro's own lead: the
lane's ``CORE_CLK`` insertion delay, read from the lane's timing model, or
55 ps for an SRAM. A lane's registers then see about the same arrival as the
top's, and the SRAM is clocked ahead of the history write registers. The
farthest sink, the ``core_clk`` pin of lane 0, is about 420 um of Manhattan
distance from the root. The targets are 600 ps of insertion delay and 100 ps
of skew across the top and all lanes.

Each lane clock enters at the middle of its lane's south edge and has its own
tree inside the partition, with targets of 350 ps insertion delay and 80 ps
skew.

8.4 Power grid and IR drop
--------------------------

The grid has M1 and M2 followpin rails, M5 and M6 straps in each lane with M6
pins, and M7, M8 and M9 straps at the top, joined to the lanes' M6 pins from
M7. The static IR limit of 2% per rail is shared between the levels, because
their drops add: 0.3% in a lane from its pins, and 1.7% at the top from its
sources. At 0.63 V these are 1.9 mV and 10.7 mV.

The top's sources model the chip's bump array: one bump per rail every 40 um
in both directions, each feeding the M9 straps under its 16 um pad rather than
one point. A lane is budgeted at about 10 mW *(estimate)*, or 1.6 W/mm2 over
its 6,400 um2, and the top's grid is sized for that density. One bump then
serves 1,600 um2, about 2.6 mW or 4.1 mA per rail. Point feeds at this pitch
give about 1.6% at the top at lane densities of 1.56 to 1.72 W/mm2, while a
lane's own drop is about 0.2% *(estimate)*, which sets the split. IR analysis
assumes 3 mW per SRAM.

The lane budget is derived below at 0.7 V and 1 GHz, with about 1.5 fF of
switched capacitance per cell pin and its wire. Every figure is an estimate.
The power analysis of the routed lane with the activity of the lane bench's
``workload`` run gave 19.0 mW at TT (3.8 mW of it in the clock network, 6.9 mW
sequential), nearly twice the budget, and a static drop of 0.36% on the first
lane grid against the lane's 0.3% share. With M5 straps at half the M6 pitch
the lane drops 0.189%, and with M8 and M9 straps every 10 um the top is
estimated at 0.99%, so the split of the IR limit stands.

.. table:: Lane power budget *(estimate)*

   ================================================================== ========
   Part                                                               mW
   ================================================================== ========
   Clock of about 6,000 flops, plus 30% for the tree, activity 1      5.7
   About 18,000 logic cells, activity 0.15                            2.0
   Leakage, mostly LVT at 100 C                                       1.0
   Margin                                                             1.3
   Total                                                              10.0
   ================================================================== ========

9. Targets
==========

The levels are held to the targets below, at SS, 0.63 V, 100 C with 5% OCV,
and hold also at FF.

.. table:: Targets

   ============================== ========================================================== ===========================
   Target                         Value                                                      Measured by
   ============================== ========================================================== ===========================
   Period                         1.0 ns, ``HCLK`` 4.0 ns, 30 ps setup and 8 ps hold         signoff, both levels
                                  uncertainty
   Clock skew                     80 ps per lane clock, 100 ps for ``CORE_CLK``              project script, flat
   Insertion delay                350 ps lane clocks, 600 ps ``CORE_CLK``                    project script, flat
   Gray pointer buses (16)        Spread under 200 ps, maximum delay 800 ps                  project script
   SLVT share                     At most 28% of cells                                       project script, each level
   Trigger latency                At most 32 core cycles                                     top bench figure
   CDR loop                       At most 6 lane cycles                                      lane unit test
   Static IR drop                 0.3% lane, 1.7% top                                        signoff, each level
   Line rate                      At least 10.30 Gb/s per lane                               bench figure
   ============================== ========================================================== ===========================

LVT is the primary cell flavour, for flops and clock buffers. RVT serves
paths with slack, and SLVT is kept for the two recurrences of section 4.1 and
the worst transport paths.

10. Verification
================

10.1 Reference model
--------------------

The reference model in ``model/`` is written from this document and the
Arenite-STRG Interface Specification. It contains the line-coding transmitters
and receivers (64b/66b with the IEEE 802.3 clause 49 scrambler, 40GBASE-R as
in IEEE 802.3 clause 82, and 128b/130b as in the 8.0 GT/s physical layer of
the PCI Express Base Specification), a channel that produces 16 GS/s 8-bit
sample words with finite edges, frequency offset and phase, the lane with an
ideal clock recovery, the top, and the staging, apply and shadow registers.
The top model follows sections 3 and 5 cycle by cycle where the order of
events is visible at the ports, and it settles these behaviours:

- The link passes no block while hunting. After every alignment its slots
  descramble to the transmitted aggregate, provided that the block before
  the last member's marker reached the deskew.
- A lane reset presents no block written before it, and the first block after
  it carries ``eb_gap``.
- A core reset keeps the applied values and the arm state of the last apply.
  It drops the lane writes until the clear handshake ends and restarts the
  timebase, and every offset is measured again before the lane's blocks move.
- An apply cut by a core reset after the copy, before the core loads, leaves
  the lanes with the new values and the core with the old ones.
- A member that loses block lock ends the alignment at the edge after
  ``port_lock`` falls. A slot of the cycle before still passes, and no link
  slot passes after it until the link aligns again at a later marker.

``python3 -m model.selftest`` checks the coders, the Gray codes, the lane, the
top and these behaviours, including that descrambling each 40GBASE-R PCS lane
alone gives wrong payloads. The model times the clear handshake and the offset
measurement with fixed cycle counts (16 and 18 core cycles), so a bench
compares the blocks around a reset by the rules of section 10.2 rather than
cycle for cycle. A lock change of a lane is placed 3 lane cycles before the
write of the block at which it happens, and the deskew sees it 3 core cycles
after the first core edge that follows it (section 5.2).
``python3 -m model.vectors`` writes the vector files in ``tests/cases/``, each
of which says that it is generated, and ``python3 -m model.bench_lane_cases``
adds the lane bench's traffic, near-level, narrow-swing, near-miss,
slow-rate drift, lock-loss, EIEOS and SKP lookalike cases.
``python3 -m model.lane_lock_cases`` writes the cases of the lane lock unit
test (section 10.3).

10.2 Comparison rules
---------------------

The benches compare the RTL with the model by these rules.

- Block bits, type, marker and gap flags compare exactly, block for block.
- ``eb_time`` compares within 1/8 UI plus 2 units, which is 14 units at
  10.3125 Gb/s and 18 units at 8 GT/s. The start time is a recovered bit
  boundary, so its error is the CDR's phase error, at most 0.12 UI in section
  4.4, and the model's ideal recovery lies within 2 units of the channel's
  true bit boundaries.
- ``LANE_OFFSET`` must meet the bound of section 5.5. History timestamps and
  ``trig_fine`` then compare exactly against the model run with the offsets
  read back from the RTL.
- Where events on different lanes fall within a few cycles of each other, the
  order in which they reach the matcher depends on the crossing, and the bench
  avoids such cases or accepts both outcomes.
- Around a reset, a block written between the assertion and the end of the
  clear handshake may be missing. No block written before the reset may
  appear after it, and the first block after it must carry ``eb_gap``.

10.3 Bench runs
---------------

The runs of both testbenches are listed below.

.. table:: Bench runs

   ======= ================ ================================================================
   Bench   Run              Checks
   ======= ================ ================================================================
   lane    ``workload``     Sustained 10.3125 Gb/s, line-rate figure, activity for power
   lane    ``am40g``        40GBASE-R markers flagged on the raw block, payload unchanged
   lane    ``pcie_skp``     Lock in L0 from SKP only, SKP of 66, 98, 130, 162 and 194 bits,
                            no lock from EIEOS and SKP ordered sets with one bit inverted,
                            then lock and re-alignment at 10 bits a lane cycle on groups of
                            three EIEOS, each group 7 bits later, ending on every bit
                            position of a lane cycle, with the block at the old boundary
                            before each group written unless lock is lost at its random
                            header, then every block against the model on lines at 8,
                            10 and 11.9 bits a lane cycle, 300 ppm off, of long SKP heads
                            with no SKP_END, blocks of AAh x4 then 1Eh, heads with one
                            other symbol, and SKP of 162 and 194 bits, where at 11.9 bits
                            every head is held and blocks and held heads end on every bit
                            position of a lane cycle
   lane    ``pcie_eieos``   Lock and LFSR seed from EIEOS, re-alignment after bit slips of
                            1 to 100 bits before 71 EIEOS, and SKP ordered sets of every
                            length after slips
   lane    ``ppm``          Tracking with the lane 300 ppm off the core clock, then 64b/66b
                            at 4, 4.5 and 5 bits a lane cycle at +250 and -250 ppm, each
                            drifting at least 3 UI after lock, every block against the model
   lane    ``lock_loss``    Invalid headers below and above the loss threshold, and a lock
                            loss followed by a slip to each of the 66 offsets at 300 ppm
   lane    ``overflow``     Drop, count and ``eb_gap`` at a full buffer
   lane    ``lane_reset``   Lane reset alone in mid-traffic and during a configuration load
   lane    ``core_reset``   Core reset alone in mid-traffic, no stale block
   lane    ``reset_sweep``  Resets at their minimum length in every cycle of a transfer
   lane    ``both_resets``  Both resets together from a random start state
   lane    ``config_load``  Loads during traffic, new values take effect, loads between
                            modes 1 and 2 with no block between the old mode's last block
                            and the new lock block, a three-code swing
                            at 6 Gb/s with hysteresis 2, CDR lock at 1,024 cycles and loss
                            at 64 cycles for crossings in each interval, and ``eb_time`` on
                            a six-code swing at 11 Gb/s with every crossing in the first
                            slot
   top     ``workload``     Sustained traffic on eight lanes, latency and line-rate figures
   top     ``deskew40g``    Four-lane 40GBASE-R link on lanes 4 to 7, deskew and
                            descrambling at the top
   top     ``two_links``    128b/130b x4 link on lanes 0, 1, 4 and 6 and four other lanes,
                            256 blocks read back per lane, a trigger beyond core cycle 65,536,
                            then a link of lanes 0 and 4 that hunts over a row in which lane
                            0 sends data in place of a SKP and aligns on the EIEOS after it,
                            ``LINK_STAT`` bit 2 clear at that first alignment, then
                            ``lock_wait`` on lanes 0, 1, 4 and 6 after their lane resets
   top     ``lock_wait``    128b/130b x4 link whose latest member, 2.5 to 3 blocks late,
                            sends data in place of the first SKP and gains lock at the
                            EIEOS after it while the others hold their copy, alignment
                            on that EIEOS in slot 0 of every member with ``LINK_STAT``
                            bits 1 and 2 clear
   top     ``deskew_range`` Skew of ``EB_DEPTH - 4`` blocks with no block lost, offsets held
                            to core time by a trigger on the latest lane, and beyond it
                            flagged
   top     ``realign``      A second apply before lock, ``LINK_STAT`` bit 2 clear at the
                            first alignment, core resets around the last member's marker
                            with the descrambler state cleared, then a member lane reset,
                            realignment and descrambling after it
   top     ``lane_reset``   Lane reset alone, offsets, timestamps and ``trig_fine``
   top     ``core_reset``   Core reset alone, applied values kept, offsets measured again,
                            no block presented after core resets with the lane clocks held,
                            and ``eb_gap`` on the first block recorded after each of them
   top     ``hreset``       Reset values, bus errors, access in the first cycle after
                            ``hresetn``, then ``held_head`` on one lane
   top     ``held_head``    One 128b/130b lane with the others off, a long SKP head
                            (header and sixteen AAh) followed by data every 24th row,
                            six triggers on the held head and six on a data block at
                            each of three lane phases a third of a cycle apart, every
                            latency at most 32 cycles
   top     ``resets``       Every reset at its minimum length, swept over applies and
                            history reads
   top     ``lock_sweep``   No lock on a line whose only invalid headers fall on the first
                            bit of a lane cycle, then one bit slip every 64 blocks on eight
                            lanes, lock at all 66 offsets, 16 entries per slip
   top     ``pcie_slips``   Eight 128b/130b lanes, every SKP length ending at every bit
                            position of the lane cycle on six lanes, EIEOS every 9 rows
                            after slips of 1 to 20 bits, scrambler restarts at SKP, long
                            and near SKP heads on lanes 2 and 7 with a SKP of every length
                            straight after a long head and two data blocks after each
                            EIEOS, all 256 entries read
   top     ``rates``        64b/66b lanes at 4.5 to 11.9 Gb/s, levels near the threshold,
                            window boundary, an idle line drops CDR lock, and the end of
                            a window of 8000h blocks on one lane
   ======= ================ ================================================================

The elastic-buffer unit test runs at every depth from 8 to 14 and asserts a
one-bit change on both pointer buses. At depth 8 it runs again with 0, 200, 400
and 800 ps of wire delay on both phase buses of the clear handshake, and with
either phase synchroniser one cycle late, at nine lane phases across a core
cycle. The delay is modelled in the testbench ahead of each synchroniser. A
second unit test joins the buffer and the lane port, applies core, lane and
both resets at their minimum length with 0 to 800 ps on the phase buses, and
checks ``LANE_OFFSET`` and every converted start time against the bound of
section 5.5.

The lane lock unit test (``strg_lane_lock_tb``) runs the whole lane at 8 bits
a lane cycle on five cases. In ``lane_reload`` the line changes its coding at
loads from mode 1 to 3, 3 to 2, 2 to 1, 1 to 2, 2 to 3 and 3 to 1, with no
EIEOS or SKP for 900 ns after each change to mode 3, and loads that keep the
mode come between them. After a load that changes the mode, a block at the
old boundary is either written in the old mode or dropped, no other block is
written until lock in the new mode, ``st_block_lock`` falls, and the first
block of the new lock carries ``eb_gap`` = 1. In modes 1 and 2 that block
starts at least 60 blocks after the load. A load that keeps the mode keeps
lock and every block. ``lane_lookalike`` sends a mode 3 block of header 1,0
with symbols AAh, AAh, AAh, AAh and 1Eh between data blocks, and
``lane_realign`` sends such a block at the old boundary of two bit slips
before an EIEOS. ``lane_skp_after_head`` sends long SKP heads (header and
sixteen AAh) each followed directly by a SKP of 66, 98, 130, 162 or 194 bits
or by a second long head, then data, with the heads ending at four bit
positions of a lane cycle. Every head is written as ``ORDERED_SET`` and every
SKP as ``SKP``. Every block is compared with the model, and these three
cases place eight invalid headers across the boundary of the second and third
loss windows, which keeps lock, and eight in the fourth window, which loses it
at the 255th block after the lock block.

``lane_head_decisions`` sends long SKP heads each followed by a data block
whose first symbols rule out every SKP length at 8, 16, 24, 32 or 40 bits
(section 4.5), with the deciding symbol E1h, one bit off AAh or E1h, or
random. It also sends two heads in a row followed by such data, and SKP
ordered sets of 162 and 194 bits after data and after a head. The heads end
at the four even bit positions of a lane cycle, and after a one-bit slip
before an EIEOS at the four odd ones.

In all five cases every block that is written must also reach the buffer's
write port at the 13th lane edge after the sample line that carries the
centre of its last bit (section 4.1). The last bit of a held head is that of
its deciding symbol. An ordered set at a new offset that ends in the lane
cycle of the block before it is written one edge later. The test counts the
blocks so timed in each mode, which covers 64b/66b in modes 1 and 2 and
128b/130b in mode 3.

Every lane clock of the top bench has its own random phase to the core
clock. Lane clocks that a run no longer checks are held, and HCLK is held
low through long waits with no register access.

Further runs of the top bench, at every skew of the deskew range on four
links, at a skew beyond it and with a member's lock lost, run outside CI with
``make deskew-sim``. The Arenite-STRG Deskew Simulation Report gives them
and their results.

10.4 RTL freeze
---------------

The RTL of both levels was frozen at commit ``bebd796``. After freeze, an
RTL change needs a reason from a timing or sign-off report, a review row or
a failing test, and its commit message names that reason.

The RTL was changed after the freeze at commit ``9ea54dc``, which adds the
lock register ``lock_q`` to the lane port (section 5.1) and moves the
deskew's lock input onto it. The sign-off of top run 37 failed setup at SS by
up to -49.4 ps on 49 endpoints, all on paths from ``st_block_lock`` of lane 7
across the band into the enables of the deskew's slot clock gates in one
cycle, and three repair rounds on the routed top did not remove them. The
freeze now stands at commit ``9ea54dc``.

The deskew was changed after that freeze at commits ``f556492`` and
``2d54ecc`` for failing deskew runs of the top bench, whose 128b/130b links
flagged skew within the range and whose links set ``LINK_STAT`` bits 1 and
2 within the range (section 5.2). Those changes lengthened the slot
decision, and the sign-off of the top on that RTL failed setup at SS into
the enables of the deskew's slot clock gates (-195.12 ps). The slot
register was then changed to the structure of section 5.2, in which the
decision selects the load at the registers' data inputs and the counts'
compares come from registers; the slot registers load the same blocks in
the same cycles as before.

The die outlines are frozen with the RTL. Each is set in one place, the
floorplan stage of its level, and its bounding box is a goal on
``die_area_um2`` in the level's sign-off configuration, as given below.

.. table:: Frozen die outlines

   ======== ===================== ==============
   Level    Bounding box (um)     Area (um2)
   ======== ===================== ==============
   Lane     84.186 x 130.410      10,979
   Top      761.724 x 351.000     267,366
   ======== ===================== ==============

11. References
==============

- Arenite-STRG Interface Specification.
- IEEE 802.3, clause 49 (64b/66b PCS and scrambler) and clause 82 (40GBASE-R
  PCS, block distribution, alignment markers and BIP).
- PCI Express Base Specification, physical layer at 8.0 GT/s (128b/130b
  encoding, scrambling, EIEOS and SKP ordered sets).
- W. G. Osborne, R. C. C. Cheung, J. G. F. Coutinho, W. Luk and O. Mencer,
  *Automatic Accuracy-Guaranteed Bit-Width Optimization for Fixed and
  Floating-Point Systems*, sections 4 and 5.
