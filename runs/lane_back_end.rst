..
   ============================================================================
   lane_back_end.rst  Lane clock trees, routing and extraction
   ============================================================================

=====================================
Lane Clock Trees, Routing and ECO
=====================================

1. Runs
=======

The lane of commit ``b9be486`` (RTL of commit ``4aedb7b``) was taken from
``3_place`` through ``4_cts``, ``5_1_grt``, ``5_2_route`` and ``final`` with
``make lane-final``, at six or seven threads. Each stage reads SS and FF
together, repairs setup at SS and hold at FF, and reports the worst of both
corners. The following table gives the stage reports.

.. table:: Lane back-end stages

   =========== ========== ========== ========== =========== ========= ============
   Stage       Setup WNS  Setup TNS  Hold WNS   Area (um2)  Overflow  DRC
   =========== ========== ========== ========== =========== ========= ============
   4_cts       +5.26 ps   0          +11.03 ps  5,919       --        --
   5_1_grt     +5.00 ps   0          +12.01 ps  5,929       0         --
   5_2_route   --         --         --         5,929       --        0
   final       -27.15 ps  -61.11 ps  +3.33 ps   5,929       --        0
   =========== ========== ========== ========== =========== ========= ============

The final row uses the platform's extraction rules, written to SPEF and read
back. Four endpoints miss, all in ``u_block_lock.back_time_q[0]``.
Detailed routing ended with ``[INFO DRT-0199] Number of violations = 0.``
and 217,815 um of wire.

2. Clock Trees
==============

The first tree stage stopped on a report command. The second reported
``169.06 setup skew`` on ``LANE_CLK``, but that figure pairs the fast
corner's earliest clock gate pin with the slow corner's latest register. At
SS alone, the register clock pins of ``LANE_CLK`` arrived between 239.7 and
282.0 ps (5,040 registers, 95% between 243.4 and 254.9 ps), and those of
``CORE_CLK`` between 103.8 and 113.7 ps. The lane's timing model gives 272.97
and 106.56 ps of insertion at SS.

The same stage showed ``scan_en`` with 26,354 ps of slew at every scan
enable pin. Repair leaves a net under case analysis alone, and the
functional SDC holds ``scan_en`` at 0. Every stage from the tree on now frees
``scan_en`` and ``test_mode`` after reading the SDC. The next run buffered
``scan_en`` (210 buffers in 2 nets) and inserted 2,305 hold buffers, most on
shift paths, which the functional mode had left untimed.

3. ECO
======

The first ECO stage saw +80.74 ps where the final stage saw -27.15 ps,
because ``extract_parasitics`` annotates one corner only. The stage now
writes the extraction to SPEF and reads it back for both corners. Its
second run resized four cells and added 12 hold buffers, and rerouted the
1,437 nets on changed or moved cells. Detailed routing then stopped with
``Error: checkConnectivity break, net _03468_`` and a segmentation fault.
The stage now takes up every signal and clock wire and routes the block
again from the updated guides. It has not yet run to completion.

4. First Sign-off Run
=====================

``signoff run signoff/strg_lane.toml -j 3`` on the final database of run 14
(before the ECO stage existed) gave these failures among otherwise passing
checks, each with the fix that followed:

- ``fail drivers: 12 nets with drivers that can fight``, on ``scan_out[*]``.
  Stitching left the RTL's placeholder net with the port's name, so the
  written netlist gave each scan output two drivers. The net is now renamed
  when the chain is stitched.
- ``fail registers: 671 of 5486 registers' next states differ from the
  synthesised netlist``, and the workload of the power check failing on the
  final netlist with ``no block within 2666 ns``. Both came from the same
  nets: repair hung functional loads on the nets named after the scan
  outputs. The same check on the stages of the next run passed up to
  ``3_1_global_place`` and failed from ``3_3_repair`` on five registers
  fed by such a net. The ECO stage now gives every port a buffer of its own
  and renames any net that keeps a port's name.
- ``fail port_buffers: 231 ports meet logic with no buffer``, fixed by the
  same port buffers.
- ``fail hold/func/SS: -0.15235 ns``, ``scan_in[4]`` to a shift input, and
  ``fail removal/shift/SS: -0.055339 ns`` on the reset synchronisers. The
  lane now times its scan ports against the pin, and the shift SDC bounds
  the resets as the functional one does.
- ``fail unlisted/func: 2714 crossings with no [[crossing]] entry``. The
  configuration's crossings are now listed.

5. Second Pass
==============

The lane of commit ``3d2df0c`` (slicer fix, read flags, scan ports at the
pin, renamed scan nets, port buffers in the ECO stage) was built from
synthesis to GDS in one ``make lane-final`` at seven threads (runs 17 to
21). Synthesis gave 41,771 cells. The tree stage inserted 2,435 hold
buffers and global routing 94 more, with no overflow. Detailed routing ended
with ``[INFO DRT-0199] Number of violations = 0.``. On extracted parasitics
the routed block stood at +22.81 ps setup and +4.20 ps hold. The ECO stage
then added 223 input and 203 output port buffers, swapped 50 cells to a
faster flavour and added 186 hold buffers, took up all 40,559 routed nets
and routed them again to 0 violations. The final database meets +23.19 ps
setup at SS and +10.02 ps hold at FF, with no slew or capacitance
violation, on 5,996 um2.

The sign-off run on this database and the project's own checks are given
in the lane sign-off record.
