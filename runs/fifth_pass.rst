.. ============================================================================
.. fifth_pass.rst - partition rebuilt, top port fences and branch scan order
.. ============================================================================

=====================================================================
Fifth pass: partition rebuilt, port fences and scan order by branch
=====================================================================

.. sectnum::

The fifth pass began from an empty build folder: the partition was built again from its committed sources and
signed off (S5), and the top got a floorplan that fences each port's alignment buffer on the side that its SRAM's
pins face (OW-21), a legalization wrapper for those fences, and scan chains that run through one clock branch after
another. Figures are flow figures unless a sign-off run is named.

Partition rebuilt and sign-off S5
=================================

``make LEVEL=nfhd_part abstract gds`` at ten threads took the partition from synthesis to its views and GDS in
1 h 28 min, the ECO stage's detailed routing included. The flow repeated the figures of runs R3 and E3: 21.4 ps of
setup and 15.0 ps of hold after global routing, and in the ECO stage the router's iterations ended at 423, 268, 268
and 0 violations, with +34.6 ps of setup and +8.4 ps of hold on the extracted result. The views are written one
corner a session (``make`` runs ``abstract.tcl`` once for each of slow, typical and fast), which the sign-off
guidance now asks for, since with several corners loaded the fast view takes the slow clock-to-output.

The sign-off run S5 (``signoff run signoff/nfhd_part.toml -j 4 --record``, partition sources of 3d7c332) repeated
S4::

    PASS  slack        36 of 36 items passed, 223 s
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN nfhd_part (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures are those of S4 to the last digit (setup +34.3 ps, hold +5.9 ps, 5,104.2 um2 of cells,
283,795 um of wire, 61.18 mW), so ``runs/signoff.csv`` did not change.

Top floorplan trials fpD
========================

After run TR6 the worst setup path at the top was port 0's SRAM write data, because the placer put port 0's logic
east of its SRAM pair, with its partition's output pins, while that SRAM's pins face west. The trials below ran in
a scratch folder at four to six threads, first on views written from the partition's floorplan (no parasitics), to
placement.

======  ===================================================================  ==========================================
Trial   Change                                                               Result
======  ===================================================================  ==========================================
fpD1    pairs centred between the FIFO fences and the column's east edge;    legalization failed, ``DPL-0036`` on 1,119
        each alignment buffer in an exclusive fence on its SRAM's pin side   cells: equalizer port buffers and aligner
                                                                             cells inside port 3's fence at the edge
fpD2    5 um band along the east edge kept out of port 3's fence             ``DPL-0036`` on 229 cells: repair buffers
                                                                             and aligner cells inside the fences
fpD3    repair buffers inside a fence join its group                         ``DPL-0017`` in port 1's fence (72% at
                                                                             global placement, with aligner cells)
fpD4    each fence also takes the band between the pair and its partition    5,872 of port 0's 6,518 cells left outside
                                                                             the two-box fence by global placement;
                                                                             ``DPL-0017``
fpD5    one box a fence; before legalization new cells join the fence of     ``DPL-0036`` on 122, then 313 cells at the
        their unit, fenced cells move into their fence, other cells move     SRAMs' halos beside the fences
        out of fences and macros
fpD6    as fpD5, with the macros' halos counted as blocked                   legal; setup -92.6 ps on ``eq_data``;
                                                                             short global route 54 overflow
fpE     FIFO fences 42 um wide and 30 um high, 10 um east band               global placement diverged (``GPL-0305``)
fpE2    FIFO fences 42 um wide and 24 um high, 10 um east band               setup -524.8 ps, TNS -223 ns
======  ===================================================================  ==========================================

The short global route of fpD6 (three congestion iterations, derating 0.15) left 54 overflow, 20 of them at x 150
um, y 108 to 112 um, where the band under column 0's pair meets port 2's fence. Trial fpE2 spread the aligner and
the FIFOs' read sides, and 256 ``eq_data`` and 200 queue endpoints failed; the FIFO fences stay as the shared stage
makes them.

The floorplan of fpD6 was committed (f502f42): ``flow/nfhd_top/srams.tcl`` centres each pair between its column's
FIFO fence and its east edge, less ``EQ_BAND`` (6 um) in the east column, and fences each alignment buffer in one
box. The place stage now runs in the top's wrapper, whose ``detailed_placement`` moves cells as fpD5 and fpD6 did.

===========  ================  ================  ================  ================
Port         0                 1                 2                 3
===========  ================  ================  ================  ================
SRAM         R0 at 81.756 um   R0 at 270.270 um  MY at 117.180 um  MY at 305.640 um
Fence x      54.2 to 80.7 um   242.5 to 266.0    151.5 to 178.0    336.8 to 360.3
Fence use    43%               49%               43%               49%
===========  ================  ================  ================  ================

The fence use counts the alignment buffer's synthesized cells. The strip runs from 108.0 to 207.4 um in y.

Placement T10
=============

Placement on the routed partition's views (``make top-scan_stitch``, eight threads) took 13 minutes to
legalization. Every cell was legalized (49,504 in the last pass, largest move 25.9 um), and the stage read::

    place: func mode, slow corner
    worst slack max -99.5
    tns max -2811.8
    place: 49364 logic cells, 83.7% utilization

The utilization counts the partitions and SRAMs as cells. Of the 124 failing endpoints, 87 are ``eq_data``: the
placer leaves part of the aligner's output queue at x 190 to 320 um, with its input logic in the free band west of
port 1's fence, and the wire from there to the east edge was not buffered (433 ps of slew on a queue flop's output).
The others are port 3's alignment buffer (-36.9 ps on ``source_select``), whose request and grant loop through the
aligner's decision logic about 140 um west of its fence. Port 0's SRAM write data, the worst path of TR6, is no
longer among them.

Tree TC13 and the scan order
============================

The tree stage ran on T10 in a scratch folder at eight threads (run TC13). Setup repair went from -329.4 ps (the
aligner's queue gate enable) to -61.1 ps (``scan_out[18]``). Hold repair then found 18,042 failing endpoints down
to -183.9 ps, and the two calls inserted 10,319 and 12,321 buffers, after which the stage read hold +14.2 ps and
setup -129.1 ps (TNS -14.06 ns). The worst hold endpoints were SI pins. At the worst one, port 2's
``g_record[5].word[11]``, the chain came from an aligner overflow-branch flop placed next to it: the overflow
branch's flops are clocked at 349.7 ps at FF, the record word behind a chain of delay buffers at about 430 ps.

Scan stitching placed neighbours on different clock gates next to each other on a chain. With ``SCAN_ORDER =
branch`` (commit 5a0f751) the top's chains run through the registers of one clock gate, or of the ungated clock,
after another, each group snaked in bands of 2.16 um and the groups taken from west to east. The partition keeps the
location order; its stitched database came out byte for byte as before, so none of its later stages ran again.

Tree TC14
=========

The tree stage then ran in the build folder at twelve threads. Setup repair reached -19.1 ps on five endpoints
(the aligner's queue gate enable). Hold repair found 9,579 endpoints down to -125.1 ps and inserted 5,490 and 512
buffers, and the stage read::

    cts: hold, flow constraints, corners slow fast
    worst slack min 13.9
    cts: setup, func mode, corners slow fast
    worst slack max -122.6
    tns max -11707.0

==================================  ================  ================  ================
Figure                              TC12 (T9)         TC13 (T10)        TC14 (T10)
==================================  ================  ================  ================
Scan order                          location          location          clock branch
Hold endpoints before repair        17,488            18,042            9,579
Worst hold before repair            -128.5 ps         -183.9 ps         -125.1 ps
Hold buffers                        5,931             22,640            6,002
Setup WNS after the stage           -105.0 ps         -129.1 ps         -122.6 ps
Setup TNS after the stage           -0.12 ns          -14.06 ns         -11.71 ns
==================================  ================  ================  ================

Of the 265 failing setup endpoints after TC14, 221 are the aligner's queue registers and 33 the FIFOs' read data.
The worst path starts at ``overflow_read_index``, goes through four hold buffers and a chain of eight wire
buffers that spreads the select to 286 multiplexers, and ends after 120 ps of wire at a queue register by the east
edge: the overflow entries sit with the aligner's control west of port 1's fence, and the queue with the
equalizer pins, about 130 um apart.

Global routing TR7
==================

Global routing of TC14's database (twelve threads) converged after 24 extra iterations with no overflow, at 24.7%
use. Repair on global-route parasitics buffered 334 nets for slew, then took setup from -194.7 ps on 530 endpoints
(the aligner's queue registers) to +0.1 ps. Hold repair found 1,751 endpoints down to -63.3 ps on the same queue
registers and stopped twice with ``RSZ-0064`` after 8 and 6 buffers, at +6.5 ps. After the incremental route and
legalization the stage read::

    global_route: hold, flow constraints, corners slow fast
    worst slack min -58.5
    tns min -8444.6
    global_route: setup, func mode, corners slow fast
    worst slack max -252.4
    tns max -23209.8

The worst setup path runs from ``overflow_count`` through the select's fanout of 286 multiplexers by the overflow
entries, 130 um of buffered wire to the queue by the east edge, and a hold buffer with 241 ps of delay in front of
``queue_beat[1][166]``. As in TR6, the incremental route after repair moved the figures far from those that repair
reached. Port 0's SRAM write data, TR6's worst path, no longer fails. Detailed routing was not started on this
database: the aligner's placement decides its worst paths, and the next trial fences it.

Aligner fence: placement T11 and tree TC15
==========================================

The aligner was fenced between the east column's FIFO fences (x 189.7 to 242.5 um, y 132.0 to 183.4 um, 44% used
by its synthesized cells; commit 56df45b), so that its overflow entries and output queue stay together and only the
equalizer port buffers stand by the east edge. The run went from the macros stage in a scratch folder at eight
threads (placement T11) and fourteen threads (tree TC15, global routing TR8), on the routed partition's views.

==================================  ================  ================
Figure                              T10, TC14         T11, TC15
==================================  ================  ================
Setup WNS at placement              -99.5 ps          -55.3 ps
Setup TNS at placement              -2.81 ns          -2.62 ns
Failing endpoints at placement      124               129 (96 ``eq_data``)
Setup WNS before hold repair        -19.1 ps          -62.3 ps (``stat_count[15]``)
Hold endpoints before repair        9,579             9,039
Worst hold before repair            -125.1 ps         -119.7 ps
Hold buffers                        6,002             4,486 (one call)
Setup WNS after the stage           -122.6 ps         -62.9 ps
Setup TNS after the stage           -11.71 ns         -0.55 ns
Hold WNS after the stage            +13.9 ps          +14.2 ps
==================================  ================  ================

After TC15, 28 endpoints fail setup: 18 FIFO read-data registers, three SRAM write-data pins and the aligner's
queue count, full and valid flops, with ``stat_count[15]`` as the worst. No queue register fails.

Global routing TR8
==================

Global routing of TC15's database converged after 11 extra iterations with no overflow, at 22.7% use (TR7: 24
iterations, 24.7%). Repair buffered 284 nets for slew, took setup from -148.5 ps (``eq_valid``) to -29.6 ps on two
endpoints, and hold repair inserted 763 buffers. After the incremental route and legalization the stage read::

    global_route: hold, flow constraints, corners slow fast
    worst slack min -0.6
    tns min -0.6
    global_route: setup, func mode, corners slow fast
    worst slack max -29.6
    tns max -153.3

==================================  ================  ================  ================
Figure after global routing         TR6 (T9)          TR7 (T10)         TR8 (T11)
==================================  ================  ================  ================
Extra iterations to no overflow     4                 24                11
Setup WNS                           -236.9 ps         -252.4 ps         -29.6 ps
Setup TNS                           -2.88 ns          -23.21 ns         -0.15 ns
Hold WNS                            -21.0 ps          -58.5 ps          -0.6 ps
==================================  ================  ================  ================

In TR8 the incremental route kept the figures that repair had reached, unlike TR6 and TR7 (OW-24). The scratch
folder's databases of T11 to TR8 were taken into the build folder with the stages' stamps, since their inputs were
the committed files of 56df45b, and detailed routing (``make top-gds``, fifteen threads) started from TR8's
database. The placement of T11 is pictured in ``nfhd_top_t11_place.png``: each port's alignment buffer in its fence
beside its SRAM's pins, and the aligner between the east column's FIFO fences.

Detailed routing, fill and extraction of TR8
============================================

Detailed routing (``make top-gds``, fifteen threads) ended without violations after 14 iterations in 2 h 6 min,
with 698,982 um of wire and 746,902 vias on M2 to M7 (``build/flow/nfhd_top/logs/route.log``):

=========  ==========
Iteration  Violations
=========  ==========
0          34,031
1          6,268
2          5,249
3          506
4 to 7     295 to 144
8 to 12    136 to 22
13         0
=========  ==========

Most of the early violations were on M2 and M3 (end-of-line keep-out, spacing and shorts), where the fences pack
the cells densest. The final stage placed 86,519 filler and decap cells, the GDS has the four routed partitions
merged in, and ``make top-extract`` (twelve threads) extracted the top at both corners and read, with the flow's
constraints:

====================================  ============================  ============================
Figure                                TR1, first pass               TR8, fifth pass
====================================  ============================  ============================
Setup WNS, func mode, SS and FF       -338.9 ps                     -41.4 ps
Setup TNS, func mode                  -10.8 ns                      -0.48 ns
Hold WNS, flow constraints            -397.5 ps (not repaired)      -4.5 ps
Hold TNS                              -780.6 ns                     -9.0 ps
Slew violators                        7 pins, up to 350 ps          3 pins, up to 339.9 ps
Router violations                     0                             0
====================================  ============================  ============================

The worst setup endpoint is port 2's SRAM write data from its registered source select, then the FIFOs' read
registers. The three slew violators are two equalizer output buffers and one repair buffer, against 320 ps. No
sign-off run was made on this layout in this pass; ``nfhd_top_route.png`` pictures it (M4 to M7 over the cells).
The remaining misses are small and spread, which is what an ECO stage on the routed database repairs at the
partition (OW-24).

Partial sign-off TS2 and scan flush on TR8
==========================================

With no time left in the pass for a full sign-off run of the top, ``signoff run signoff/nfhd_top.toml --only
parasitics,slack,clocks,electrical,corners --out ... -j 8`` ran on TR8's layout in about 9 minutes (run TS2, not
recorded in ``runs/signoff.csv``; the other checks, DRC, LVS, IR and the simulations among them, were not run)::

    PASS  parasitics   3 of 3 items passed, 157 s
    OPEN  electrical   11 of 13 items passed, 157 s
    FAIL  slack        31 of 37 items passed, 158 s
    PASS  corners      11 of 11 items passed, 158 s
    FAIL  clocks       13 of 17 items passed, 518 s
    figures: period_ns=0.889 setup_slack_ns=-0.041449 hold_slack_ns=-0.004549

===================================  ==============================  ==============================================
Item                                 TS1 (first pass)                TS2 (TR8)
===================================  ==============================  ==============================================
Setup, func, SS                      -174.2 ps, 108 endpoints        -41.4 ps, 49 of 16,841 endpoints
Output setup, func, SS               passed                          -35.2 ps, 5 of 327 (queue read index to
                                                                     ``eq_data``)
Hold, func (SS / TT / FF)            -341.7 / -244.3 / -184.8 ps     passed / passed / -1.1 ps (one endpoint)
Hold, shift (SS / TT / FF)           -397.5 / -296.3 / -235.3 ps     passed / -0.6 / -4.5 ps (up to 3 SI pins)
Output hold                          -16.8 ps at FF                  passed
Port register skew (SS / TT / FF)    222.9 ps at SS                  113.8 / 94.4 / 80.8 ps against 44.45 ps
Clock-pin slew                       120.3 ps on 22 pins at TT       passed
Data slew                            7 pins up to 350 ps             3 pins up to 339.9 ps
===================================  ==============================  ==============================================

The port-skew miss is in the alignment buffers' record and slot registers, which sit behind their gates at up to
781 ps at SS against a mean of 668 ps (OW-23). Sign-off asked for the pending rows of output hold and clock-pin slew
to be removed, since nothing fails under them any more; they were removed, the other top rows of ``signoff/pending``
now give TS2's figures, and a row was added for the output setup miss.

``make scan-flush-nfhd_top`` on TR8's final netlist shifted every chain, the top's own chains 16 to 19 in their
new clock-branch order among them, with 0 failures (15,294 flops on the own chains, 36,182 cycles a clock).
