==========================
Narbonne-FHD run table
==========================

.. sectnum::

Runs
====

Each row below is one run of the flow that decided something. Slack is at SS in the ``func`` mode with ideal clocks
and the 5% derate, so it is a placement estimate, not a sign-off figure. Hold, overflow and DRC are given only where
the run reached the stage that measures them (a dash otherwise). Cells count logic cells without taps and macros. Area is the standard-cell area that placement reports, less the
macros (SRAMs, and at the top the four partitions). Overflow is the global placer's routing overflow estimate (GPL-0041). In runs P1, P2 and T1
the signal layers were not set on the loaded database, so their zero (in parentheses) is not a valid estimate; runs
P3 and T2 set them (M2 to M6 and M2 to M7).

=====  =========  =============  ========  ========  ======  ========  ===  ======  ========
Run    Level      Stage reached  WNS (ps)  TNS (ns)  Hold    Overflow  DRC  Cells   Area um2
=====  =========  =============  ========  ========  ======  ========  ===  ======  ========
P1     nfhd_part  3_place        -84.7     -93.4     \-      (0)       \-   38,279  5,319
P2     nfhd_part  3_place        -0.5      -0.001    \-      (0)       \-   35,265  4,906
T1     nfhd_top   3_place        +0.3      0.0       \-      (0)       \-   42,075  7,413
P3     nfhd_part  3_place        -4.2      -0.094    \-      69.1      \-   35,284  4,910
P4     nfhd_part  3_place        +0.6      0.0       \-      \-        \-   35,128  4,908
C1     nfhd_part  4_cts          -186.5    -14.2     \-      \-        \-   35,942  \-
C2     nfhd_part  4_cts          -25.6     -3.84     +2.5    \-        \-   \-      5,268
R1     nfhd_part  5_1 (GRT)      -20.4     -2.13     +5.5    0         \-   \-      5,298
T3     nfhd_top   3_place        -3.1      -0.006    \-      \-        \-   41,874  \-
TC1    nfhd_top   4_cts          -306.0    -23.9     -290    \-        \-   \-      \-
TC2    nfhd_top   4_cts (next)   -180.9    -9.30     -172    \-        \-   \-      \-
TR1    nfhd_top   5_1 (GRT)      -464.8    -20.7     -415    0         \-   \-      \-
R1     nfhd_part  6_final (RCX)  -30.8     -3.42     +2.9    \-        0    39,256  5,224
S1     nfhd_part  sign-off       -30.8     -3.45     +2.9    \-        0    39,256  5,224
S1b    nfhd_part  sign-off       -30.8     -3.45     +2.9    \-        0    39,256  5,224
E1     nfhd_part  5_3_eco (RCX)  -109.4    -19.85    +9.8    \-        0    \-      5,386
F1     flat       5_1 top        -78.6     \-        -348    \-        \-   \-      \-
TR1    nfhd_top   6_final (RCX)  -338.9    -10.8     -398    0         0    \-      \-
TS1    nfhd_top   sign-off       -174.2    -7.41     -398    \-        245  44,205  7,790
F2     flat       6_final both   -37.0     \-        -322    \-        \-   \-      \-
P5     nfhd_part  3_place        +19.2     0.0       \-      \-        \-   35,140  \-
C3     nfhd_part  4_cts          -24.6     -3.52     +6.0    \-        \-   \-      \-
P6     nfhd_part  3_place        +24.4     0.0       \-      \-        \-   34,113  \-
P7     nfhd_part  3_place        +35.3     0.0       \-      \-        \-   33,497  \-
C4     nfhd_part  4_cts          +19.9     0.0       +14.7   \-        \-   \-      \-
R2     nfhd_part  5_1 (GRT)      +22.3     0.0       +14.9   0         \-   \-      \-
T4     nfhd_top   3_place        -4.5      -0.023    \-      \-        \-   49,774  \-
TC3    nfhd_top   4_cts (trial)  -49.9     -0.20     -108    \-        \-   \-      \-
R2     nfhd_part  6_final (RCX)  +20.3     0.0       +11.1   \-        0    37,550  5,096
S2     nfhd_part  sign-off       +20.3     0.0       +11.1   \-        0    37,550  5,096
S2b    nfhd_part  sign-off       +20.3     0.0       +11.1   \-        0    37,550  5,096
T5     nfhd_top   3_place        -3.4      \-        \-      \-        \-   49,777  \-
C5     nfhd_part  4_cts          +19.9     0.0       +14.7   \-        \-   \-      \-
R3     nfhd_part  5_1 (GRT)      +21.4     0.0       +15.0   0         \-   \-      \-
S3     nfhd_part  sign-off       +32.3     0.0       +6.0    \-        0    \-      5,103
T6     nfhd_top   3_place (tr.)  -14.0     -0.072    \-      \-        \-   50,347  \-
TC5    nfhd_top   4_cts (trial)  -34.6     -0.23     -20.0   \-        \-   \-      \-
T7     nfhd_top   3_place        -2.7      -0.003    \-      \-        \-   50,469  \-
TC6    nfhd_top   4_cts          -49.7     -1.80     +6.5    \-        \-   \-      \-
TC7    nfhd_top   4_cts (trial)  -49.6     -1.77     +6.5    \-        \-   \-      \-
E3     nfhd_part  5_3_eco (RCX)  +34.6     0.0       +8.4    \-        0    \-      \-
TR2    nfhd_top   5_1 (GRT)      \-        \-        \-      106       \-   \-      \-
S4     nfhd_part  sign-off       +34.3     0.0       +5.9    \-        0    \-      5,104
T8     nfhd_top   3_place        -0.2      0.000     \-      \-        \-   50,187  \-
TC8    nfhd_top   4_cts (stop)   -58.3     -0.058    -151    \-        \-   \-      \-
T9     nfhd_top   3_place        -0.4      -0.001    \-      \-        \-   50,214  \-
TC9    nfhd_top   4_cts          -65.3     -1.56     +12.5   \-        \-   \-      \-
TR3    nfhd_top   5_1 (stop)     \-        \-        \-      (1,395)   \-   \-      \-
TC10   nfhd_top   4_cts          -105.0    -0.121    +14.5   (364)     \-   \-      \-
TR4    nfhd_top   5_1 (stop)     \-        \-        \-      \-        \-   \-      \-
TC11   nfhd_top   4_cts          -105.0    -0.121    +14.5   (29)      \-   \-      \-
TR5    nfhd_top   5_1 (fail)     \-        \-        \-      4         \-   \-      \-
TC12   nfhd_top   4_cts          -105.0    -0.121    +14.5   \-        \-   \-      \-
TR6    nfhd_top   5_1 (GRT)      -236.9    -2.88     -21.0   0         \-   \-      \-
S5     nfhd_part  sign-off       +34.3     0.0       +5.9    \-        0    \-      5,104
T10    nfhd_top   3_place        -99.5     -2.81     \-      (54)      \-   49,364  \-
TC13   nfhd_top   4_cts (trial)  -129.1    -14.06    +14.2   \-        \-   \-      \-
TC14   nfhd_top   4_cts          -122.6    -11.71    +13.9   \-        \-   \-      \-
TR7    nfhd_top   5_1 (GRT)      -252.4    -23.21    -58.5   0         \-   \-      \-
T11    nfhd_top   3_place        -55.3     -2.62     \-      \-        \-   49,088  \-
TC15   nfhd_top   4_cts          -62.9     -0.55     +14.2   \-        \-   \-      \-
TR8    nfhd_top   5_1 (GRT)      -29.6     -0.15     -0.6    0         \-   \-      \-
TR8    nfhd_top   6_final (RCX)  -41.4     -0.48     -4.5    \-        0    \-      \-
TS2    nfhd_top   sign-off (p.)  -41.4     -0.42     -4.5    \-        \-   \-      \-
F3     flat       sign-off both  -20.1     \-        -6.5    \-        \-   \-      \-
TE1    nfhd_top   5_3_eco (tr.)  -29.4     -0.05     +5.0    \-        \-   \-      \-
T12    nfhd_top   3_place        -52.0     -0.64     \-      \-        \-   48,932  \-
TC16   nfhd_top   4_cts          -80.2     -0.12     +13.9   \-        \-   \-      \-
TC17   nfhd_top   4_cts          -80.2     -0.12     +14.0   \-        \-   \-      \-
TR9    nfhd_top   5_1 (repair)   -25.6     -0.03     -23.1   0         \-   \-      \-
TR10   nfhd_top   5_1 (repair)   -8.1      -0.02     -0.1    0         \-   \-      \-
TR10   nfhd_top   5_1 (GRT)      -688.8    -16.8     -66.5   147       \-   \-      \-
TC18   nfhd_top   4_cts          -21.5     -0.04     +13.7   \-        \-   \-      \-
TC19   nfhd_top   4_cts          -29.3     -0.10     +12.9   \-        \-   \-      \-
TR12   nfhd_top   5_1 (repair)   -33.7     -0.11     -24.3   0         \-   \-      \-
TR12   nfhd_top   5_1 (GRT)      -269.1    -20.99    -62.6   0         \-   \-      \-
TR14b  nfhd_top   5_1 (GRT)      -179.9    -17.89    -58.5   0         \-   \-      \-
TR14b  nfhd_top   5_1 (repair)   +7.3      \-        \-      \-        \-   \-      \-
TR14c  nfhd_top   5_1 (GRT)      -149.7    -10.94    -53.5   \-        \-   \-      \-
TR14e  nfhd_top   5_1 (GRT)      -129.3    -6.03     -152.4  \-        \-   \-      \-
TR14f  nfhd_top   5_1 (GRT)      -142.6    -4.58     -58.5   \-        \-   \-      \-
TR15a  nfhd_top   5_1 (GRT)      -91.6     -0.47     -15.4   0         \-   \-      \-
TR15b  nfhd_top   5_1 (GRT)      -656.5    -62.46    -108.8  67,713    \-   \-      \-
TR16   nfhd_top   5_1 (repair)   +15.0     0.00      +15.0   0         \-   \-      \-
TR16   nfhd_top   5_1 (GRT)      -110.6    -3.03     +6.8    0         \-   \-      \-
TR17   nfhd_top   5_1 (GRT)      -26.9     -0.08     -12.9   \-        \-   \-      \-
TR17   nfhd_top   5_2 (stop)     \-        \-        \-      \-        \-   \-      \-
S6     nfhd_part  sign-off       +18.1     0.0       +10.2   \-        0    34,323  5,102
T13    nfhd_top   3_place        -75.7     -2.00     \-      \-        \-   49,027  \-
TC21   nfhd_top   4_cts          -73.3     -2.75     -75.1   \-        \-   \-      \-
T14    nfhd_top   3_place        -70.3     -1.79     \-      \-        \-   49,198  \-
TC22   nfhd_top   4_cts          -0.9      -0.001    +12.6   \-        \-   \-      \-
TR19   nfhd_top   5_1 (stop)     \-        \-        \-      \-        \-   \-      \-
TR19b  nfhd_top   5_1 (GRT)      +6.5      0.0       +9.4    0         \-   \-      \-
TR19b  nfhd_top   5_2 (DRT)      \-        \-        \-      \-        0    \-      \-
TS3    nfhd_top   sign-off (p.)  -37.0     -0.22     -2.7    \-        \-   \-      \-
TS4    nfhd_top   sign-off       -37.0     -0.22     -2.7    \-        0    44,811  10,689
F4     flat       sign-off both  -31.5     \-        -11.6   \-        \-   \-      \-
TE2    nfhd_top   5_3_eco (st.)  +6.0      0.0       +3.9    \-        \-   \-      \-
TE3    nfhd_top   5_3_eco (st.)  +6.0      0.0       +3.9    \-        \-   \-      \-
TE4    nfhd_top   5_3_eco (st.)  +6.0      0.0       +3.9    \-        \-   \-      \-
TE5    nfhd_top   5_3_eco (st.)  +6.0      0.0       +3.9    \-        \-   \-      \-
TE6    nfhd_top   5_3_eco (VT)   +6.1      0.0       +1.7    \-        \-   \-      \-
TS5    nfhd_top   sign-off       +6.1      0.0       +1.7    \-        0    44,811  10,689
TS6    nfhd_top   sign-off       +6.1      0.0       +1.7    \-        0    44,811  10,689
F5     flat       sign-off both  -31.5     \-        -7.1    \-        \-   \-      \-
=====  =========  =============  ========  ========  ======  ========  ===  ======  ========

From run TR2 on, the overflow column gives global routing's total overflow, in parentheses where it comes from a short
global route of three congestion iterations. From run C1 on, slack is with the tree built and propagated clocks, at SS and FF together (hold with ``scan_en``
free, setup in the func mode), and with global-route parasitics in runs R1 and TR1. Run P4 is the partition placed
again after the scoreboard's gate enable changed (commit 89d1adc). Run C1 was stopped in setup repair; its figures
are before repair. The top's runs T3, TC1 and TR1 read the partition's early views, and TC1 and TR1 leave hold
unrepaired (``runs/layout_top.rst``). Detailed routing, GDS and sign-off of this pass are recorded in
``route_part.rst`` and ``layout_top.rst`` as they end. Run S1 is the partition's full sign-off run
(``signoff_part.rst``), whose DRC column counts judged markers; run F1 is the first flat timing run
(``flat_timing.rst``), whose setup figure leaves out the ``scan_in`` paths of the func mode.

The records of these runs are:

- ``synthesis.rst``: first synthesis of both levels, cell counts per unit and the choice of ``SB_ENTRIES``.
- ``place_part.rst``: runs P1 and P2.
- ``place_top.rst``: run T1.
- ``place_layers.rst``: runs P3 and T2.
- ``cts_part.rst``: scan stitching and runs C1 and C2 of the partition's tree (run P4 is described there).
- ``route_part.rst``: run R1, the partition's routing.
- ``layout_top.rst``: runs T3, TC1, TR1 and TC2 of the top (TC2: the next pass's tree on this placement).
- ``signoff_part.rst``: runs S1 and S1b (the same layout, extended bench, verdict OPEN).
- ``flat_timing.rst``: run F1, with the scripts' tables in ``flat/f1/``.
- ``eco_part.rst``: run E1, an ECO of the routed partition, not taken into fill.
- ``signoff_top.rst``: run TS1, the top's full sign-off run.
- ``next_part.rst``: runs P5 and C3, the partition's next pass (in global routing at this landing).
- ``second_pass.rst``: run P6 (the header match changed, at placement), the grid trials on run S1's layout, and
  run P7, the second pass's partition, with its tree (C4) and global routing (R2), and the top's trial T4 and TC3
  on the first pass's partition views, the partition's routing R2 and sign-off S2 and S2b, and the top's placement
  T5 and stopped tree TC4 on the partition's second views.
- ``flat_timing.rst`` also holds run F2, both levels routed and extracted, with its tables in ``flat/f2/``.
- ``third_pass.rst``: the partition's tree C5, global routing R3 and sign-off S3 with the grouped SRAM branch, the
  ECO trials E2 and E3, the top's trials T6 and TC5 on the views of run S2b, the top's placement T7 and trees TC6
  and TC7 on the views of run S3, and the top's global routing TR2 (stopped with GRT-0116).
- ``fourth_pass.rst``: the partition's ECO in the chain and sign-off S4, and the top's run on the output queue and
  the SRAM pairs back to back (T8 and after).
- ``fifth_pass.rst``: the partition built again from an empty build folder and signed off (S5), the top's port
  fences (floorplan trials fpD and fpE, placement T10), and its trees TC13 and TC14 with the scan chains in
  location and in clock-branch order, its global routing TR7, the aligner's fence (T11, TC15 and TR8, routed and
  extracted), and the partial sign-off run TS2 on TR8's layout (slack, clocks, electrical, parasitics and corners
  only).
  T10's overflow is that of the short global route on trial fpD6, the same placement on the partition's early
  views.
- ``sixth_pass.rst``: the top's port registers in TS2 read against the mean arrival (OW-25), the aligner's read
  index in eight copies, the tree stage legalized before its branches are measured and late branches moved up
  (T12 and TC16 with its two stopped trials), the SRAM groups timed against their driving registers (TC17, and
  global routing TR9a on TC16 and TR9 on TC17, neither routed), and the top ECO trial TE1 on TR8 (its figures are after repair,
  before routing, which was stopped in its second iteration). Run F3, flat timing on the sign-off exports of S5
  and TS2, is in ``flat_timing.rst`` with its tables in ``flat/f3/``.
- ``seventh_pass.rst``: the top's route after repair (TR10 and its scratch runs TR10a, TR10i, TR10f and TR10r, none
  routed in detail), the scan chains split by y and returning to their pins (TC18, scratch), and the global-routing
  trials TR11a to TR11c on TC17 with fewer repair buffers (scratch, none converged). Rows marked ``5_1 (repair)`` give the figures that repair reached before the route
  after it; TR10's ``5_1 (GRT)`` row gives the stage's own figures on that route, with its overflow.
- ``eighth_pass.rst``: why the route after repair detours (guides of TR10's nets read before and after), the SRAM
  pin bands, the top run from its macros with them (tree TC19, global routing TR12, whose route after repair ended
  without overflow for the first time), the hold that the tree's nets across the SRAM pairs lose after global
  routing (scratch run TR12h), and the scratch routes of TR12's repaired database. TR12's ``5_1 (repair)`` TNS is
  the end-point TNS that repair reports.
- ``ninth_pass.rst``: TR12's routes read net by net against those that its repair timed, and the global-routing
  stage's optional second repair (scratch runs TR14, TR14b to TR14d and TR15). TR14b's ``5_1 (GRT)`` row gives
  the figures on TR12's repaired database routed again in a session of its own, its ``5_1 (repair)`` row the setup
  that the second repair reached on that route before its hold repair, which did not end; TR14c's row gives the
  figures after the second repair's legalization and incremental route, without its hold repair, and TR14e's
  the same with a second repair by sizing alone, and TR14f's with the unchanged cells held in its legalization.
- ``tenth_pass.rst``: TR12's repaired database routed again with the CUGR router (TR15b) and with layers assigned
  by resistance (TR15a, scratch), and the top's global-routing stage with resistance-aware routes, every net routed again after repair
  (TR16) or only the changed nets (TR17, whose detailed routing was stopped), and where the detailed router's
  markers stand (scratch run DR17).
- ``eleventh_pass.rst``: the data-path and timing set-up mends and their tests, the partition built again from an
  empty build folder and signed off (S6, S6r), and the top placed (T13), treed (TC21) and routed globally again
  on S6's views. TC21's hold figure comes from the reset synchronizer's SE pins, which no sign-off mode times.
- ``twelfth_pass.rst``: why TC21's first routes did not converge (the router took the tree's rule off one SRAM
  clock net after each round of overflow iterations), the strip made taller (120.96 um), and the top placed (T14),
  treed (TC22) and routed globally with the fence adjustments (TR19, stopped) and without them (TR19b, scratch,
  taken into the build folder), then routed in detail.
- ``thirteenth_pass.rst``: TR19b's detailed routing run again, which ended without router violations after 35
  iterations; its ``5_2 (DRT)`` row gives the router's count, and its violations after each iteration are tabled
  there with the routed picture ``nfhd_top_tr19b_route.png``.
- ``fourteenth_pass.rst``: the full sign-off run TS4 on TR19b (its DRC column counts judged markers on the deck's
  draw of windows, its cells the logic cells and its area the cell area that sign-off reads), flat timing F4 on
  TS3 (recorded in ``flat_timing.rst``) and the top's ECO trials. The rows of TE2 to TE5 give the figures that
  their repair reached before routing; all four stopped in routing (``st.``). TE6, the ECO of threshold-voltage
  swaps alone, gives the figures on its own extraction (the wires are TR19b's), and TS5 the full sign-off run on it.

The pictures ``nfhd_part_place.png`` and ``nfhd_top_place.png`` are written by ``make part-image`` and
``make top-image`` (``flow/scripts/image.tcl`` and ``image.py``) from the placed databases of runs P3 and T2.
