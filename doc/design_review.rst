..
   ============================================================================
   design_review.rst  Findings of the plan reviews and their cover
   ============================================================================

==========================================
Arenite-STRG Design Review
==========================================

The plan was reviewed twice, from the requirements and the plan alone. Every
finding below came with a failing case worked through the plan, and each was
fixed in the Arenite-STRG Specification and the RTL. The last column names the test or run that
covers the fix. A row marked *not yet covered* names a check that does not
exist in the repository yet or has not been run.

Bench runs are given as ``lane:NAME`` for ``+test=NAME`` of the lane testbench
(``tb/strg_lane_tb.sv``) and ``top:NAME`` for the top testbench
(``tb/strg_top_tb.sv``). Unit tests are in ``tests/unit``, and model
self-tests run with ``python3 -m model.selftest``.

1. First Review
===============

The first review worked the plan through ordinary operation, limits and mode
changes, and its budgets. Its twelve findings are listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.1
     - Gray pointer wrap. With the plain cycle of ``2 * EB_DEPTH`` reflected
       codes at depth 12, the wrap from 11100b to 00000b changes three bits.
       A core edge inside the bit spread can read 01100b (index 8), so eight
       stale blocks go on and the write side sees a false full. Depths 9 to
       14 fail the same way.
     - Serious
     - Pointers use the 5-bit reflected codes ``16 - EB_DEPTH`` to
       ``15 + EB_DEPTH``, whose wrap changes bit 4 only, and compare in binary
       after the offset is removed (Arenite-STRG Specification, section 4.6).
     - ``run_backend.sh``, ``elastic_buffer_depth8`` to ``14``, with the
       one-bit-change assertions of both pointer buses enabled.
       ``top:deskew_range``. Self-test ``gray_pointer_wrap``.
   * - 1.2
     - 40GBASE-R markers descrambled. Markers are sent unscrambled, so a lane
       that descrambles first never shows its marker, deskew never completes,
       and the marker corrupts the next 58 descrambled bits. The four lanes
       carry different markers.
     - Serious
     - Each lane matches its own configured marker (``cfg_marker``) on the
       raw block, with the BIP bytes masked. Lanes in 40GBASE-R mode do not
       descramble (see 2.1).
     - ``lane:am40g``, ``top:deskew40g``.
   * - 1.3
     - A 128b/130b link already in L0 never locks. It sends data blocks and a
       SKP ordered set about every 370 blocks but no EIEOS, so EIEOS-only lock
       never happens and the LFSR is never seeded. A retimer sends SKP ordered
       sets of 66 to 194 bits, which moves the block boundary.
     - Serious
     - Lock and re-alignment also at SKP ordered sets, fill count reloaded
       after SKP, LFSR held during SKP and loaded from its LFSR field after a
       data block. EIEOS still reseeds the LFSR.
     - ``lane:pcie_skp`` (starts mid-link, SKP of 66, 98, 130, 162 and 194
       bits). ``lane:pcie_eieos``.
   * - 1.4
     - One history address for all lanes. With lanes 0 to 3 in a x4 link and
       lanes 4 to 7 at their own block phase, a shared address keeps about
       128 blocks of each lane, or a 300 ppm rate difference overflows lanes
       4 to 7 after about 13,000 blocks.
     - Serious
     - Each SRAM has its own write address and enable. Member lanes share one
       address per link slot because they are cleared together and written in
       lockstep.
     - ``top:two_links`` (reads back all 256 entries of every lane).
   * - 1.5
     - Timestamps after a lane reset. Lane 3 is reset alone at core cycle
       1,000,010. Its cycle count restarts while the timestamp runs on, so
       ``trig_fine`` is off by 30 cycles and history timestamps by the whole
       offset.
     - Serious
     - The core measures each lane's offset again after the lane reset and
       holds it until the next reset. The bound is one cycle (Arenite-STRG
       Specification, section 5.5).
     - ``top:lane_reset``, ``top:realign``. Self-test
       ``top_offset_after_lane_reset``.
   * - 1.6
     - Handshakes across a reset of one side. After two applies the apply
       toggle is 0, and a core reset clears the shadows, so the matcher runs
       on defaults while AHB reads back the programmed patterns. A pending
       history read sees its acknowledge cleared and ends with stale data and
       OKAY.
     - Serious
     - Every crossing handshake is cleared on both sides. Shadows are kept
       through core and lane resets (see 2.4). A history read during a core
       reset ends with ERROR. Each reset's minimum length covers the round
       trip of its toggles (Arenite-STRG Specification, section 3.5).
     - ``top:resets``, ``top:core_reset``, ``lane:lane_reset``,
       ``lane:core_reset``, ``lane:both_resets``, ``lane:reset_sweep``.
       ``strg_ahb_tb`` in ``run_topa.sh``.
   * - 1.7
     - ``hresetn`` synchroniser loses the first transfer. ``hresetn`` rises
       after HCLK edge H0 and a write is sampled at H1. A two-flop
       synchroniser releases the registers at H3, so the write is lost with
       OKAY.
     - Serious
     - ``hresetn`` is already released synchronously, so it is used directly
       as the synchronous reset of the HCLK domain and timed with the AHB
       input delay.
     - ``top:hreset`` (a write in the first cycle after ``hresetn``).
       ``strg_ahb_tb``.
   * - 1.8
     - One scan clock on every port. The elastic-buffer read path from a
       ``LANE_CLK`` entry to a ``CORE_CLK`` register becomes a same-clock
       path with a capture about 250 ps late. Hold then needs about 305 ps
       against 60 to 100 ps of path on 160 bits a lane, the Gray buses and
       the 1,040 pattern bits.
     - Serious
     - One scan clock per clock port in shift mode (``SCAN_CLK_CORE``,
       ``SCAN_CLK_LANE0`` to ``7``, ``SCAN_CLK_H``), timed as asynchronous
       with the same bounded crossings as in ``func``.
     - Sign-off setup and hold in mode ``shift`` at both levels, and the scan
       shift simulation. *Not yet covered*: neither has been run, and the
       scan shift simulation does not exist yet.
   * - 1.9
     - West-arm wiring. At x = 100 um the plan needs about 3,900 horizontal
       wires (SRAM read buses, pattern bits, lane configuration) against about
       3,360 usable M4 and M6 tracks.
     - Moderate
     - 256-to-32 word select beside each SRAM, configuration registers beside
       their users, and only the 32-bit write bus, address and strobes run
       east. About 600 wires then cross the cut.
     - Global route of the top with no overflow, recorded in ``runs/``.
       *Not yet covered*.
   * - 1.10
     - IR split. Point feeds 40 um apart give about 1.6% at the top for lane
       densities of 1.56 to 1.72 W/mm2, over a 1.5% share, while a lane's own
       drop is about 0.2%.
     - Moderate
     - Split of 0.3% in the lane and 1.7% at the top. Each bump feeds the M9
       straps under its 16 um pad. A lane is budgeted at about 10 mW.
     - Sign-off static IR at both levels, with the limits of 0.3% and 1.7%
       and the bump sources in the top's configuration. *Not yet covered*.
   * - 1.11
     - Top cell budget and hold buffers. About five hold buffers on each of
       2,128 SRAM inputs (10,640 cells) and delay chains matching the lane
       inputs to the lane tree (about 950 a lane) come on top of the logic.
     - Moderate
     - SRAM clocks tapped 50 to 60 ps early. Lane samples captured on the
       falling edge of ``LANE_CLK`` in the middle of the window. The top's
       size is restated from its first synthesis.
     - Fast-corner hold in sign-off at both levels, and the cell counts of
       the first synthesis in ``runs/``. *Not yet covered*.
   * - 1.12
     - L outline in the hand-off views. A rectangular 620 x 271 um die with a
       blockage gives an abstract that covers the 217 x 108 um notch where
       the timebase macro sits.
     - Serious
     - L-shaped die area where OpenROAD accepts one, else an OVERLAP region
       in the LEF. No shape in the notch on any layer. Utilization over the L
       by the project's own script.
     - The CI floorplan check (``make floorplan-check``) and a check of the
       delivered LEF and GDS. *Not yet covered*: the check script and the
       top floorplan do not exist yet.

2. Second Review
================

The second review took the revised plan through the five cases below, each a
sequence of link or reset events that the first revision handled wrongly.

.. list-table:: Second review
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 2.1
     - Per-lane descrambling of 40GBASE-R. The transmitter scrambles the
       aggregate stream and then deals blocks to the four PCS lanes, so a
       descrambler on one lane uses 58 bits from the wrong block and about
       every payload is wrong.
     - Serious
     - The lane descrambler is bypassed in 40GBASE-R mode. The top
       descrambles each aligned slot in PCS lane order, each block with the
       last 58 scrambled payload bits of the preceding non-marker block. The
       state is loaded from every non-marker block of the last member,
       discarded blocks included, so every block after an alignment is exact
       (Arenite-STRG Specification, section 5.3).
     - ``top:deskew40g``, ``top:realign``, ``strg_link_descramble_tb`` in
       ``run_topb.sh``. Self-tests
       ``descramble_40g_per_lane_fails_link_order_passes`` and
       ``top_40g_link_after_alignment``.
   * - 2.2
     - Deskew pairs different markers. After a member overflows, loses lock
       or is reset, the members' next markers can be one marker period apart,
       and a deskew that only waits for markers pairs them and stays
       misaligned.
     - Serious
     - The link leaves lockstep when a hold exceeds the deskew range, a
       member's block carries ``eb_gap``, the members disagree on a marker, a
       member or the core is reset, or a hold times out. It drops the held
       markers and the slot, drains, hunts for a new common marker, and sends
       no link block to the matcher until it is aligned again.
     - ``top:realign``, ``top:deskew_range``. Self-tests
       ``top_realigns_after_member_overflow`` and
       ``top_skew_beyond_range_flagged``.
   * - 2.3
     - A lane reset alone sends a stale block. The reset request crosses
       separately from the write pointer, and when it settles a cycle after a
       multi-bit pointer change, the reader takes a block written before the
       reset.
     - Serious
     - The reset side raises its request first, and its write pointer clears
       only after the core acknowledges that reads are blocked. The same
       four-phase handshake serves a core reset alone.
     - ``lane:lane_reset``, ``lane:reset_sweep``, ``lane:both_resets``,
       ``run_backend.sh`` (``elastic_buffer_depth8`` to ``14``). Self-test
       ``top_lane_reset_presents_no_stale_block``.
   * - 2.4
     - Shadow reload after a reset. A shadow that reloads when its reset ends
       takes the staging registers, which may hold writes not yet applied or
       be changing under a write.
     - Serious
     - Shadows are kept through core and lane resets and cleared only by the
       HCLK reset. A lane reloads from the applied copy on the HCLK side.
       Every apply waits for the acknowledge of every destination that is not
       in reset.
     - ``top:core_reset``, ``top:resets``, ``lane:config_load``,
       ``lane:lane_reset``. Self-test ``config_apply_and_resets``.
   * - 2.5
     - Timestamps after a core reset alone. The timestamp counter restarts,
       but the lane offsets measured before the reset stay, so timestamps and
       ``trig_fine`` are wrong by the lane offset.
     - Serious
     - After a core reset every lane offset is measured again, and blocks of
       a lane wait in its buffer until its offset is measured.
     - ``top:core_reset``. Self-test ``top_core_reset_timestamps``.

3. Implementation Findings
==========================

The following findings came from the flow runs of the layout, and each
changed the floorplan or the flow rather than the RTL.

.. list-table:: Implementation findings
   :header-rows: 1
   :widths: 6 38 10 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 3.1
     - Lane scan ports on the top's west edge. The scan ports have 30% of the
       core period in the functional mode too, and each lane's first chain
       starts at its falling-edge capture flops, so lane 7's ``scan_in``
       missed setup by 458 ps across 700 um of the top.
     - Serious
     - Each lane's scan ports sit on the south edge in the channel beside the
       lane. The top's own chains keep the west edge.
     - Top placement and tree trials record, ``make floorplan-check-top``
   * - 3.2
     - ``eb_pop`` round trip. The placer pulled each lane's read register
       to the band centre, and ``eb_valid`` to ``eb_pop`` of lane 7 crossed
       720 um of the top in one cycle (-85 ps).
     - Serious
     - The read register of each lane and its clock gate are held just north
       of the lane through global placement. The first runs held only the
       clock gates, because the scan swap recreated the flops unfixed.
     - Top placement and tree trials record
   * - 3.3
     - ``scan_en`` unbuffered. Repair skips a net under case analysis, and
       ``scan_en`` reached 26 ns of slew at the lane's clock tree stage.
     - Serious
     - Every stage from the clock tree on frees ``scan_en`` and ``test_mode``
       from case analysis, so that repair buffers them and fixes hold on the
       shift paths.
     - Lane back end record
   * - 3.4
     - Functional loads on the scan output nets. Repair hung functional
       loads on nets that carry a scan port's name, and sign-off's
       equivalence check matched them to the RTL's placeholder scan logic
       (671 registers differed).
     - Serious
     - Stitching renames the placeholder net, and the ECO stage gives every
       port its own buffer and renames any net that keeps a port's name.
     - Lane sign-off record (equivalence passes)
