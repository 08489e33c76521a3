..
   ============================================================================
   lane_place_gate.rst  CI gate after lane global placement
   ============================================================================

==========================
Lane Placement Gate
==========================

1. Gate
=======

``make lane-place`` runs the lane through global placement and then
``flow/common/place_gate.tcl`` on ``build/strg_lane/3_1_global_place.odb``.
The gate fails on any message of the SDC reader, on an endpoint that no
path times, on an unclocked register or a combinational loop, on a macro
that is not fixed, leaves the core, is off the manufacturing grid or
overlaps another, and on a supply net whose shapes are not connected or a
cell supply pin that is not on a supply net.

2. First Runs
=============

The first run on the lane stopped in the SDC. OpenSTA instances have no
``is_sequential`` property, so the Gray pointer bounds could not be read::

    Error: 1_2_yosys.sdc, 89 instance objects do not have a is_sequential property.

The bounds now name the register pins (``*wr_gray_q*/CLK`` to
``*u_sync_wr_gray*meta_q*/D``), and the ``cfg_*`` bound names the inputs
only, because ``cfg_load_ack`` matched the pattern and is no start point.

The next run found 89 endpoints in ``check_setup -unconstrained_endpoints``::

    Warning: There are 89 unconstrained endpoints.
      seed_q[20]$_DFF_P_/D
      threshold_q[7]$_DFF_P_/D
      u_sync_load.meta_q$_DFF_P_/D

These are the configuration shadow registers and the load synchroniser,
which only the 800 ps ``set_max_delay`` from the static ``cfg_*`` inputs
times (``report_checks`` gives 771 ps of slack on ``seed_q[1]``). The
sign-off early run passes them as ``timed by set_max_delay alone``. The gate
now takes each listed endpoint to ``report_checks`` and fails only where no
path is timed.

A run of the stages on a development netlist also showed that the buffers
of timing-driven placement had no supply connection
(``supply pin place5212/VSS is not on a supply net``). Every stage now runs
``global_connect`` before it writes its database.

3. Result
=========

The following table gives the gate's runs on the lane.

.. table:: Gate runs on build/strg_lane/3_1_global_place.odb

   ============================== ======= =====================================
   Input                          Result  Gate's own line
   ============================== ======= =====================================
   Project SDC                    pass    ``Placement gate: 0 macros, 0 faults``
   SDC with ``eb_pop`` misspelt   fail    ``sdc: [WARNING STA-0366] port 'eb_popped' not found.``
   ============================== ======= =====================================

The failing input was a scratch copy of the project in which
``constraints/strg_lane.func.sdc`` names ``eb_popped`` in place of
``eb_pop``. The gate ran on the same database and exited with status 1::

    Placement gate: 0 macros, 2 faults
      sdc: [WARNING STA-0366] port 'eb_popped' not found.
      sdc: [WARNING STA-0366] port 'eb_popped' not found.

The lane has no macro, so the macro rules were exercised only at the top.
