..
   ============================================================================
   lane_placed_timing.rst  Lane setup timing after detailed placement
   ============================================================================

===========================
Lane Placed Timing
===========================

1. Conditions
=============

The paths were read from ``build/strg_lane/3_place.odb`` with the SS
libraries, the functional SDC (30 ps setup uncertainty, 5% late and early
derates on cells and nets) and placement parasitics. Clocks are ideal, so
no insertion delay is counted. Sections 1 and 2 describe the database of
the fourth RTL snapshot (44,683 cells at synthesis), and section 3 also
the fifth.

2. Worst Paths
==============

The following table gives the worst setup path of each group.

.. table:: Worst setup slack by group at placement

   ============== ================================= ================================== ========== ========
   Group          Start                             End                                Arrival    Slack
   ============== ================================= ================================== ========== ========
   LANE_CLK       ``lane_sample`` inputs            ``u_capture.fall_sample[17]``      452.1 ps   -11.6 ps
   LANE_CLK       ``u_block_lock.locked_q``         ``u_block_lock.bl_block[89]``      923.6 ps   +17.4 ps
   CORE_CLK       ``u_elastic_buffer.fetch_addr_q`` ``u_elastic_buffer.present_q[12]`` 692.2 ps   +254.3 ps
   path delay     ``u_elastic_buffer.wr_gray_q[4]`` ``u_sync_wr_gray.meta_q[4]``       90.9 ps    +88.9 ps
   ============== ================================= ================================== ========== ========

The stage report gives ``wns max -11.60`` and ``tns max -1412.83`` at
``3_place``. All of the negative slack is on the 128 falling-edge capture
flops::

    u_capture.fall_sample[17]$_DFF_N_/D (SDFLx1_ASAP7_75t_L)  440.52  452.11  -11.60 (VIOLATED)

These paths start at the 450 ps input delay and end at the falling edge,
500 ps after the ideal rising edge. The lane clock's insertion delay moves
that edge later by its own value, so the misses close once the tree is
built, and no RTL change follows from them. The check must be repeated
after the tree, with propagated clocks.

The worst register path in the lane clock runs from ``locked_q`` in block
lock through a fanout of 30 and about 17 levels of AND-OR logic to the
block register (``bl_block``), and it meets 1 ns with 17 ps to spare at
placement. It is the first candidate for a pipeline stage if the tree or
routing take more than that.

3. CDR Count Update
===================

At the first RTL snapshot the CDR count update missed by 111 ps
(``u_cdr.slot_error[2][5]`` to ``u_cdr.cdr_count[3]``, 32 levels, mostly
SLVT), and repair at the slow corner left ``wns max -98.92``. It was absent
from the worst paths of the fourth snapshot, and it is back in the fifth
(``make lane-placed`` at 21:10)::

    u_cdr.cdr_count[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  941.48 1049.02 -107.53 (VIOLATED)
    u_cdr.cdr_count[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  946.29 1036.36  -90.07 (VIOLATED)
    u_cdr.phase[22]$_SDFF_PN0_/D (SDFHx2_ASAP7_75t_R)  930.43 1006.65  -76.23 (VIOLATED)

The path starts at ``u_cdr.slot_error[0][3]``, passes 21 gates (14 of them
SLVT, with OA222 and MAJ stages from the error sum) and ends at the bit
count and phase registers, so the count and the phase are decoded from the
error sum in the same cycle. Placement cannot recover 108 ps, and the CDR
needs another register stage between the error sum and the count decode,
within the loop budget of 6 lane cycles. The stage report gives
``wns max -107.53`` and ``tns max -2051.42``.

4. Not Checked
==============

Hold, clock skew and insertion delay are not checked at placement, because
no clock tree has been built. Routing parasitics are not used.
