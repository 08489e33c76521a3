..
   ============================================================================
   integration.rst  Notes for chip integration of strg_top
   ============================================================================

==========================================
Arenite-STRG Integration Notes
==========================================

``strg_top`` is delivered as a hard macro in ASAP7: an L-shaped block with a
bounding box of 761.724 x 351.0 um that holds eight hardened lane partitions
(``strg_lane``), eight ``fakeram7_256x256`` SRAMs and the shared logic. Its
function, ports and registers are given in the Arenite-STRG Interface
Specification, and its sizes and budgets in the Arenite-STRG Specification.
These notes give what the chip must provide at the boundary and what the
delivered views contain.

The lane figures come from lane run 38 (flow of commit ``9cdb481``), whose
whole sign-off on commit ``24137b1`` reads ``SIGNOFF PASS`` with 27 checks.
Its timing models were written again from its final database on commit
``b0728b7``. Lane runs 44, 47, 49 and 52 on the current lane RTL read
``SIGNOFF PASS`` as well. The port budgets and pin maps below are those of
top run 37 (commit ``c0ad084``, lane views of run 21), and the clock and
power figures those of top run 41 (RTL ``9ea54dc``), where a section names
no other run. The top is not signed off, and section 11 gives the top
layouts of the current RTL and what is open.

1. Physical View
================

The outline is an L. The timebase macro fills the notch at the north-east
corner, from x = 495.126 um to 761.724 um and from y = 210.6 um to 351.0 um
(35% of the width and 40% of the height). The kit's technology LEF has no
OVERLAP layer, so the abstract gives the full bounding box as its size and
describes the L by its obstructions: on each of the 20 layers from the well
and threshold layers to M9 and Pad, one rectangle covers the box below the
notch and one the west arm beside it. The GDS carries the die area as the L
polygon itself. No pin, obstruction or power shape of the LEF and no shape
of the GDS lies in the notch on any layer, which ``make handoff-check``
confirms on the delivered files (20 LEF layers, 45 GDS layers of run 37).
The block routes signals on M2 to M7 and uses M8 and M9 for power, so the
chip routes no signal over it.

The pins lie on four edges of the L. The pin map of run 37's abstract is
given below, with coordinates of pin centres.

.. table:: Pin map of strg_top

   ============================== ========== ======= =================================================
   Pins                           Edge       Layer   Position (um)
   ============================== ========== ======= =================================================
   ``hclk``, ``hresetn``,         West       M4      y = 149.7 (``hclk``) to 273.2 (``hresp``), in
   AHB-Lite inputs and outputs                       the order of the Interface Specification
   ``test_mode``, ``scan_en``     West       M4      y = 274.5, 275.7
   ``scan_in``, ``scan_out``      West       M4      y = 277.0 to 345.6, the top's own chains
   [123:96]
   ``lane<i>_rst_n``,             South      M5      Under lane i, x = 33.0 to 55.5 for lane 0 and
   ``lane<i>_sample``,                               96.2 um further for each lane; ``lane<i>_clk``
   ``lane<i>_clk``                                   at about x = 44.3 + 96.2 i
   ``scan_in``, ``scan_out``      South      M5      In the channel between lanes 2j and 2j+1:
   [12i+11:12i]                                      x = 87.4 to 97.3, 279.7 to 289.6,
                                                     472.1 to 482.0 and 664.4 to 674.4
   ``core_clk``, ``core_rst_n``   Notch west M4      x = 495.126, y = 212.6 and 214.6, at the
                                                     notch's inner corner
   ``trig_valid``,                Notch      M5      y = 210.6, x = 497.1 (``trig_valid``) and
   ``trig_fine[15:0]``            south              498.1 to 513.1
   ``VDD``, ``VSS``               Top        M9      38 vertical straps each
   ============================== ========== ======= =================================================

The north and east edges carry no pins. The M9 supply straps of run 37
repeat every 20 um for each net, and those of runs 39 and 41 every 10 um
(section 7). The lane partition is 84.186 x 130.41 um. Its ``lane_clk``,
``lane_rst_n`` and ``lane_sample`` pins are on its south edge on M5, with
``lane_clk`` at x = 42.1 um, and every other signal pin is on its north edge
on M5. Its supply pins are the M6 straps, 24 for each rail. Lane run 38
keeps the outline, the signal pins and the supply pins of run 21 and adds M5
straps at 2.7 um inside, so the top's M7 straps land on the lane as before.

2. Clocks
=========

Every clock enters at its own port, and the block has no PLL, divider or clock
mux. The chip provides the clocks below.

.. table:: Clocks at the boundary

   ================ ================= ================== ========== ==========================================
   Port             ``func`` clock    ``shift`` clock    Period     Source and requirement
   ================ ================= ================== ========== ==========================================
   ``core_clk``     ``CORE_CLK``      ``SCAN_CLK_CORE``  1.0 ns     Timebase, 16 GS/s over 16 samples
   ``lane<i>_clk``  ``LANE_CLKi``     ``SCAN_CLK_LANEi`` 1.0 ns     Word clock forwarded by the PHY of channel
                                                                    i, duty cycle 35% to 64% at the pin with
                                                                    jitter
   ``hclk``         ``HCLK``          ``SCAN_CLK_H``     4.0 ns     AHB-Lite fabric clock
   every port above                                      10.0 ns    Tester, in shift mode
   ================ ================= ================== ========== ==========================================

The lane clocks are mesochronous with ``core_clk`` at an unknown phase and are
timed as asynchronous to it and to each other. ``hclk`` is asynchronous to all
of them. The scan clocks of different ports are also asynchronous. The lane
samples are captured on the falling edge of ``lane<i>_clk``, so the
duty-cycle bound is a requirement on the PHY that static timing does not
check. Setup uncertainty is 30 ps and hold uncertainty 8 ps in every domain.

The mode is set by two static inputs, with the case values below.

.. table:: Modes

   ========= =========== ============= ===========================================================
   Mode      ``scan_en`` ``test_mode`` Effect
   ========= =========== ============= ===========================================================
   ``func``  0           0             Functional operation
   ``shift`` 1           1             Scan shift, reset synchronisers bypassed from the reset pins
   ========= =========== ============= ===========================================================

2.1 Clock arrival
-----------------

The block adds the insertion delay of its own trees between each clock port
and its registers. The last routed figures of the top are those of run 37,
measured flat with the lanes of run 21 as netlists and extracted
parasitics, with ``BUFx4_ASAP7_75t_L`` driving each clock port (``make
abstract-timing``, its ``flat`` sessions). The mean is the arrival at the
register that sign-off takes as the mean of each clock, the reference of
the port budgets. The top's clocks of run 37 are given below.

.. table:: Clock arrival at the top's registers, run 37

   ============== ====================== ============= ====================== =============
   Clock          Registers at SS (ps)   Mean at SS    Registers at FF (ps)   Mean at FF
   ============== ====================== ============= ====================== =============
   ``CORE_CLK``   363.2 to 663.5         497.5         239.7 to 425.1         312.6
   ``HCLK``       355.5 to 518.0         438.2         231.9 to 361.8         298.0
   ============== ====================== ============= ====================== =============

The register figures carry the 5% OCV derate, early for the first and late
for the last, and include the SRAM clock pins, which are tapped ahead of the
history registers. A mean is taken midway between the early and late arrival
at that register.

The lane's own trees are given by the lane's sign-off of run 38, with each
clock ideal at its pin, in the table below.

.. table:: Clock arrival inside the lane, sign-off of run 38

   ============== ============= ============= ============= =============
   Clock          Mean at SS    Mean at TT    Mean at FF    Skew at SS
   ============== ============= ============= ============= =============
   ``LANE_CLK``   210.1 ps      157.1 ps      128.0 ps      39.1 ps
   ``CORE_CLK``   98.4 ps       74.4 ps       61.3 ps       --
   ============== ============= ============= ============= =============

``CORE_CLK`` is the clock that the chip must balance, because ``trig_valid``
and ``trig_fine`` are captured by the timebase on the same clock. The chip's
tree must treat the ``core_clk`` pin as a sink with the block's mean
insertion delay, so the edge must reach the pin that much ahead of the
timebase's capture registers. For the views of run 37 that is 497.5 ps at
SS and 312.6 ps at FF. The trigger's 400 ps output delay and 30 ps hold are
counted from that mean. Within run 37 the arrival spreads over 300.3 ps at
SS with OCV, or 271.4 ps without it, against the specification's 100 ps
skew and 600 ps insertion limits (section 11).

Run 41 builds ``CORE_CLK`` to a plan in place of the stock tree of run 37.
Each clock gate is placed at the centre of the registers that it drives,
and the free registers of each region of an 8 by 4 grid over the die get a
``BUFx12f`` of their own. A trunk of ``BUFx12f`` repeater lines, one for
every 90 um, runs from a launch buffer at the ``core_clk`` port to one
``BUFx16f`` tap a region. Leaf trees are built on the gate and region nets
alone. A leaf whose registers see more than 45 ps of clock slew at SS is
split once, with the far group fed from the net above its leaf driver, and
every leaf tree is padded with ``BUFx2`` stages to the latest leaf tree's
mean register arrival. The lanes' ``core_clk`` pins are clocked ahead of
the top's mean register arrival by the lane model's own insertion, and the
SRAM clock pins by 55 ps.

The tree stage of run 41 gives the estimates below (``make
clock-arrivals`` on placement estimates with clock wires on M5 and without
the OCV derate). Each lane's registers are taken as its ``core_clk`` pin
plus the lane's own insertion from its model, and the SRAM clock pins are
left out.

.. table:: CORE_CLK at the tree stage of run 41 *(estimate)*

   ====================================== ============ ============ ============
   Figure                                 Limit        SS           TT
   ====================================== ============ ============ ============
   Flat skew, top and lanes               100 ps       92.9 ps      69.6 ps
   Insertion, latest register             600 ps       532.0 ps     404.8 ps
   Latest port register from their mean   50 ps        +33.7 ps     +20.5 ps
   Highest register clock-pin slew        60 ps at TT  55.1 ps      41.7 ps
   ====================================== ============ ============ ============

Skew and insertion are those of the falling edge, the later one. The bulk
of the top's registers lies between 460 and 490 ps at SS, and the latest
port register is ``u_sequencer.g_entry[6].block_q[73]``. These figures are
not routed, extracted or signed off. Run 37's routed tree read 42 ps more
insertion than the tree-stage estimate of the placement that it was built
on (672.1 against 630.4 ps). ``make clock-skew`` also counts the SRAM
clock pins, which lead by design, and read 271.4 ps on run 37 where the
method above reads 230.0 ps.

Routed, the planned tree misses its estimate. On run 41's final database
``make clock-skew`` (extracted, SS, lanes as netlists, SRAM clock pins
counted, no OCV derate) reads ``CORE_CLK`` from 359.8 to 561.0 ps, a skew
of 186.1 ps against 100 ps with insertion within the 600 ps limit, and
sign-off reads the port registers within 60.6 ps of their mean against
50 ps, with clock-pin slew met at TT. The routed clock nets are slower and
more uneven than the tree stage's M5 estimate; no stage yet rebalances the
tree on its routed wires.

Each lane clock needs no balancing against the core, because its samples
are timed against the ``lane<i>_clk`` pin and every path to the core clock
is a bounded crossing. The lane's own tree adds 210 ps at SS (sign-off of
run 38). ``hclk`` crosses to the other clocks only through synchronisers,
and its AHB budgets are counted from its mean arrival.

3. Port Budgets
===============

Each port group sits on one edge and is timed against the clock of its
domain. The budgets of the functional mode are given below. Budgets "at the
pin" are counted from the clock edge at the clock port, the others from the
mean register arrival of section 2.1.

.. table:: Port budgets, func mode

   ============================== =========== ============================== ==========================
   Ports                          Clock       Budget                         Reference
   ============================== =========== ============================== ==========================
   ``lane<i>_sample[127:0]``      LANE_CLKi   Input valid from 450 ps after  At the pin
                                              a rising edge to 50 ps after
                                              the next
   ``trig_valid``,                CORE_CLK    Output delay 400 ps, hold      Mean arrival
   ``trig_fine[15:0]``                        30 ps
   AHB-Lite inputs, ``hresetn``   HCLK        Input delay 2.0 ns max, 0 min  Mean arrival
   AHB-Lite outputs               HCLK        Output delay 2.0 ns max, 0 min Mean arrival
   ``scan_in``, ``scan_out`` of   LANE_CLKi   300 ps input and output delay  Mean arrival
   lane chains 0 to 10
   ``scan_in``, ``scan_out`` of   CORE_CLK    300 ps input and output delay  Mean arrival
   lane chain 11, top 96 to 118
   ``scan_in``, ``scan_out``      HCLK        1.2 ns input and output delay  Mean arrival
   119 to 123
   ``core_rst_n``,                any         800 ps maximum delay to the    --
   ``lane<i>_rst_n``                          synchronisers, no hold check
   ``scan_en``, ``test_mode``     static      Held by case analysis          --
   ============================== =========== ============================== ==========================

In shift mode every input and output, the resets among them, gets 30% of
the 10 ns period, 3.0 ns maximum delay and 0 minimum, on the scan clock of
its domain and against that clock's mean arrival. The lane samples and
``lane<i>_rst_n`` count as inputs of their lane's scan clock, and
``core_rst_n`` as an input and the trigger outputs as outputs of
``SCAN_CLK_CORE``. The resets are timed as inputs there because
``test_mode`` passes each reset pin straight to the flops of its domain
(section 4.1). Every crossing between two clocks, in both modes, is bounded
by an 800 ps ``set_max_delay`` without clock latency and has no hold check,
and in ``func`` mode the resets keep the same 800 ps bound. The chip's
timing must keep these bounds.

The lane partition is timed with the budgets below at its own ports in
``func`` mode.

.. table:: Port budgets of strg_lane, func mode

   ============================================ =========== ================================ ================
   Ports                                        Clock       Budget                           Reference
   ============================================ =========== ================================ ================
   ``lane_sample[127:0]``                       LANE_CLK    Input 450 ps max, 50 ps min      At the pin
   ``eb_pop``                                   CORE_CLK    Input 500 ps max, 20 ps min      Mean arrival
   ``eb_*`` outputs, ``st_*``                   CORE_CLK    Output 300 ps max, -30 ps min    Mean arrival
   ``scan_in``, ``scan_out`` [10:0]             LANE_CLK    300 ps max, 0 min                At the pin
   ``scan_in[11]``, ``scan_out[11]``            CORE_CLK    300 ps max, 0 min                At the pin
   ``cfg_*``, ``lane_rst_n``, ``core_rst_n``,   --          800 ps maximum delay, no hold    --
   ``cfg_load_ack``, ``lane_in_reset``
   ============================================ =========== ================================ ================

The lane's budgets in shift mode are given below. Each reset budget adds
the top's path from its own reset pin to the lane's pin to the top's
3.0 ns, as measured on run 37 at SS with the lane models and extracted
parasitics: up to 431.1 ps on ``core_rst_n``, one buffered net from the
top's pin to all eight lanes (lane 0 the farthest), and up to 22.1 ps on
``lane<i>_rst_n``. The ``-min`` of both stays at 0, the most that the
lane's port rule allows.

.. table:: Port budgets of strg_lane, shift mode

   ============================================ ================= ================================ ================
   Ports                                        Clock             Budget                           Reference
   ============================================ ================= ================================ ================
   ``lane_sample[127:0]``                       SCAN_CLK_LANE     Input 3000 ps max, 0 min         Mean arrival
   ``lane_rst_n``                               SCAN_CLK_LANE     Input 3030 ps max, 0 min         Mean arrival
   ``scan_in``, ``scan_out`` [10:0]             SCAN_CLK_LANE     3000 ps max, 0 min               At the pin
   ``eb_pop``                                   SCAN_CLK_CORE     Input 3000 ps max, 0 min         Mean arrival
   ``eb_*`` outputs, ``st_*``                   SCAN_CLK_CORE     Output 3000 ps max, 0 min        Mean arrival
   ``core_rst_n``                               SCAN_CLK_CORE     Input 3450 ps max, 0 min         Mean arrival
   ``scan_in[11]``, ``scan_out[11]``            SCAN_CLK_CORE     3000 ps max, 0 min               At the pin
   ``cfg_*``, ``cfg_load_ack``,                 --                800 ps maximum delay, no hold    --
   ``lane_in_reset``
   ============================================ ================= ================================ ================

4. Resets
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
lane that is out of reset. At power-up all resets are asserted together, held
for at least the lengths above with every clock running, and released in any
order. The elastic-buffer clear handshake then runs for about 16 core cycles
after the later of a lane's two resets *(estimate)*, and the block is ready
for the apply of section 5. A lane recovers no bits until it has been loaded
by an apply, and it is reloaded from the applied values by itself after any
later lane reset. A core reset keeps the applied configuration, the arm state
and the history SRAM contents, and restarts the timestamp counter.
``hresetn`` returns the configuration of the whole block to its reset values.

4.1 Resets in shift mode
------------------------

In shift mode ``test_mode`` selects each reset pin over its synchroniser's
output, so ``core_rst_n`` and ``lane<i>_rst_n`` reach every flop of their
domain through its synchronous reset logic, and the tester holds the resets
through a shift. Each reset is then timed as an input of its scan clock
with the 3.0 ns budget of section 3, with setup and hold, and with recovery
and removal at the top's own core synchroniser. The functional 800 ps bound
no longer applies to the resets in this mode. Flat on run 37, with that
bound on both levels, the path from ``core_rst_n`` to a flop in lane 0 took
1052.3 ps, because each level had given its own part the whole 800 ps. The
bound now serves the crossings between scan clocks alone, and the resets in
``func`` mode.

Neither mode checks removal at the two flops of each lane reset
synchroniser, because their release is asynchronous in both modes and in
shift mode their output reaches no register. The lane's timing models are
written with that check false (commit ``b0728b7``), and ask the following
of the top's reset paths. Where rise and fall differ, both are given.

.. table:: Reset arcs of the lane models, lane run 38

   ================ ======= ================ ================
   Pin              Corner  Hold (ps)        Setup (ps)
   ================ ======= ================ ================
   ``lane_rst_n``   SS      24.7, 47.4       564.1, 538.6
   ``lane_rst_n``   FF      33.6, 44.7       310.8
   ``core_rst_n``   SS      -66.8            465.1
   ================ ======= ================ ================

With the removal check in the model, ``lane_rst_n`` had a hold arc of
188.1 ps at SS, which no delay on the pin could meet without breaking the
functional bound on the same pin. A line of 17 ``BUFx2`` a lane reset met
hold in shift by 54.2 ps and missed the functional bound by 264.5 ps at
global route.

The top's budget for ``lane<i>_rst_n`` counts from the lane's clock pin,
the only register of ``SCAN_CLK_LANEi`` that the top sees, while the lane's
registers are clocked about 210 ps later at SS. The top therefore puts a
delay line on each lane reset. Its stage ``4_1_shift_hold`` reads the shift
constraints alone after the clock tree and places ``BUFx2_ASAP7_75t_R``
cells beside each lane reset's port buffer until the lane's reset pin meets
hold by 20 ps. On run 41 each lane reset took seven, which moved hold at
the lane pins from -67.0 ps to +20.4 ps at the worst corner (placement
estimates). Each buffer adds about 29 ps at SS, so about 40 ps of the
functional 800 ps bound is left on these pins. ``core_rst_n`` gets no line.

5. Configuration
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

6. Scan
=======

The block has 124 scan chains of at most 600 flops, each inside one clock
domain, so no lockup latch is needed at the boundary. Shift mode needs
``scan_en`` = 1 and ``test_mode`` = 1 and every clock port driven at
100 MHz. The chains and their ports are listed below.

.. table:: Scan chains

   ========================= ======================== ================ ================
   Scan ports                Chains                   Clock port       Edge
   ========================= ======================== ================ ================
   ``scan_in[12i+10:12i]``   Lane i, chains 0 to 10   ``lane<i>_clk``  South
   ``scan_in[12i+11]``       Lane i, chain 11         ``core_clk``     South
   ``scan_in[118:96]``       Top, 23 chains           ``core_clk``     West
   ``scan_in[123:119]``      Top, 5 chains            ``hclk``         West
   ========================= ======================== ================ ================

``scan_out`` is numbered as ``scan_in``. Within a chain the flops are ordered
by placement, in stripes from south to north, with falling-edge flops at the
head. The reset synchroniser flops are not on any chain. The scan shift
simulation of top run 37's final netlists shifted every chain, the longest
in 547 cycles, and that of lane run 38's final netlist its 12 chains, the
longest in 458 cycles.

7. Power and IR Drop
====================

The block has one supply pair, ``VDD`` and ``VSS``, with pins on the M9
straps. The grid expects the chip's bump array above it: one bump per rail
every 40 um in both directions, each feeding the M9 straps under its 16 um
pad, as ``signoff/strg_top.power.toml`` lists them (143 VDD and 126 VSS
bumps). The static IR-drop limit of 2% per rail is shared between the levels,
because their drops add, and the chip must deliver the supply at the bumps.
Sign-off solves the drop at the typical corner and states it against the
0.7 V supply. The power and drop of each level are given below.

.. table:: Power and static IR drop

   ============================ ============================== ============ ===================================
   Level                        Power                          IR share     IR measured
   ============================ ============================== ============ ===================================
   Lane partition, from its     19.01 mW (workload, TT, run    0.3%,        0.189% on VSS (1.32 mV) and
   M6 pins                      38), budget 10 mW *(estimate)* 2.1 mV       0.164% on VDD (1.15 mV), sign-off
                                                                            of run 38
   Top, from the bumps          19.0 mW for each lane, 3 mW    1.7%,        1.94% on VSS, sign-off of run 37;
                                for each SRAM *(estimate)*     11.9 mV      0.987% on VSS and 0.975% on VDD
                                                                            on the 10 um grid *(estimate)*
   ============================ ============================== ============ ===================================

The lane's 19.01 mW comes from its routed database of run 38 with the
activity of the lane bench's workload run, 3.8 mW of it in the clock
network. Its M5 straps lie at 2.7 um, half the pitch of its M6 pin straps,
which brought its drop from 0.357% on run 21 to 0.189% at nearly twice the
10 mW budget. The SRAM figure is an assumption, because the SRAM model is
typical only.

The top's M8 and M9 straps repeat every 10 um, with the same 1.6 um straps,
0.8 um spacing and via arrays as the 20 um grid of run 37, so each bump pad
covers two straps of its net. ``make top-grid-ir`` solves the grid database
with each lane and SRAM drawing the power above through its own pins. The
lanes then read 4.89 to 6.82 mV on VDD and 4.73 to 6.91 mV on VSS, and no
SRAM more than 1.3 mV, against a worst of 9.93 mV on VDD and 12.64 mV on VSS
on the grid of run 37. The estimate leaves out the top's own cells, which
are not placed on that database and added about 1 mV at lane 4 on run 37
(13.6 mV at sign-off against 12.64 mV on the estimate). Runs 39 and 41 are
built on the 10 um grid, and neither has a final database, so the grid has
no sign-off figure yet. The package's power notes give the lane's sign-off
power and drop, the lane and SRAM powers assumed at the top and the bump
model.

8. Hand-off Views
=================

``make handoff`` builds the hand-off package of both levels under
``build/handoff`` from the final databases in ``build/``, and ``make
handoff-check`` checks it. Each level's folder holds the files below.

.. table:: Hand-off package of each level

   ================================ ====================================================== ==============================
   File                             Content                                                Generator
   ================================ ====================================================== ==============================
   ``NAME.gds``                     Layout, with the lane's GDS inside the top's           ``flow/flow.mk``, KLayout
   ``NAME.lef``                     Abstract, the top's cut back to the L                  ``views.tcl`` of the level
   ``NAME.lib``, ``NAME_TT.lib``,   Timing models at SS, TT and FF                         ``views.tcl`` of the level
   ``NAME_FF.lib``
   ``NAME.v``                       Gate netlist                                           ``flow/common/finish.tcl``
   ``NAME_SS.spef``, ``_TT``,       Extracted parasitics of each corner                    ``flow/common/finish.tcl``
   ``_FF``
   ``NAME.func.sdc``,               Constraints of each mode, with every mean-arrival      ``scripts/handoff_sdc.tcl``
   ``NAME.shift.sdc``               reference resolved to a register at SS
   ``NAME.power.txt``               Power and IR assumptions                               ``scripts/handoff.py``
   ================================ ====================================================== ==============================

Every timing model that the views stage writes is packaged, one for each
corner, each written in its own session. The lane's models of run 38 are
written from the ``func`` constraints with ``scan_en`` and ``test_mode``
freed, so each carries the arcs of both modes, because sign-off reads one
model a corner in every mode. Removal at the first flop of each reset
synchroniser is false in them (section 4.1). Every input pin carries the
``max_transition`` of the cell pins that it drives (320 ps) and every
output pin the ``max_capacitance`` of its driver (92.16 fF), the tighter of
the SS and FF libraries, so that the top repairs and checks what crosses
the lane's pins. The top's models of run 37 were written from the ``func``
constraints alone and do not cover shift mode. The top's views stage now
frees ``scan_en`` and ``test_mode`` as the lane's does (commit
``438ceeb``), and no top run has written its views with it yet. The kit's
extraction rules hold one corner, so the three SPEF files of a level carry
the same parasitics under the names of the corners. ``MANIFEST`` lists
every file with its sha256, size, source and generator, and names the
commit and the run of each level. The check fails on a missing or empty
file, a file whose sha256 no longer matches, a file not in the manifest, a
manifest of another commit than ``HEAD`` and a shape in the top's notch in
its LEF or GDS.

The top's database of run 37 holds the lane of run 21, so its GDS pairs
with the lane views of run 21. The lane of run 38 has the same outline,
signal pins and supply pins.

Every view is rebuilt from the repository with the commands below, in order.

.. table:: Rebuilding the views

   ================================================= =============================================
   Command                                           Result
   ================================================= =============================================
   ``make lane-final``                               Lane database, netlist, SPEF and GDS
   ``make lane-views LANE_VIEW_STAGE=final``         Lane LEF and timing models
   ``make top-final``                                Top database, netlist, SPEF and GDS
   ``make top-views``                                Top LEF and timing models
   ``make handoff``                                  Constraints of both modes and the package
   ``make handoff-check``                            Package against its manifest
   ``make gray-bus-report``                          Arenite-STRG Gray Pointer Bus Report
   ``make abstract-timing``                          Comparison of section 9
   ================================================= =============================================

``make signoff`` runs the first four together with both sign-off runs and the
project's checks. ``make handoff`` takes the lane's power figures from the
lane's sign-off run (``make signoff-lane``) and fails unless that run judged
the packaged lane GDS.

9. Timing Models Against Flat Timing
====================================

The timing models were compared with flat timing of the same netlists on top
run 37 and lane run 21 (``make abstract-timing``), with the lane models of
run 21 and the shift-mode constraints from before the resets were timed as
inputs of the scan clocks. The comparison has not been run on the lane
models of run 38, which carry the port limits and no removal arc at the
reset synchronisers. Each mode was timed at SS and FF in three views: flat,
with every lane as its netlist and SPEF; with the lanes as their models, as
sign-off times the top; and, in ``func`` mode, with the whole top as its own
model in a wrapper. Every view read the same constraints, the mode's
constraints as ``make handoff`` resolves them, with each port budget taken
against its clock at the port, because a register inside the top cannot be a
reference in the top's model. The slacks thus differ from sign-off's, and
the difference between two views is the error of the model. The worst slack
of each class is taken through the lane pins of that class in all eight
lanes, or from or to the top's ports of that class.

The table below gives each class's difference, the model's slack less the
flat slack, so a positive figure means the model is optimistic. The lane
classes are taken at the lane pins and the top's classes at its ports, with
the lanes as models and with the top as its model. Where the runs differ,
the largest is given with its mode (f or s) and corner.

.. table:: Model slack less flat slack (ps)

   ====================== ============== ============== ============== ==============
   Class                  Lane models,   Lane models,   Top model,     Top model,
                          setup          hold           setup          hold
   ====================== ============== ============== ============== ==============
   Lane samples           +11.5 (SS)     +10.5 (SS)
   Lane read interface    +27.7 (SS)     +45.3 (f SS)
   Lane status            -198.3 (s SS)  +6.9 (SS)
   Lane scan              +74.3 (s SS)   -9.7 (SS)
   Lane resets            +707.1 (s SS)  --
   Lane configuration     +263.2 (f SS)  --
   Top samples            +11.5 (SS)     +10.5 (SS)     +14.5 (SS)     +14.1 (SS)
   Top trigger            0.0            0.0            +2.1 (SS)      +22.2 (SS)
   Top AHB inputs         0.0            0.0            +93.6 (SS)     +24.7 (SS)
   Top AHB outputs        0.0            0.0            -2.1 (FF)      +62.0 (FF)
   Top scan inputs        +140.8 (f SS)  0.0            +150.2 (SS)    +27.1 (SS)
   Top scan outputs       0.0            +17.3 (f SS)   +1.5 (SS)      +17.1 (SS)
   Top resets             +271.2 (s SS)  --             +570.2 (SS)    --
   ====================== ============== ============== ============== ==============

The top's model covers ``func`` mode only, so its columns come from that
mode. The status class reads +6.9 ps in ``func`` at SS with the lane models.

The largest differences lie on the paths that the constraints bound by an
800 ps ``set_max_delay`` instead of a clock: the resets and the lane
configuration. Each level's constraints give their own part of such a path
the whole 800 ps, and a model ends the path at its pin, so the part inside
the block is lost. With the lane models the reset path in shift mode reads
+435.9 ps at SS and flat -271.2 ps, a difference of 707.1 ps. That
shift-mode bound has since given way to the reset budgets of section 4.1.
The top's own model shows the same on its reset inputs (+570.2 ps at SS in
``func``). The lane status in shift mode reads 198.3 ps worse with the
models, because the lane's clock-to-output arc keeps the lane's own tree
(207 ps at SS on run 21) that the crossing's ``-ignore_clock_latency`` takes
out flat.

Of the clocked paths, the largest difference is on the scan inputs:
+140.8 ps with the lane models and +150.2 ps with the top's model, on
``scan_in[63]`` into lane 5 at SS. The models' input checks are single
values without a slew index, so the 824 ps slew at which the top's wire
reaches the lane pin, which costs the lane's first hold buffer 274.4 ps
flat, costs nothing in the models (the lane input slew item of section 11,
which the port limits of run 38's models address).
The second is on the top's AHB inputs (+93.6 ps at SS): the model's setup
value at ``haddr[16]`` is 927.7 ps, within 10 ps of the flat path figure
without the 5% derate (917.9 ps) and 78.8 ps below it with the derate
(1006.5 ps). The same reading fits the lane samples (+11.5 ps) and
``eb_pop`` (+27.7 ps), about 5% of the path inside the lane. The output
arcs match flat within 2.5 ps for setup. The hold differences of the read
interface (+45.3 ps) and the AHB outputs (+62.0 ps) come from the models'
earliest clock-to-output arcs and were not traced further.

A chip that times the block by its models must therefore time the resets,
the lane configuration and the scan inputs flat, and keep 100 ps of hold
margin and 5% of the internal path of setup margin at the other ports.

10. Known Limits
================

The block works within the limits below, which a chip must respect. Each is
stated with its figure and the run or test that gave it, and with its key
in ``signoff/pending`` where it stands there.

.. table:: Known limits

   ============================== ================================================================== ============================
   Limit                          Figure and source                                                  Key
   ============================== ================================================================== ============================
   Line rate per lane             11.95 bits a lane cycle with frequency offset, although            ``lane_rate_limit``
                                  ``cfg_rate`` accepts up to C0000h (12 bits). A bench probe saw bit
                                  errors from about 11.96, because the loop can count 13 edges while
                                  the slicer keeps 12. The lowest measured 64b/66b rate is 10.312
                                  Gb/s (top bench on commit ``21d8daf``).
   Deskew range                   ``EB_DEPTH - 4`` blocks, 4 blocks at the delivered depth of 8      --
   ``lane<i>_clk`` duty cycle     35% to 64% at the pin, jitter included, not checked by static      --
                                  timing
   ``trig_fine``                  Saturates at FFFFh, reached only under contention                  --
   SRAM timing and power          ``fakeram7_256x256`` has a typical model only. Its paths carry a   --
                                  10% derate, and every SRAM figure is an estimate.
   Lane timing models             Sign-off takes one model a corner for a macro and none for a mode  ``lane_mode_models``
                                  (``signoff`` 1.6d), so each lane model carries the arcs of both
                                  modes with ``scan_en`` and ``test_mode`` free, except that
                                  ``core_rst_n`` keeps only its arc to the core reset
                                  synchroniser. Flat timing across the hierarchy (``make
                                  flat-timing``, both modes at SS and FF) stands in for the top's
                                  shift-mode paths into the lanes, the core reset bypass
                                  included.
   Top timing models              The models of run 41 are written with ``scan_en`` and              --
                                  ``test_mode`` free, so they carry both modes' arcs, and they
                                  describe RTL ``9ea54dc`` (section 8).
   Surviving top mutants          The top bench catches 28 of 30 mutants and 19 of 20 control        ``top_mutant_survivors``
                                  mutants on commit ``4414a69``. Mutant 10
                                  (``u_ahb.hold_data_q[17]`` stuck at 1) sets ``hrdata[17]`` only
                                  outside the data phase of a read, where neither AHB-Lite nor
                                  the interface gives its value. Mutant 15 changes the slicer
                                  time of slot 2 only in cycles with fewer than three bits, and
                                  block lock reads slot 2 only when three or more bits are
                                  counted. Control mutant 108 holds the restart of lane 6's block
                                  lock for one lane cycle in place of three at a mode change. The
                                  top bench changes a mode in traffic only between off and
                                  64b/66b, where the mutant can at most let lock come one block
                                  earlier, as a load seen two lane cycles earlier would. Whether
                                  the ports can tell it apart at a change to mode 3 is not
                                  analysed.
   Surviving lane mutants         The lane bench catches 26 of 30 and 20 of 20 on commit             ``lane_mutant_survivors``
                                  ``1dbd88d``. Mutants 4 (gearbox count reset constant) and 24
                                  (descrambler valid reset) change nothing at the ports, by
                                  reasoning on the RTL. Mutant 9
                                  (bit 3 of a gain-shifted CDR slot error stuck at 0) moves the
                                  phase by 2^-22 UI an update only with ``cfg_kp`` of 12 or more.
                                  The bit-exact unit test of the loop filter fails on it, but the
                                  mutants check runs the lane bench alone, which compares
                                  ``eb_time`` within 14 units. Mutant 20 (the hold flag's reset
                                  value in block lock) acts like a restart one cycle longer at a
                                  mode change, for which the interface gives no latency.
   ============================== ================================================================== ============================

11. Open Items
==============

The current RTL is lane ``75821e8`` and top ``1dc0a62``. The last top
layout with a whole sign-off is run 50 (RTL ``1dbd88d``, flow ``f13957b``,
lane run 49's views), which reads ``SIGNOFF FAIL strg_top`` with 26 checks
passed, DRC, LVS, equivalence, gate simulation and IR drop among them. Its
GDS carries every repair since RTL ``9ea54dc`` except the deskew slot
register of commit ``1dc0a62``. Run 51 (flow ``83c5574``) adds a third
repair to run 50 and has a GDS and views, but its sign-off was stopped
before its verdict. Run 53 lays out RTL ``1dc0a62`` with flow ``fa83ea7``.
It was stopped in its third repair's route (``5_9_hold_route``) with no GDS or
sign-off. The items below stand open in ``signoff/pending`` with
their figures.

.. table:: Open items

   ============================== ================================================================== ============================
   Item                           Figure and run                                                     Key
   ============================== ================================================================== ============================
   Top on the current RTL         No top layout of RTL ``1dc0a62`` has a GDS or a sign-off yet. Run  ``top_layout_current_rtl``
                                  53 was stopped in its third repair's route (``5_9_hold_route``).
                                  On its first ECO route's extraction, in ``func`` mode, it reads
                                  -103.02 ps setup at SS and -46.48 ps hold at FF, and its second
                                  repair -59.81 ps and -19.66 ps with its changed nets estimated.
   Top setup at SS                -195.12 ps on 143 endpoints at sign-off of run 50, into the        ``strg_top:slack:setup/func/SS``,
                                  enables of the deskew slot clock gates, which RTL ``1dc0a62``      ``top_final_timing``
                                  takes off the slot decision; run 51's final stage -163.74 ps. Run
                                  41 (RTL ``9ea54dc``) read -83.3 ps.
   Top output setup at SS         -64.3 ps at sign-off of run 50, lane 3's ``scan_out[1]`` driving   ``strg_top:slack:output_setup/func/SS``
                                  its channel wire to the port ``scan_out[37]``. Flow ``c21dcfa``
                                  buffers each such wire at the lane pin and half way along it.
   Top hold                       -61.09 ps at SS, -33.66 ps at TT and -31.41 ps at FF at sign-off   ``top_signoff``,
                                  of run 50, made by its second repair's clock balance; met at every ``top_final_timing``
                                  corner in run 51's sign-off, which was stopped before its verdict.
   Clock-pin and pin slew         96.6 ps of clock-pin slew at TT against 60 ps behind               ``strg_top:clocks:slew/*``,
                                  ``u_deskew.g_slot[3].u_slot_gate`` and 9 pins over 320 ps at SS at ``strg_top:electrical:slew/*``
                                  sign-off of run 50 (run 51: 98.0 ps and 4 pins).
   ``CORE_CLK`` skew and          Flat at SS on run 50: 180.4 ps of skew against 100 ps and 748.0    ``clock_skew_insertion``
   insertion                      ps of insertion against 600 ps (``make clock-skew``); run 51:
                                  180.3 ps and 747.9 ps. Run 41 read 186.1 ps and 561.0 ps.
   Flat timing                    On run 50 (``make flat-timing``), ``func`` at SS fails setup at    ``flat_timing``
                                  -195.1 ps and hold at -61.1 ps, ``func`` at FF hold at -31.4 ps,
                                  and shift mode fails hold at the lanes' reset synchronisers (-7.2
                                  to -12.5 ps at SS, -25.4 to -28.0 ps at FF); run 51 read -154.1 ps
                                  setup at SS and -12.3 ps hold at FF in ``func``.
   Reset hold in shift mode       Hold and removal from the lane reset pins in shift mode, which the ``shift_reset_budget``
                                  lane models leave out (section 4.1); flat on run 50 -7.2 to -28.0
                                  ps at the lanes' reset synchronisers.
   Slew at lane inputs            The lane models carry the library's 320 ps ``max_transition`` on   ``lane_input_slew``
                                  every input, so the top repairs and checks the lane pins; run 51's
                                  final stage left ``gen_lane[1].u_lane/scan_in[6]`` at 331.8 ps.
   Timing model accuracy          Optimistic by up to 707.1 ps on bounded reset paths and 150.2 ps   ``timing_models``
                                  on clocked paths against flat timing, on top run 37 and lane run
                                  21 (section 9)
   ============================== ================================================================== ============================
