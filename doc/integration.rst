..
   ============================================================================
   integration.rst  Notes for chip integration of strg_top
   ============================================================================

==========================================
Arenite-STRG Integration Notes
==========================================

``strg_top`` is delivered as a hard macro in ASAP7: an L-shaped block of
620 x 271 um that holds eight hardened lane partitions (``strg_lane``), eight
``fakeram7_256x256`` SRAMs and the shared logic. Its function, ports and
registers are given in the Arenite-STRG Interface Specification, and its
sizes and budgets in the Arenite-STRG Specification. These notes give what
the chip must provide at the boundary.

1. Clocks
=========

Every clock enters at its own port, and the block has no PLL, divider or clock
mux. The chip provides the clocks below.

.. table:: Clocks at the boundary

   ================ ================= ========== ================================================
   Port             SDC clock         Period     Source and requirement
   ================ ================= ========== ================================================
   ``core_clk``     ``CORE_CLK``      1.0 ns     Timebase, 16 GS/s over 16 samples
   ``lane<i>_clk``  ``LANE_CLKi``     1.0 ns     Word clock forwarded by the PHY of channel i,
                                                 duty cycle 35% to 64% at the pin with jitter
   ``hclk``         ``HCLK``          4.0 ns     AHB-Lite fabric clock
   all of above     ``SCAN_CLK_*``    10.0 ns    Tester, shift mode only
   ================ ================= ========== ================================================

The lane clocks are mesochronous with ``core_clk`` at an unknown phase and are
timed as asynchronous to it and to each other. ``hclk`` is asynchronous to all
of them. The lane samples are captured on the falling edge of
``lane<i>_clk``, so the duty-cycle bound is a requirement on the PHY that
static timing does not check. Setup uncertainty is 30 ps and hold uncertainty
8 ps in every domain.

2. Ports
========

Each port group sits on one edge. The groups and their budgets at the pins
are listed below.

.. table:: Port groups

   ============================= ========== ========== =====================================================
   Ports                         Clock      Edge       Budget at the pin
   ============================= ========== ========== =====================================================
   ``lane<i>_sample[127:0]``,    LANE_CLKi  South,     Valid from 450 ps after a rising edge of
   ``lane<i>_clk``,                         lane 0 at  ``lane<i>_clk`` to 50 ps after the next, against
   ``lane<i>_rst_n``                        the west   the pin
   ``trig_valid``,               CORE_CLK   Notch      Output delay 400 ps, hold 30 ps, against the mean
   ``trig_fine[15:0]``                      edges      clock arrival
   ``core_clk``, ``core_rst_n``  CORE_CLK   Notch      Clock enters at the notch's inner corner
   AHB-Lite (``hclk`` to         HCLK       West       Input and output delay 2.0 ns, against the mean
   ``hresp``)                                          clock arrival
   ``test_mode``, ``scan_en``,   scan       West       Input and output delay 3.0 ns in shift mode
   ``scan_in[123:0]``,
   ``scan_out[123:0]``
   ============================= ========== ========== =====================================================

``test_mode`` and ``scan_en`` must be held at 0 in functional operation.
``hburst`` and ``hprot`` are ignored but must be driven.

3. Resets
=========

Each domain has its own active-low reset, and each may be asserted alone, in
any order and at any time. ``core_rst_n`` and ``lane<i>_rst_n`` are asserted
asynchronously and released inside the block. ``hresetn`` must be asserted
and released synchronously to ``hclk``, as the AHB system does, because it is
used without a synchroniser. The minimum lengths below are required, because
each reset must last through a toggle round trip between its domain and
``HCLK``.

.. table:: Minimum reset lengths

   ================== =======================
   Reset              Minimum low time
   ================== =======================
   ``lane<i>_rst_n``  24 ``lane<i>_clk`` cycles
   ``core_rst_n``     24 ``core_clk`` cycles
   ``hresetn``        2 ``hclk`` cycles
   ================== =======================

Every clock must run while its reset is low. A lane whose clock is stopped
must be held in reset, because an apply waits for the acknowledge of every
lane that is out of reset. At power-up all resets are
asserted together, and they can be released in any order. A lane recovers no
bits until it has been loaded by an apply, and it is reloaded from the applied
values by itself after any later lane reset. A core reset keeps the applied
configuration, the arm state and the history SRAM contents, and restarts the
timestamp counter. ``hresetn`` returns the configuration of the whole block to
its reset values.

4. Configuration
================

Software configures the block through staging registers, which take effect
only at an apply. The procedure is as follows.

1. Write the lane registers (``LANE_MODE`` to ``LANE_MARK``), ``LINK``, the
   patterns, ``WINDOW``, ``POST`` and ``SEQ``, with ``SEQ`` bit 9 set to arm.
2. Write any value to ``APPLY``. The transfer holds ``hreadyout`` low until the
   core and every lane out of reset have loaded, typically for a few HCLK
   cycles.
3. If the transfer ends with ERROR, the core was in reset. Wait for the core
   reset to end and repeat the apply.
4. Poll ``LANE_STAT`` until block lock and a measured offset are shown, and
   ``LINK_STAT`` bit 0 for an aligned link.

The history window and the core-domain status are read through a handshake to
``core_clk``. Such a read waits a few HCLK cycles, and ends with ERROR while
the core is in reset.

5. Timing Views
===============

Timing views are delivered for both levels in the two modes below. The SRAM
Liberty is typical only, so its paths carry a 10% derate and their figures are
estimates.

.. table:: Timing views

   ========= =========================================== ==========================================
   Mode      Case analysis                               Corners
   ========= =========================================== ==========================================
   ``func``  ``scan_en`` = 0, ``test_mode`` = 0          SS 0.63 V 100 C (setup and hold), FF 0.77 V
                                                         0 C (hold), 5% OCV
   ``shift`` ``scan_en`` = 1, ``test_mode`` = 1          As ``func``
   ========= =========================================== ==========================================

The constraints of each mode are in ``constraints/``. Every crossing between
clocks is bounded by an 800 ps ``set_max_delay`` with its hold check removed,
and the chip's timing must keep these bounds. The
``CORE_CLK`` tree of the block is balanced to 600 ps of insertion delay, and
the chip must deliver ``core_clk`` to the port with that latency accounted for
against the timebase.

6. Physical View
================

The outline is an L: a bounding box of 620 x 271 um, with a notch from
x = 403 um to 620 um and y = 163 um to 271 um for the timebase macro. The
LEF describes the L as its die area, or, where the tools need a rectangle,
with an OVERLAP region that leaves the notch out. No shape lies in the notch
on any layer of the LEF or GDS, so the timebase macro can abut it. The block
routes signals on M2 to M7 and uses M8 and M9 for power, so the chip routes
no signal over it.

7. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, with pins on the M9
straps. The grid expects the chip's bump array above it: one bump per rail
every 40 um in both directions, each feeding the M9 straps under its 16 um
pad. The static IR-drop budget is shared with the chip as follows.

.. table:: Static IR-drop budget at 0.63 V

   =============================================== ======== ========
   Level                                           Share    Drop
   =============================================== ======== ========
   Lane partition, from its M6 pins                0.3%     1.9 mV
   Top, from the bumps                             1.7%     10.7 mV
   =============================================== ======== ========

The chip must deliver the supply at the bumps within its own part of the 2%
limit. The top's analysis assumes about 10 mW per lane and 3 mW per SRAM
*(estimate)*.

8. Scan
=======

The block has 124 scan chains of at most 600 flops, each inside one clock
domain, so no lockup latch is needed at the boundary. Shift mode needs
``scan_en`` = 1 and ``test_mode`` = 1, which also bypasses the reset
synchronisers from the reset pins, and every clock port driven at 100 MHz.
The chains and their ports are listed below.

.. table:: Scan chains

   ========================= ======================== ================
   Scan ports                Chains                   Clock port
   ========================= ======================== ================
   ``scan_in[12i+10:12i]``   Lane i, chains 0 to 10   ``lane<i>_clk``
   ``scan_in[12i+11]``       Lane i, chain 11         ``core_clk``
   ``scan_in[118:96]``       Top, 23 chains           ``core_clk``
   ``scan_in[123:119]``      Top, 5 chains            ``hclk``
   ========================= ======================== ================

``scan_out`` is numbered as ``scan_in``. Within a chain the flops are ordered
by placement, in stripes from south to north, with falling-edge flops at the
head. The reset synchroniser flops are not on any chain.
