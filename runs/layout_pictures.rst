..
   ============================================================================
   layout_pictures.rst  Unit, clock and IR drop maps for hand-off
   ============================================================================

=====================
Layout Maps
=====================

1. Pictures
===========

The lane's maps are drawn from its signed-off final database of lane run 38
(``final.odb``, flow of commit ``9cdb481``) and from the static IR pin
voltages of the whole sign-off run on it (commit ``24137b1``, ``SIGNOFF
PASS``). ``make layout-maps-lane`` writes them, and ``make layout-maps-top``
writes the same set for the top. Each picture is reduced to a palette and is
under 60 kB. The committed pictures are listed in the table below.

.. table:: Committed maps

   ========================== ============================================================ ======================================
   File                       Content                                                      Source
   ========================== ============================================================ ======================================
   ``strg_lane_units.png``    every placed cell coloured by its RTL unit, with a legend    lane run 38, ``final.odb``
   ``strg_lane_clock.png``    LANE_CLK and CORE_CLK nets as routed over a grey placement   lane run 38, ``final.odb``
   ``strg_lane_ir_vdd.png``   VDD static IR drop over the die, worst point ringed          sign-off of lane run 38, ``ir/VDD``
   ``strg_lane_ir_vss.png``   VSS static IR drop over the die, worst point ringed          sign-off of lane run 38, ``ir/VSS``
   ``strg_top_units.png``     every placed cell coloured by its RTL unit, with a legend    top run 41, ``final.odb``
   ``strg_top_clock.png``     CORE_CLK nets as routed over a grey placement                top run 41, ``final.odb``
   ``strg_top_ir_vdd.png``    VDD static IR drop over the die, worst point ringed          sign-off of top run 41, ``ir/VDD``
   ``strg_top_ir_vss.png``    VSS static IR drop over the die, worst point ringed          sign-off of top run 41, ``ir/VSS``
   ========================== ============================================================ ======================================

The top's maps come from top run 41's final database (flow of commit
``b7d18f9``) and the IR pin voltages of the whole sign-off run on it, which
does not pass. They give 95,813 cells in 12 groups (``u_matcher`` 33,392,
``gen_history`` 22,289, ``u_deskew`` 10,065, ``u_ahb`` 9,687,
``u_sequencer`` 8,680, ``gen_port`` 4,380, clock tree 3,161), 1,879
CORE_CLK nets to 12,611 clock pins, and a worst static drop of 7.066 mV
(1.009%) on VDD at ``gen_lane[2]`` and 7.160 mV (1.023%) on VSS at
``gen_lane[3]``.

The placement picture ``strg_lane.png`` (``3_place.odb`` of run 38) and the
top's outline picture ``strg_top.png`` (final database of run 41) stay as
``make layout-pictures`` writes them. The README shows
``strg_top_units.png``.

2. Cells by unit
================

``scripts/layout_cells.tcl`` reads the database and gives every cell a unit.
Synthesis keeps the hierarchical name of each register (``u_cdr.*``,
``gen_port[3].u_port.*``), so a register's unit is the first part of its
name, with the generate index dropped. Registers named at the level's own
scope form the unit ``own``, macros are grouped by their master, and the
buffers and inverters on a clock net form ``clock tree``. The gates from
synthesis and the flow's buffers have plain names (``_40024_``,
``hold123``). Each of them joins the unit of the nearest register whose data
pin it feeds, searched backwards one gate level at a time. Gates that feed no
data pin (output buffers, scan and reset trees) then take the unit of the
cell that drives them. What is still left hangs from an input port alone, on
the lane the ``scan_en`` tree and the buffers of ``scan_in[3]`` and
``scan_in[4]``, and is drawn as ``port and scan trees``.

The unit of a gate that lies between two units is therefore the unit of the
registers it feeds, which is where the RTL puts most logic, and not a record
of the source. The figures of the lane are given in the table below.

.. table:: Cells of lane run 38 by unit

   ===================== =========== ========= =============
   Unit                  Registers   Cells     Area (um2)
   ===================== =========== ========= =============
   ``u_block_lock``      1,354       14,970    1,870.8
   ``u_elastic_buffer``  1,802       7,532     1,120.1
   ``u_cdr``             238         4,917     626.3
   ``u_slicer``          677         4,401     661.1
   ``u_interp``          144         3,339     385.0
   ``u_gearbox``         361         2,467     331.0
   ``u_descramble``      245         1,645     269.9
   ``u_crossing``        123         1,241     159.3
   ``u_block_decode``    163         856       105.5
   ``u_capture``         256         560       111.8
   clock tree            --          747       157.2
   other                 134         499       75.8
   port and scan trees   --          265       84.7
   ===================== =========== ========= =============

Units with less than 0.5% of the standard cells are drawn as ``other``
together with ``own``. On the lane these are ``u_sync_status``,
``u_sync_load``, ``u_lane_reset``, ``u_core_reset`` and ``u_shadow_gate``.
Of the 43,439 cells (5,958.5 um2), 6,250 take their unit from their name
or a clock net, 34,396 from their fan-out, 2,528 from their fan-in, and 265
are left to the port trees. Fillers and taps are not drawn.

3. Clock nets
=============

A clock is followed from its port through buffers, inverters and the clock
gates (``CLK`` to ``GCLK``) to the clock pins of registers and macros. On the
lane this gives the counts below, and every one of the 5,486 register clock
pins of the database is reached.

.. table:: Clock nets of lane run 38

   =========== ========== ====== ============
   Clock       Port       Nets   Clock pins
   =========== ========== ====== ============
   LANE_CLK    lane_clk   466    5,040
   CORE_CLK    core_clk   25     446
   =========== ========== ====== ============

``scripts/layout_clock.tcl`` highlights these nets in OpenROAD's GUI
(offscreen) with every other layer hidden, and ``scripts/layout_maps.py``
draws them in blue (LANE_CLK) and orange (CORE_CLK) over the placement drawn
in grey from the cell boxes. The lane's elastic buffer, with its twelve entry
clock gates, sits at the north edge, where the LANE_CLK nets are densest,
and its CORE_CLK read side is in the north-east corner.

4. Static IR drop
=================

The sign-off's IR step writes one voltage for every supply pin of every cell
(fillers and taps included) in ``VDD.voltage.csv`` and ``VSS.voltage.csv``,
with the columns ``Instance``, ``Terminal``, ``Layer``, ``X location``,
``Y location`` and ``Voltage``. The map takes the worst drop of the pins in
each 1 um bin, against 0.70 V on VDD and 0 V on VSS, and scales the colours
from zero to the rail's worst drop. The sign-off's own lines were these::

   Net              : VDD
   Worstcase IR drop: 1.15e-03 V
   Percentage drop  : 0.16 %
   Net              : VSS
   Worstcase IR drop: 1.32e-03 V
   Percentage drop  : 0.19 %

The maps name the same worst points, given in the table below against the
lane's share of 0.3%.

.. table:: Worst static IR drop of lane run 38

   ====== ============ ========= ============================ ===============
   Rail   Drop (mV)    Drop      Pin                          Location (um)
   ====== ============ ========= ============================ ===============
   VDD    1.148        0.164%    ``FILLER_76_434``            24.57, 21.87
   VSS    1.322        0.189%    ``clkload3``                 24.76, 22.14
   ====== ============ ========= ============================ ===============

Both rails peak within 0.3 um of each other, in the south-west of the lane.

5. Rebuild and checks
=====================

The lane's maps were made with the command below, which reads the database
and the IR folder in place in the build folder that holds run 38
(``<build>``)::

   make layout-maps-lane MAP_RUN="lane run 38" \
       LANE_MAP_DB=<build>/strg_lane/final.odb LANE_MAP_IR=<build>/signoff/strg_lane/ir

Without the two paths the target reads ``build/strg_lane/final.odb``, which
make builds first, and ``build/signoff/strg_lane/ir``, which ``make
signoff-lane`` writes. ``MAP_DIR`` sends the pictures elsewhere than
``runs/``. A rebuild from the same inputs writes the same bytes.

Every generator fails on a missing or bad input. Each of the following was
seen to fail once, with its message: a missing IR folder (make finds no rule
for ``VDD.voltage.csv``), a missing voltage file, a voltage that is not a
number on line 500, a missing ``Voltage`` column, a file with a header
alone, a pin off the die, an outline without its die box, a missing GUI
picture, a clock not traced, a clock port not in the database, a missing
database, and an empty clock net list. A GUI session returns 0 on an error,
so ``layout_clock.tcl`` deletes its picture and ends, and the next step fails
on the missing picture.

6. What was not made
====================

The maps show no routing layers, no power straps and no congestion, and the
IR maps show the pins' voltages only, not the drop along the straps. Pictures
are not built in CI.
