..
   ============================================================================
   top_synthesis.rst  Top synthesis with black-box lanes
   ============================================================================

==========================
Top Synthesis
==========================

1. Black-Box Lanes
==================

The top is synthesized by ORFS with ``SYNTH_BLACKBOXES = strg_lane``, so it
does not wait for the lane's views. The first run wrote the lane instances
with their parameter defaults, which OpenSTA's Verilog reader rejects::

    strg_lane #(
      .EB_DEPTH(32'b00000000000000000000000000001100),
    ...
    [ERROR STA-0171] .../1_2_yosys.v line 358938, syntax error

``flow/strg_top/synth.tcl`` now removes the parameters from the black-box
instances (``setparam -unset``) and writes the netlist again. The flow
stops ORFS at the netlist, because ORFS's own database step needs a lane
LEF that exists only after the lane is placed.

2. Size
=======

The following table gives the top's size at synthesis, lanes excluded.

.. table:: Top size at synthesis

   ===================== ========== ============================
   Item                  Value      Note
   ===================== ========== ============================
   Cells                 66,251     8 SRAMs and 8 lanes counted
   Area                  30,778 um2 SRAMs 22,344 um2
   Flops                 15,567
   Buffers               4,514      removed at the floorplan
   ===================== ========== ============================

The tool's lines, from ``build/strg_top/synth_stat.txt``::

    66251 3.08E+04 cells
    Chip area for module '\strg_top': 30778.270940

The top is four times the plan's estimate of 16,000 cells and twice the
limit of 32,000. About 13,900 cells are inverters, which the QN-only flops
of the kit bring with them.

3. Scan Plan
============

The scan swap of the top found 12,893 scan flops on ``core_clk`` and 2,660
on ``hclk``::

    Scan swap: 15553 flops swapped, 21 synchroniser first stages kept
    WARNING: 12893 flops on core_clk need chains of 1075, over 600
    WARNING: 2660 flops on hclk need chains of 665, over 600

The twelve core chains and four HCLK chains of the plan cannot hold them
within 600 flops. At least 22 core chains and 5 HCLK chains are needed
(``TOP_CHAINS`` of 27 or more). The chains are stitched all the same, and
the floorplan check fails them until the chain plan changes.
