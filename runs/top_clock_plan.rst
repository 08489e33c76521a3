..
   ============================================================================
   top_clock_plan.rst  Top CORE_CLK tree built to a plan
   ============================================================================

==========================================
Top CORE_CLK Tree Built to a Plan
==========================================

1. Cause
========

Flat ``CORE_CLK`` skew on run 37 was 271.4 ps against the specification's
100 ps, and insertion 672.1 ps against 600 ps (``make clock-skew``,
extracted, SS). The arrivals by sink group (Top CORE_CLK Arrivals by Sink
Group, generated on run 29's tree and run 37's final database) place the
spread in the top's own register tree. The stock builder treated the 60
clock gates as macro sinks and fed them from 349 to 457 ps, and reached
the 1,699 free registers over a separate tree whose west leaves hung on up
to 132 ps of one net. The lanes' registers lay inside the top's span.

2. Plan
=======

The tree stage (``flow/strg_top/cts.tcl``) now builds ``CORE_CLK`` and
``HCLK`` in the following steps. Port buffers, the lane and SRAM clock
pins taken off the tree, and their own trunks with a delay line at the
root are kept from the previous stage.

- Each clock gate is moved to the centre of the registers that it drives
  (at most 115 um on ``CORE_CLK``), and keeps its own net.
- The free registers of each region of an 8 by 4 grid over the die get a
  net of their own behind a ``BUFx12f`` at their centre.
- One tap (``BUFx16f``) per region drives the region's clock gates and
  free-register buffers. A trunk of ``BUFx12f`` repeater lines, one for
  every 90 um, runs from a launch buffer at the ``core_clk`` port at the
  notch corner to the 16 taps, farthest tap first, each tap branching from
  the repeater that gives it the shortest way.
- The builder makes a leaf tree on each clock gate's and each region's net
  only (``-clk_nets``), so the trunk and taps stay as placed.
- Leaf nets whose registers see more than 45 ps of clock slew at SS are
  split once, and a register more than 20 ps ahead of its leaf tree's mean
  gets a delay stage on its own pin.
- Every leaf tree is padded with ``BUFx2`` stages to the latest leaf
  tree's mean register arrival. A tap is padded first by what its latest
  leaf tree lacks, so that shared stages are not repeated.
- The lane trunk's pins are set the middle of the lane model's insertion
  (87.3 ps) ahead of the top's mean register arrival, and the SRAM pins
  55 ps ahead of it.

On run 29's placement the stage reported:

.. code-block:: text

   core_clk: 60 clock gates moved to their registers, at most 115 um
   core_clk: 16 regions of free registers
   core_clk: trunk to 16 taps
   34 leaf nets split for register clock-pin slew over 45.0 ps at SS
   12 early register clock pins delayed
   core_clk: leaf trees from 221.6 ps, latest 475.2 ps
   core_clk: 87 delay stages, every entry within 13.9 ps of its target
   Trunk lane_trunk: 4 delay buffers, mean pin arrival 391.5 ps for 388.8 ps
   Trunk sram_trunk: 3 delay buffers, mean pin arrival 425.8 ps for 421.1 ps

3. Results at the Tree Stage
============================

Both trees were built on run 29's ``3_place`` database (the placement that
run 37 is built on) and are judged at the tree stage on placement estimates
with clock wires on M5, without the on-chip variation derate, by
``scripts/clock_arrivals.tcl``. Lane registers are the lane's ``core_clk``
pin plus the lane's own insertion from its SS model. The following table
compares run 29's ``4_cts`` database with the planned tree.

.. table:: CORE_CLK targets at the tree stage, placement estimates

   ====================================== ============ ================== ==================
   Target                                 Limit        Run 29, 4_cts      Planned tree
   ====================================== ============ ================== ==================
   Flat skew, rising edge, SS             100 ps       151.0 ps           101.1 ps
   Flat skew, falling edge, SS            100 ps       157.8 ps           113.2 ps
   Insertion, latest edge, SS             600 ps       630.4 ps           562.5 ps
   Port registers from their mean, SS     50 ps        +50.5 ps           +26.8 ps
   Clock-pin slew at TT, registers        60 ps        118.0 ps           60.7 ps
   SRAM clock pin lead on the top mean    55 ps        39.6 to 48.8 ps    46.9 to 55.1 ps
   Setup WNS after repair (SS)            --           -44.93 ps          -44.93 ps
   Setup TNS after repair (SS)            --           -491.53 ps         -377.61 ps
   Hold WNS after repair (FF)             --           -87.18 ps          -33.57 ps
   Hold buffers                           --           12,995             16,160
   Design area                            --           122,977 um2        123,240 um2
   ====================================== ============ ================== ==================

The SRAM clock pins read 71 to 79 ps of slew at SS and are not counted
with the registers. The lanes' ``core_clk`` pins lie within 2.5 ps of each
other (395.4 to 397.9 ps), so the lanes' registers span 473.7 to 494.3 ps
on the rising edge, inside the top's 429.7 to 530.7 ps. Insertion fell by
68 ps, so that ``CORE_CLK`` now leaves 37 ps against the limit at SS on
the estimate.

The skew left is made of the following parts, read from the report:

- Min and max arrivals differ by about 4% at one pin, because the
  library's pin capacitances have a range. The earliest register reads
  429.7 ps as its min arrival and about 450 ps as its max.
- Padding goes in steps of one ``BUFx2`` (about 18 ps), so leaf trees end
  within 14 ps of their common target.
- 58 registers lie 10 to 40 ps after the bulk, which lies between 470
  and 500 ps (10,949 of 12,587). The latest (530.7 ps) hangs on a split
  leaf, whose far group is fed over 55 um from the leaf driver.
- The falling edge is about 27 ps later than the rising one on average,
  and the spread grows with it.

The 13 setup endpoints that still fail are the lanes' scan outputs on
``LANE_CLK`` (``scan_out[12]``, -44.93 ps, as in run 29), the enables of
four deskew slot clock gates from lane 7's block lock (-28.92 ps), which
the RTL now registers at the top, and one lane port scan input (-1.36 ps).

4. Placement of the Current RTL
===============================

The same stage ran on the placement of the current RTL, with the new
register per lane port (``3_place`` of that RTL, 12,595 ``CORE_CLK``
registers). The following table gives its figures beside the tree on run
29's placement, judged the same way.

.. table:: CORE_CLK targets on the current RTL's placement, placement estimates

   ====================================== ============ ================== ==================
   Target                                 Limit        Run 29 placement   Current RTL
   ====================================== ============ ================== ==================
   Flat skew, rising edge, SS             100 ps       101.1 ps           120.4 ps
   Flat skew, falling edge, SS            100 ps       113.2 ps           133.1 ps
   Insertion, latest edge, SS             600 ps       562.5 ps           571.8 ps
   Port registers from their mean, SS     50 ps        +26.8 ps           +66.4 ps
   Clock-pin slew at TT, registers        60 ps        60.7 ps            62.2 ps
   SRAM clock pin lead on the top mean    55 ps        46.9 to 55.1 ps    55.2 to 63.2 ps
   Setup WNS after repair (SS)            --           -44.93 ps          -44.93 ps
   Setup TNS after repair (SS)            --           -377.61 ps         -328.67 ps
   Hold WNS after repair (FF)             --           -33.57 ps          -13.21 ps
   Hold buffers                           --           16,160             16,536
   Design area                            --           123,240 um2        123,350 um2
   ====================================== ============ ================== ==================

Skew and the port register miss come from one split leaf: the latest
register, ``u_sequencer.g_entry[6].block_q[73]`` (538.0 ps, a port
register), hangs on ``clock_split_14`` at (340, 272) um, fed over 91 um
from its leaf driver at (298, 223) um, which puts it 57 ps after the leaf.
The split should rather feed its far group from the leaf tree's root, or
the leaf trees should be built with a smaller clustering diameter; neither
has been tried. Setup and hold after repair are no worse than run 29's.

5. Split Leaves Fed Beside Their Leaf
=====================================

The far group of a split leaf was fed from the leaf net itself, so its
buffer hung behind the leaf driver, at the end of a wire as long as the
one that the split was meant to shorten. The split buffer now takes its
input from the net that feeds the leaf driver (commit ``f5c106c``), so the
far group hangs beside the leaf at the same depth. Where the leaf is
driven straight by a clock gate, the split stays on the leaf net.

A smaller clustering of the leaf trees (at most 16 sinks within 35 um, in
place of the builder's own choice of 20 to 30 within 50 um) was tried
beside it, alone and with the new feed. All three trials ran the tree
stage on run 39's placement with lane run 38's models, at five threads.
The following table gives their figures, from ``make clock-arrivals`` on
placement estimates at SS and the stage's own report after repair.

.. table:: Split feed and clustering trials at the tree stage (ps)

   =================================== ======= ============= ============= =================
   Figure                              Limit   New feed      Clustering    New feed and
                                                             16 in 35 um   clustering
   =================================== ======= ============= ============= =================
   Leaf nets split                     --      15            22            22
   Flat skew, falling edge             100     92.9          132.2         91.8
   Insertion, falling edge             600     532.0         572.3         532.0
   Port registers, spread              --      47.9          78.9          47.9
   Latest port register from mean      50      +33.7         +66.0         +34.0
   Highest register clock-pin slew, SS --      55.1          88.3          72.1
   Setup WNS after repair, SS          --      -25.40        -29.59        -26.01
   Hold WNS after repair, FF           --      -12.49        -13.14        -13.18
   =================================== ======= ============= ============= =================

The new feed alone was kept: the smaller clusters added split leaves and
clock-pin slew and gained nothing on skew. The latest port register is
still ``u_sequencer.g_entry[6].block_q[73]``, now 33.7 ps after the mean
of the port registers, and the bulk of the top's registers lies between
460 and 490 ps. This tree stage is the tree of run 41.

At TT the same database reads 69.6 ps of flat skew and 404.8 ps of
insertion, the latest port register 20.5 ps after the mean, and register
clock-pin slew of 41.7 ps at most against the 60 ps limit
(``scripts/clock_arrivals.tcl`` with ``STRG_CORNER=TT``, placement
estimates).

6. Not Checked
==============

The planned tree was not routed, extracted or signed off, so none of its
figures rests on extracted parasitics; run 37's routed tree read 42 ps
more insertion than run 29's estimate (672.1 against 630.4 ps). ``make clock-skew`` also counts the SRAM clock
pins, which lead by design, and reads the lanes' own netlists, while the
figures above leave the SRAMs out and read the lanes by their model; on
run 37 the report reads 230.0 ps where ``make clock-skew`` reads 271.4 ps.
The ECO and fix
stages find the lane trunk's delay line by name; the planned trunk keeps
``lane_trunk_launch`` and ``lane_trunk_delay*``, but the ECO's timing of
one stage reads ``lane_trunk_delay1``, which needs at least two stages.
