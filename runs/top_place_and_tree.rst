..
   ============================================================================
   top_place_and_tree.rst  Top placement with fenced ports and tree trials
   ============================================================================

==========================================
Top Placement and Clock Tree Trials
==========================================

1. Placement
============

The top of commit ``b9be486`` was placed with ``make top-placed`` at eight
threads on the lane views written from the lane's ``4_cts`` database. Each
lane's scan ports now sit in the channel beside the lane, and each lane's
read register is held north of its lane through global placement. A fence
region for the read registers made global placement diverge
(``[ERROR GPL-0304] RePlAce diverged at initial iteration``), so the cells are
fixed at their rows instead and freed before legalization. The following
table compares the worst paths with the previous placement, both at SS with
ideal clocks.

.. table:: Top paths at 3_place

   ================================================ =============== ===============
   Path                                             Previous        This run
   ================================================ =============== ===============
   Stage WNS                                        -457.96 ps      -104.55 ps
   Stage TNS                                        -12,499.05 ps   -1,112.50 ps
   ``scan_in`` to a lane's ``scan_in[0]``           -457.96 ps      -74 to -105 ps
   lane ``eb_valid`` to lane 7 ``eb_pop``           -84.57 ps       +4.61 ps
   ``lane0_sample`` to lane 0                       -10.56 ps       -4.24 ps
   ================================================ =============== ===============

The remaining misses are an artefact of ideal clocks at the top. The report
subtracts the lane's own clock tree from the capture edge
(``-223.17 macro clock tree delay``), while the lane's model already places
the capture flops 220 ps after the pin. With propagated clocks the lane pin
sees only the wire from the top's pin, and both paths gain about 220 ps. The
top's own paths met with at least +3.0 ps.

2. Clock Tree Trials
====================

Three ways of clocking the lanes and SRAMs were tried on that placement.
Each row gives the stage report after setup and hold repair at SS and FF.

.. table:: Top clock tree trials

   ==================================== ================ =========== ========== ========= ==============
   Tree                                 Lane pins (ps)   Registers   Setup WNS  Hold WNS  Hold buffers
   ==================================== ================ =========== ========== ========= ==============
   Taps from the nearest tree net       873 to 902       474.8 ps    -706.6 ps  --        stopped
   Lanes and SRAMs as tree sinks        428.0 to 547.0   641.3 ps    -24.21 ps  -89.35 ps 15,090
   Own trunks, delay line at the root   380.5 to 381.6   475.0 ps    -42.41 ps  -51.76 ps 21,589
   ==================================== ================ =========== ========== ========= ==============

The taps of the first trial joined the lanes to unbuffered nets up to
206 um away. With the lanes and SRAMs as sinks, the builder spread the lane
pins over 119 ps and raised the register tree to 641 ps, over the 600 ps
limit. The own trunks are balanced binary trees over the eight lane pins and
the eight SRAM pins, fed from the clock port through a delay line that grows
until the mean pin arrival reaches the register mean less the lane's own
insertion delay (106.6 ps from its model) or less 55 ps for an SRAM. They
held the lane pins within 1.1 ps. The SRAM trunk overshot its target (469.5
against 420.0 ps) because its one delay buffer drove the long feed wire, so
the line now sits ahead of a strong launch buffer.

Most hold buffers of the last two trials went to the lanes' scan inputs,
whose model asked for up to 230 ps of hold, because the lane timed its scan
ports against its mean clock arrival. The lane now times them against the
pin and fixes that hold once inside the partition. Hold repair then stopped
at its buffer limit, and 133 SRAM write data inputs of SRAM 7 still missed
hold by up to 88 ps, clocked at the registers' arrival instead of 55 ps
ahead.

3. Routability
==============

A trial global route of the last tree trial overflowed and had not
converged after 24 extra iterations (over 30 minutes) when it was stopped;
the nets whose rules it relaxed to make room were mostly matcher clock
nets. A shorter run of three iterations with congestion allowed did not
finish within 35 minutes either. The top then got its own global placement
stage, routability driven at a target density of 0.50, and was placed again
from synthesis on the lane's final views of run 21. At its fifteenth
routability iteration the placer's own estimate still read
``Total routing overflow: 1381.5749`` over ``291023 (35.95%)`` overflowed
tiles, with a weighted congestion of 1.0949. The overflow is spread over a
third of the die, not held at the matcher, so the top's routing resources
(M2 to M7, with the lanes blocking M2 to M6 over their whole area) rather than
its placement density look like the limit. Its global placement ended at
a weighted congestion of 1.0752 and ``wns max -202.83`` with ideal clocks.

That run also showed that only the eight clock gates of the lane ports had
been held (``8 lane port cells freed``): the scan swap creates each flop
anew, and the new flops lost their fixed status, in this run and in the
placement of section 1. The read registers were therefore placed freely,
and the gain on ``eb_pop`` came from the held clock gates alone. The top's
global placement stage now holds the port registers again after the swap;
it has not been run.

4. Not Checked
==============

None of these trees was routed. The trials read the lane views of the
partition's tree stage, before the slicer fix and the lane's final views.
