..
   ============================================================================
   README.rst  Flow runs of both levels
   ============================================================================

=====================
Arenite-STRG Runs
=====================

1. Runs
=======

Every run below used the flow in ``flow/`` with 30 ps setup uncertainty and
5% derates. Runs 1 to 11 read the SS libraries alone with ideal clocks. From
the clock tree on, each stage reads SS and FF together with propagated
clocks, setup WNS is the slow corner's and hold the fast corner's, and the
final rows use extracted parasitics. Stage area is the placed cell area with taps, as
``report_design_area`` gives it. Each row names the record that explains
it.

.. table:: Runs

   ===== ========= ======== ================ ========= =========== ======== ========= ======= ============ ======== ============================
   Run   Level     RTL      Stage reached    WNS (ps)  TNS (ps)    Hold     Overflow  DRC     Area (um2)   Cells    Record
   ===== ========= ======== ================ ========= =========== ======== ========= ======= ============ ======== ============================
   1     strg_lane 1        synthesis        --        --          not run  not run   not run 5,223.9      41,227   Lane Synthesis
   2     strg_lane 1        3_place          -111.47   -3,423.75   not run  not run   not run 5,887        --       Lane Placed Timing
   3     strg_lane 2        3_place          -11.79    -1,414.85   not run  not run   not run 5,793        --       Floorplan Check
   4     strg_lane 4        3_place          -11.60    -1,412.83   not run  not run   not run 5,964        42,480   Lane Placed Timing
   5     strg_top  4        synthesis        --        --          not run  not run   not run 30,778       66,251   Top Synthesis
   6     strg_top  4        3_1_global_place -1,244.86 -15,198.81  not run  not run   not run 129,729      71,076   Top Floorplan
   7     strg_lane 5        3_place          -107.53   -2,051.42   not run  not run   not run 5,872        41,222   Lane Placed Timing
   8     strg_lane 4aedb7b  synthesis        --        --          not run  not run   not run 5,208.5      41,258   Lane Placement at Depth 8
   9     strg_lane 4aedb7b  3_place          -11.72    -1,417.18   not run  not run   not run 5,523        39,169   Lane Placement at Depth 8
   10    strg_top  4aedb7b  synthesis        --        --          not run  not run   not run 30,610       65,155   Top Placement with 28 Chains
   11    strg_top  4aedb7b  3_place          -457.96   -12,499.05  not run  not run   not run 120,399      70,456   Top Placement with 28 Chains
   12    strg_lane 4aedb7b  4_cts            +5.26     0           +11.03   not run   not run 5,919        --       Lane Back End
   13    strg_lane 4aedb7b  5_2_route        +5.00     0           +12.01   0         0       5,929        --       Lane Back End
   14    strg_lane 4aedb7b  final            -27.15    -61.11      +3.33    0         0       5,929        --       Lane Back End
   15    strg_top  b9be486  3_place          -104.55   -1,112.50   not run  not run   not run 120,312      --       Top Placement and Tree Trials
   16    strg_top  b9be486  4_cts (trial)    -42.41    -1,003.36   -51.76   not run   not run --           --       Top Placement and Tree Trials
   17    strg_lane 3d2df0c  synthesis        --        --          not run  not run   not run 5,249.8      41,771   Lane Back End
   18    strg_lane 3d2df0c  3_place          -11.82    -1,413.41   not run  not run   not run 5,541        --       Lane Back End
   19    strg_lane 3d2df0c  4_cts            +25.14    0           +11.76   not run   not run 5,944        --       Lane Back End
   20    strg_lane 3d2df0c  5_1_grt          +6.62     0           +11.99   0         not run 5,952        --       Lane Back End
   21    strg_lane 3d2df0c  final            +23.19    0           +10.02   0         0       5,996        --       Lane Back End
   22    strg_top  ce1c4f1  3_1_global_place -202.83   -16,029.16  not run  not run   not run 121,101      --       Top Placement and Tree Trials
   23    strg_top  f22a964  4_cts            -36.97    -73.13      -66.75   not run   not run 123,386      --       Top Clock Tree and Global Route
   24    strg_top  f22a964  4_cts (d 0.45)   -75.80    -235.41     -76.86   not run   not run 123,438      --       Top Clock Tree and Global Route
   25    strg_top  f22a964  5_1_grt stopped  --        --          --       7,348     not run --           --       Top Clock Tree and Global Route
   26    strg_top  d2cbb2d  3_3_repair       -453.51   -12,677.44  not run  not run   not run --           --       Top Clock Tree and Global Route
   27    strg_top  4b9fa04  5_1_grt          -42.34    -675.47     -66.25   0         not run 123,459      --       Top Clock Tree and Global Route
   27    strg_top  f15e6be  final            -88.53    -2,721.97   -80.48   0         76      --           --       Top Clock Tree and Global Route
   28    strg_top  ae632ac  3_place          -271.68   -13,827.69  not run  not run   not run 121,163      --       Top Port Buffers, Taps and Tree Leaves
   28    strg_top  ae632ac  4_cts            -150.67   -1,653.36   -87.18   not run   not run 122,947      --       Top Port Buffers, Taps and Tree Leaves
   28    strg_top  ae632ac  5_1_grt stopped  -162.39   -1,330.20   -83.96   0         not run 122,969      --       Top Port Buffers, Taps and Tree Leaves
   29    strg_top  c1fcde2  3_place          -271.68   -13,599.12  not run  not run   not run 121,108      --       Top Port Buffers, Taps and Tree Leaves
   29    strg_top  c1fcde2  4_cts            -44.93    -491.53     -87.18   not run   not run 122,977      --       Top Port Buffers, Taps and Tree Leaves
   29    strg_top  c1fcde2  5_1_grt          -98.70    -750.41     -89.97   0         not run 123,010      --       Top Port Buffers, Taps and Tree Leaves
   29    strg_top  c1fcde2  5_2_route        --        --          --       0         0       123,010      --       Top Port Buffers, Taps and Tree Leaves
   29    strg_top  c1fcde2  final            -104.66   -3,167.35   -97.51   0         0       123,010      --       Top Port Buffers, Taps and Tree Leaves
   30    strg_top  4d91026  5_3_eco          -32.11    -116.98     +5.01    --        --      123,383      --       Top Routed Checks and ECO Repair
   30    strg_top  4d91026  5_4_eco_route    --        --          --       0         0       123,383      --       Top Routed Checks and ECO Repair
   30    strg_top  4d91026  final            -48.94    -2,334.03   -22.13   0         0       123,383      --       Top Routed Checks and ECO Repair
   31    strg_top  204f1cb  5_5_eco          -39.02    -176.20     +5.00    --        --      123,406      --       Top Routed Checks and ECO Repair
   31    strg_top  204f1cb  5_6_eco_route    --        --          --       0         0       123,406      --       Top Routed Checks and ECO Repair
   31    strg_top  204f1cb  final            -98.82    -5,832.76   -18.97   0         0       123,406      --       Top Routed Checks and ECO Repair
   32    strg_top  29393df  5_3_eco          -19.97    -41.51      +10.00   --        --      123,858      --       Top Routed Checks and ECO Repair
   32    strg_top  29393df  5_4_eco_route    --        --          --       0         0       123,858      --       Top Routed Checks and ECO Repair
   32    strg_top  29393df  final            -128.29   -4,432.92   -30.03   0         0       123,858      --       Top Routed Checks and ECO Repair
   33    strg_top  47f35ee  5_6_vt           -104.76   -1,268.30   -29.70   0         0       123,858      --       Top Routed Checks and ECO Repair
   33    strg_top  47f35ee  final            -104.76   -1,268.30   -29.70   0         0       123,858      --       Top Routed Checks and ECO Repair
   34    strg_top  58b14e6  5_7_fix          -24.45    -150.66     +5.00    --        --      123,876      --       Top Routed Checks and ECO Repair
   34    strg_top  58b14e6  5_8_fix_route    --        --          --       0         0       123,876      --       Top Routed Checks and ECO Repair
   34    strg_top  58b14e6  final            -53.66    -624.52     -10.62   0         0       123,876      --       Top Routed Checks and ECO Repair
   35    strg_top  e0193d9  5_10_fix2        -29.33    -159.78     +8.02    --        --      123,938      --       Top Routed Checks and ECO Repair
   35    strg_top  e0193d9  5_11_fix2_route  --        --          --       0         0       123,938      --       Top Routed Checks and ECO Repair
   35    strg_top  e0193d9  final            -49.42    -741.98     -15.29   0         0       123,938      --       Top Routed Checks and ECO Repair
   36    strg_top  3262298  5_13_fix3        -15.97    -81.37      +10.00   --        --      124,113      --       Top Routed Checks and ECO Repair
   36    strg_top  3262298  5_14_fix3_route  --        --          --       0         0       124,113      --       Top Routed Checks and ECO Repair
   36    strg_top  3262298  final            -85.48    -936.70     -33.58   0         0       124,113      --       Top Routed Checks and ECO Repair
   37    strg_top  c0ad084  5_13_hold        -49.42    -741.98     +10.00   --        --      123,977      --       Top Routed Checks and ECO Repair
   37    strg_top  c0ad084  5_14_hold_route  --        --          --       0         0       123,977      --       Top Routed Checks and ECO Repair
   37    strg_top  c0ad084  final            -49.44    -667.81     +3.21    0         0       123,977      --       Top Routed Checks and ECO Repair
   38    strg_lane 237d1c7  3_place          -11.82    -1,413.41   not run  not run   not run 5,543        --       Lane IR Drop and Fast-Corner Slew
   38    strg_lane 237d1c7  4_cts            +25.32    0           +11.47   not run   not run 5,962        --       Lane IR Drop and Fast-Corner Slew
   38    strg_lane 237d1c7  5_1_grt          +5.78     0           +12.01   0         not run 5,970        --       Lane IR Drop and Fast-Corner Slew
   38    strg_lane 237d1c7  5_2_route        +23.90    0           +7.80    0         0       5,970        --       Lane IR Drop and Fast-Corner Slew
   38    strg_lane 237d1c7  5_3_eco stopped  --        --          --       --        --      --           --       Lane IR Drop and Fast-Corner Slew
   38    strg_lane 9cdb481  5_3_eco          +23.90    0           +7.80    0         0       5,970        --       Lane IR Drop and Fast-Corner Slew
   38    strg_lane 9cdb481  final            +14.85    0           +10.06   0         0       6,007        --       Lane IR Drop and Fast-Corner Slew
   39    strg_top  9728e3f  synthesis        --        --          not run  not run   not run 30,686       65,757   Top Rebuild
   39    strg_top  9728e3f  3_1_global_place -239.28   -17,801.42  not run  not run   not run 121,181      --       Top Rebuild
   39    strg_top  9728e3f  3_place          -266.94   -13,562.07  not run  not run   not run 121,184      --       Top Rebuild
   39    strg_top  9728e3f  4_cts            -44.93    -339.13     -100.43  not run   not run 123,133      --       Top Rebuild
   39    strg_top  9728e3f  5_1_grt          -98.70    -2,494.97   -115.39  0         not run 123,200      --       Top Rebuild
   40    strg_top  ec1cefa  4_cts (trial)    -44.93    -328.67     -13.21   not run   not run --           --       Top CORE_CLK Tree Built to a Plan
   41    strg_top  f5c106c  4_cts            -25.40    -220.63     -12.49   not run   not run 123,363      --       Top Planned Tree Route
   41    strg_top  b0728b7  5_1_grt          -78.36    -1,111.39   -39.04   0         not run 123,438      --       Top Planned Tree Route
   41    strg_top  b0728b7  5_2_route        --        --          --       0         0       --           --       Top Planned Tree Route
   41    strg_top  b0728b7  5_4_eco          -25.04    -60.43      +10.00   --        --      123,669      --       Top Planned Tree Route
   41    strg_top  b7d18f9  5_5_eco_route    --        --          --       --        0       123,669      --       Top Planned Tree Route
   41    strg_top  b7d18f9  final            -97.74    -12,238.61  -6.67    --        0       123,669      95,797   Top Planned Tree Route
   41    strg_top  d024c4d  5_6_eco_fix      -72.14    -4,700.99   +1.69    --        --      123,688      96,038   Top Planned Tree Route
   42    strg_lane 288e2d7  synthesis        --        --          not run  not run   not run 5,302.8      42,183   Lane Rebuild on Repaired RTL
   42    strg_lane 288e2d7  3_place          -11.69    -1,412.62   not run  not run   not run 5,612        39,940   Lane Rebuild on Repaired RTL
   42    strg_lane 288e2d7  4_cts            +3.95     0           +10.41   not run   not run 6,035        43,348   Lane Rebuild on Repaired RTL
   42    strg_lane 288e2d7  5_1_grt          +4.00     0           +11.46   0         not run 6,045        --       Lane Rebuild on Repaired RTL
   42    strg_lane 288e2d7  5_2_route        --        --          --       0         0       6,045        --       Lane Rebuild on Repaired RTL
   42    strg_lane 288e2d7  final            +9.52     0           +10.27   0         0       6,085        44,002   Lane Rebuild on Repaired RTL
   43    strg_lane 21d8daf  synthesis        --        --          not run  not run   not run 5,248.0      41,673   Lane Rebuild on Repaired RTL
   43    strg_lane 21d8daf  3_place          -11.78    -1,413.41   not run  not run   not run 5,573        --       Lane Rebuild on Repaired RTL
   43    strg_lane 21d8daf  4_cts            +4.46     0           +11.43   not run   not run 5,988        --       Lane Rebuild on Repaired RTL
   43    strg_lane 21d8daf  5_1_grt          +5.28     0           +12.00   0         not run 5,996        --       Lane Rebuild on Repaired RTL
   43    strg_lane 21d8daf  route stopped    --        --          --       --        --      --           --       Lane Rebuild on Repaired RTL
   44    strg_lane 75821e8  synthesis        --        --          not run  not run   not run 5,336.1      42,402   Lane Rebuild on Repaired RTL
   44    strg_lane 75821e8  3_place          -11.62    -1,410.79   not run  not run   not run 5,648        --       Lane Rebuild on Repaired RTL
   44    strg_lane 75821e8  4_cts            +4.37     0           +11.24   not run   not run 6,077        --       Lane Rebuild on Repaired RTL
   44    strg_lane 75821e8  5_1_grt          +3.89     0           +12.00   0         not run 6,083        --       Lane Rebuild on Repaired RTL
   44    strg_lane 75821e8  5_2_route        --        --          --       0         0       6,083        --       Lane Rebuild on Repaired RTL
   44    strg_lane 75821e8  final            +1.87     0           +9.94    0         0       6,121        44,171   Lane Rebuild on Repaired RTL
   45    strg_top  88b935c  synthesis        --        --          not run  not run   not run 30,772       66,692   Top Trial on Functional Reset Models
   45    strg_top  88b935c  3_place          -276.50   -5,622.46   not run  not run   not run 121,998      --       Top Trial on Functional Reset Models
   45    strg_top  88b935c  4_cts            -24.24    -207.55     -42.36   not run   not run 124,237      --       Top Trial on Functional Reset Models
   45    strg_top  88b935c  5_1_grt          -50.85    -519.89     -60.61   0         not run 124,276      --       Top Trial on Functional Reset Models
   46    strg_top  1dbd88d  synthesis        --        --          not run  not run   not run 30,772       66,692   Top Trial on Functional Reset Models
   46    strg_top  1dbd88d  3_place          -268.18   -14,981.80  not run  not run   not run 121,303      --       Top Trial on Functional Reset Models
   46    strg_top  1dbd88d  4_cts            -72.82    -1,590.37   -71.81   not run   not run 123,221      --       Top Trial on Functional Reset Models
   46    strg_top  1dbd88d  5_1_grt stopped  -189.40   -32,121.14  -108.76  0         not run 123,225      --       Top Trial on Functional Reset Models
   46    strg_top  1dbd88d  5_1_grt          -99.43    -10,473.94  -108.76  0         not run 123,270      --       Top Route on Repaired RTL
   46    strg_top  1dbd88d  5_2_route        --        --          --       0         0       123,270      --       Top Route on Repaired RTL
   47    strg_lane 75821e8  synthesis        --        --          not run  not run   not run 5,336.1      42,402   Lane Run 47 and Top Run 48 Rebuilt
   47    strg_lane 75821e8  4_cts            +4.37     0           +11.24   not run   not run 6,077        --       Lane Run 47 and Top Run 48 Rebuilt
   47    strg_lane 75821e8  5_1_grt          +3.89     0           +12.00   0         not run 6,083        --       Lane Run 47 and Top Run 48 Rebuilt
   47    strg_lane 75821e8  5_2_route        --        --          --       0         0       6,083        --       Lane Run 47 and Top Run 48 Rebuilt
   47    strg_lane 75821e8  final            +1.87     0           +9.94    0         0       6,121        44,171   Lane Run 47 and Top Run 48 Rebuilt
   48    strg_top  1dbd88d  synthesis        --        --          not run  not run   not run 30,772       66,692   Lane Run 47 and Top Run 48 Rebuilt
   48    strg_top  1dbd88d  3_place          -268.18   -14,981.80  not run  not run   not run 121,303      --       Lane Run 47 and Top Run 48 Rebuilt
   48    strg_top  1dbd88d  4_cts            -72.82    -1,590.37   -71.81   not run   not run 123,221      --       Lane Run 47 and Top Run 48 Rebuilt
   48    strg_top  1dbd88d  5_1_grt          -99.43    -10,473.94  -108.76  0         not run 123,270      --       Lane Run 47 and Top Run 48 Rebuilt
   48    strg_top  1dbd88d  5_2_route        --        --          --       0         0       123,270      --       Lane Run 47 and Top Run 48 Rebuilt
   48    strg_top  7b4db8d  5_4_eco stopped  -51.51    -1,029.69   -9.58    --        --      --           --       Lane Run 47 and Top Run 48 Rebuilt
   49    strg_lane 75821e8  synthesis        --        --          not run  not run   not run 5,336.1      42,402   Lane Run 49 and Top Run 50
   49    strg_lane 75821e8  4_cts            +4.37     0           +11.24   not run   not run 6,077        --       Lane Run 49 and Top Run 50
   49    strg_lane 75821e8  5_1_grt          +3.89     0           +12.00   0         not run 6,083        --       Lane Run 49 and Top Run 50
   49    strg_lane 75821e8  final            +1.87     0           +9.94    0         0       6,121        44,171   Lane Run 49 and Top Run 50
   50    strg_top  1dbd88d  synthesis        --        --          not run  not run   not run 30,772       66,692   Lane Run 49 and Top Run 50
   50    strg_top  1dbd88d  3_place          -268.18   -14,981.80  not run  not run   not run 121,303      --       Lane Run 49 and Top Run 50
   50    strg_top  1dbd88d  4_cts            -72.82    -1,590.37   -71.81   not run   not run 123,221      --       Lane Run 49 and Top Run 50
   50    strg_top  1dbd88d  5_1_grt          -99.43    -10,473.94  -108.76  0         not run 123,270      --       Lane Run 49 and Top Run 50
   50    strg_top  1dbd88d  5_2_route        --        --          --       0         0       123,270      --       Lane Run 49 and Top Run 50
   50    strg_top  f13957b  5_4_eco          -51.51    -1,137.38   -11.90   0         --      123,963      --       Lane Run 49 and Top Run 50
   50    strg_top  f13957b  5_6_eco_fix      -160.21   -10,314.95  +1.73    --        --      124,374      --       Lane Run 49 and Top Run 50
   50    strg_top  f13957b  final            -195.12   -18,769.30  -61.09   --        0       124,374      --       Lane Run 49 and Top Run 50
   50    strg_top  f13957b  sign-off         -195.12   --          -31.41   --        0       --           --       Top Run 50 Sign-off and Run 51
   51    strg_top  83c5574  5_8_eco_hold     -168.69   -8,864.42   +6.40    --        --      124,543      --       Top Run 50 Sign-off and Run 51
   51    strg_top  83c5574  final            -163.74   -8,032.43   +5.00    --        0       124,543      --       Top Run 50 Sign-off and Run 51
   52    strg_lane 75821e8  synthesis        --        --          not run  not run   not run 5,336.1      42,402   Lane Run 52 and Top Run 53
   52    strg_lane 75821e8  4_cts            +4.37     0           +11.24   not run   not run 6,077        --       Lane Run 52 and Top Run 53
   52    strg_lane 75821e8  5_1_grt          +3.89     0           +12.00   0         not run 6,083        --       Lane Run 52 and Top Run 53
   52    strg_lane 75821e8  final            +1.87     0           +9.94    0         0       6,121        44,171   Lane Run 52 and Top Run 53
   53    strg_top  1dc0a62  synthesis        --        --          not run  not run   not run 30,890       67,247   Lane Run 52 and Top Run 53
   53    strg_top  1dc0a62  3_place          -271.32   -14,939.98  not run  not run   not run 121,380      --       Lane Run 52 and Top Run 53
   53    strg_top  fa83ea7  4_cts            -26.28    -142.67     -10.07   not run   not run 123,445      --       Lane Run 52 and Top Run 53
   53    strg_top  fa83ea7  5_1_grt          -47.27    -193.54     -34.81   0         not run 123,475      --       Lane Run 52 and Top Run 53
   53    strg_top  fa83ea7  5_2_route        --        --          --       0         0       123,475      --       Lane Run 52 and Top Run 53
   53    strg_top  fa83ea7  5_4_eco          -36.94    -625.45     -17.47   --        --      124,095      --       Lane Run 52 and Top Run 53
   53    strg_top  fa83ea7  5_6_eco_fix      -59.81    -1,653.38   -19.66   --        --      124,457      --       Lane Run 52 and Top Run 53
   53    strg_top  fa83ea7  5_8_eco_hold     -60.82    -1,333.08   +7.78    --        --      124,587      --       Lane Run 52 and Top Run 53
   53t   strg_top  c21dcfa  5_1_grt (trial)  -44.59    -721.55     -34.24   0         not run 123,516      --       Lane Run 52 and Top Run 53
   ===== ========= ======== ================ ========= =========== ======== ========= ======= ============ ======== ============================

The RTL column counts the lane RTL snapshots in the order they were
synthesized, and from run 8 on it gives the commit. Cells at synthesis are Yosys's count, buffers included. Cells
at placement are the standard cells of the database, without taps and
endcaps. The top's area includes its eight SRAMs and eight lanes.

2. Checks
=========

From run 8 on, the chains are stitched right after global placement, and
repair and detailed placement keep them. CI runs the lane's gate, floorplan
check and early sign-off on ``3_2_scan_stitch.odb`` and writes the lane's
views from it for the top's early run. The project's own checks gave the
following results on runs 9 and 11.

.. table:: Project checks

   ======================================= ======== ==================================================
   Command                                 Result   Line
   ======================================= ======== ==================================================
   ``make lane-place`` (gate)              pass     ``Placement gate: 0 macros, 0 faults``
   ``make floorplan-check``                pass     ``FLOORPLAN CHECK PASS``
   ``make floorplan-check-top``            pass     ``FLOORPLAN CHECK PASS``
   ``make slvt-share`` (lane)              pass     ``3_place.odb 39169 4095 10.5%``
   ``make slvt-share`` (top)               pass     ``3_place.odb 70456 3052 4.3%``
   ``signoff run ... --early`` (lane)      partial  ``SIGNOFF PARTIAL strg_lane``, 5 passed
   ``signoff run ... --early`` (top)       partial  ``SIGNOFF PARTIAL strg_top``, 4 passed
   ======================================= ======== ==================================================

The top's early run passed the same four checks a second time with the
lane's views written from ``3_2_scan_stitch.odb``, as CI writes them.
The floorplan check failed twice before it passed, once on a cell overhang
that global placement allows and once on the old top chain plan, as the
records of runs 9 and 11 show. With ``STRG_CHAIN_MAX=400`` it failed on the
lane as expected. An earlier top run failed its exceptions check on four
bounds from a lane clock to the core clock that matched no path, and they
were removed from both top SDC files.

3. Records
==========

- Lane Synthesis and Buffer Depth
- Lane Placement Gate
- Lane Placed Timing
- Floorplan Check
- Top Synthesis
- Top Floorplan
- Lane Placement at Depth 8
- Top Placement with 28 Chains
- Lane Back End
- Lane Sign-off Run
- Top Placement and Tree Trials
- Top Clock Tree and Global Route
- Top Port Buffers, Taps and Tree Leaves
- Top Routed Checks and ECO Repair
- Top Grid Drop
- Shift Mode Reset Budget
- Lane IR Drop and Fast-Corner Slew
- Top CORE_CLK Arrivals by Sink Group
- Top CORE_CLK Tree Built to a Plan
- Top Rebuild
- Layout Maps
- Top Planned Tree Route
- Lane Rebuild on Repaired RTL
- Top Trial on Functional Reset Models
- Top Route on Repaired RTL
- Lane Run 47 and Top Run 48 Rebuilt
- Lane Run 49 and Top Run 50
- Top Run 50 Sign-off and Run 51
- Lane Run 52 and Top Run 53

The placed lane of run 38 is pictured in ``strg_lane.png``, and the top of
run 41's final database in ``strg_top.png`` (macros only, at that scale). Both pictures are
reduced to a 64-colour palette by ``make layout-pictures``. The lane's final
database of run 44 is also drawn by unit, by clock net and by static IR drop
on each rail, the drop from run 44's sign-off, (``strg_lane_units.png``, ``strg_lane_clock.png``,
``strg_lane_ir_vdd.png`` and ``strg_lane_ir_vss.png``, from
``make layout-maps-lane``), and the top's final database of run 41 in the
same way (``strg_top_units.png``, ``strg_top_clock.png``,
``strg_top_ir_vdd.png`` and ``strg_top_ir_vss.png``, from ``make
layout-maps-top`` with the IR output of its sign-off run), as the Layout
Maps record describes.
