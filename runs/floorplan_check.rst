..
   ============================================================================
   floorplan_check.rst  Floorplan and scan check on the placed lane
   ============================================================================

==============================
Floorplan Check
==============================

1. Check
========

``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` on
``build/strg_lane/3_place.odb`` (``make floorplan-check-top`` on the top's).
It holds the placed design to the following rules:

- utilization (cells, taps and macros over the core, the L at the top) at
  most 0.70, and the starting utilization within 0.03 of the target (0.50
  in the lane, 0.52 at the top);
- every cell inside the core and clear of every macro halo, and no instance
  in the top's notch;
- lane samples, reset and clock on the south edge and the rest north; at
  the top, each lane's pins south in lane order, core clock, reset and
  trigger on the notch edges, and the rest west;
- SRAMs in R0 or MX and lanes in R0 or MY;
- every scan flop on a chain, chains of at most 600 flops that reach their
  scan output and stay in one clock domain;
- signal routing up to M6 in the lane and M7 at the top, and no signal pin
  above it.

The bounds can be tightened through ``STRG_UTIL_MAX``,
``STRG_UTIL_TOLERANCE`` and ``STRG_CHAIN_MAX``.

2. Results
==========

The following table gives the runs on the lane placed from the second RTL
snapshot.

.. table:: Floorplan check runs

   ========================================== ======= ====================================================
   Input                                      Result  Script's line
   ========================================== ======= ====================================================
   ``build/strg_lane/3_place.odb``            pass    ``FLOORPLAN CHECK PASS``
   same, ``STRG_CHAIN_MAX=500``               fail    ``chain 0: 509 flops on lane_clk, over 500``
   copy with ``lane_sample[5]`` moved north   fail    ``pin lane_sample[5] on the north side, not south``
   ========================================== ======= ====================================================

The passing run reported, among others::

    ok    utilization 0.531, at most 0.70
    ok    starting utilization 0.499 for a target of 0.50
    ok    chain 11: 411 flops on core_clk
    ok    12 chains hold all 6007 scan flops
    ok    signal routing up to M6

Both failing runs ended with ``FLOORPLAN CHECK FAIL`` and exit status 1.
The moved pin was placed by ``place_pin`` on a copy of the database in a
scratch folder.
