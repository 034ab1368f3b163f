==============================
Top layout runs
==============================

.. sectnum::

Placement on the partition's early views
========================================

From this pass on, the top's floorplan, placement, tree and routing read the partition's views written from its
clock-tree database (``build/flow/nfhd_part/early``), so that the top can be laid out while the partition routes.
Both the early and the routed abstract obstruct M1 to M7 over the whole partition. The early Liberty gives a clock
insertion (``max_clock_tree_path``) of 485 ps at SS. Placement with these views reported::

    place: func mode, slow corner
    worst slack max -3.1
    place: L   16349 cells,  39.0%
    place: R   18321 cells,  43.8%
    place: SL   7204 cells,  17.2%
    place: 41874 logic cells, 82.0% utilization

Scan stitching put the top's own 11,591 flops on four chains (3,040, 3,039 and 3,030 in ``clk``, 2,482 in
``mac_clk``) and kept 21 synchronizer pairs in each clock together. The first stitch also cut the partitions'
``scan_out[15:0]`` from their ports; the scan flush found that, and the stage now frees only its own bits.

Run TC1: the top's tree
=======================

The tree builder balanced the top's free ``clk`` registers against the partitions' insertion with chains of up to
14 BUFx12 delay buffers: the free registers arrive at 824 to 1,031 ps at SS, the partition clock pins at 341 to
363 ps (about 830 to 850 ps at the partitions' registers). The registers behind the alignment buffers' slot and
record gates, which hang on the macro tree with the partitions, arrive from 728 ps. Before repair the stage gave::

    Clock clk
    1024.08 source latency g_port[2].u_rx_fifo/out_valid$_SDFFE_PN0P_/CLK ^
    -286.87 target latency u_part2/clk ^
     756.48 setup skew

    worst slack min -290.1      (13,439 hold endpoints, TNS -478.7 ns)
    worst slack max -306.0      (func mode, after setup repair)

The worst hold paths run from a gated register to the next flop of a scan chain or to a free register, for example
``g_port[2].u_align_buffer/g_slot[1].beat_ready`` (728 ps) to ``part_ready`` (about 920 ps), -190.7 ps at SS. The
worst setup endpoints are the alignment buffers' gate enables (-378 ps before repair), for the same reason as the
partition's run C1, and ``u_partN/scan_in``, whose arcs in the partition's view hold the scan path although the
func mode holds ``scan_en`` at 0.

Buffers would be the wrong fix for a skew of this size, so hold repair is left out of this pass
(``HOLD_SLACK_MARGIN = -1000`` in ``flow/nfhd_top/backend.mk``) and every hold endpoint goes to sign-off. The next
pass needs the gated branches on the register tree, or the partitions' clock pins fed ahead of a delay at the root
of the register tree, and gate enables that come from registers.

Global routing
==============

Global routing ended without overflow (M2 26.6%, M3 22.6%, M4 22.8%, M5 12.2%, M6 20.9%, M7 3.0% of the derated
resources, 9 min 22 s). Setup repair on its parasitics left 130 of 685 endpoints failing:

====================================  ============
Figure                                Value
====================================  ============
Setup WNS, func mode                  -464.8 ps (``u_part1/scan_in[3]``)
Setup TNS, func mode                  -20.7 ns
Hold WNS, flow constraints            -414.8 ps (not repaired)
Hold TNS, flow constraints            -781.4 ns
Slew violators                        clock buffers of ``u_aligner``'s overflow gate, up to 365 ps against 320 ps
====================================  ============

Scan flush
==========

``make scan-flush-nfhd_top`` on the top's netlist at global routing (with its repair buffers) and the routed
partition's netlist in all four instances passed: 20 chains, 4 x 4,778 partition flops and 11,591 top flops on
chains, every shifted bit intact (build 318 s, shift 6 s)::

    pass nfhd_top chain 16 (clk): 3040 flops, direct, 28719/28719 bits intact
    pass nfhd_top chain 19 (mac_clk): 2482 flops, direct, 29277/29277 bits intact
    pass nfhd_top own chains 16..19: 11591 on chains, 11591 scan flops

Detailed routing and GDS (run TR1)
==================================

The routing that the previous landing left unfinished was lost with that session's stop, and ``make top-route``
ran it again from ``5_1_global_route.odb`` at eight threads (commit b9cd8eb). It ended without violations after 21
iterations in 2 h 40 min (``build/flow/nfhd_top/logs/route.log``):

=========  ==========
Iteration  Violations
=========  ==========
0          16,462
1          1,966
2          1,224
3          226
4 to 9     186 to 168
10         48
11 to 16   34 to 6
17 to 20   9 to 0
=========  ==========

The wire length is 457,827 um with 492,355 vias, on M2 to M7. ``make top-final``, ``top-extract``, ``top-gds``
and ``top-image`` then filled the rows (89,865 filler and decap cells), extracted the top with the partition's
routed views (one session for each of the slow and fast corners), streamed the GDS with the four routed
partitions merged in (144 MB), and drew ``nfhd_top_tr1_route.png`` (M4 to M7 over the cells). The extraction gave,
with the flow's constraints:

====================================  ============
Figure                                Value
====================================  ============
Setup WNS, func mode, SS and FF       -338.9 ps (``scan_in`` paths still timed under the flow's SDC)
Setup TNS, func mode                  -10.8 ns
Hold WNS, flow constraints            -397.5 ps (not repaired)
Hold TNS, flow constraints            -780.6 ns
Clock ``clk`` setup skew              733.5 ps (976.8 ps at a FIFO register, 263.4 ps at ``u_part2/clk``)
Slew violators                        7 pins, up to 350 ps against 320 ps (``stat_count_pin[45]``, ``u_align_buffer``)
====================================  ============

The sign-off run of this layout is recorded in ``signoff_top.rst``.

Scan flush on the final netlist
===============================

``make scan-flush-nfhd_top`` on the routed top's ``6_final.v`` with the routed partition in all four instances
passed: 20 chains, every one of the 4 x 4,778 partition flops and 11,591 top flops on a chain and every shifted
bit intact (build 311 s, shift 6 s). ``make check-scan-paths`` passed on the same netlist (11,595 enable pins at
even parity, 20 ``scan_in`` ports reaching SI alone).

Run TC2: the next pass's tree on this placement
===============================================

The tree stage of the next pass (``flow/scripts/cts.tcl`` from commit 71a592e) ran on this pass's stitched
placement in the next-pass worktree's own build folder, at three threads, to judge it before the top is laid out
again. It holds the four partition clock pins off the tree, builds the register tree, feeds each partition from
the clock root through a BUFx12 beside its pin, and adds one chain of BUFx4 ahead of the register tree until the
free registers meet the partitions' registers (early view insertion 485.2 ps) within 10 ps::

    cts: clk: blocks' registers at 948.6 ps, free registers at 766.1 ps, gap +182.6 ps
    ...
    cts: clk: blocks' registers at 900.1 ps, free registers at 890.5 ps, gap +9.6 ps
    cts: 8 delay buffers between the blocks and the register tree
    cts: clk: free registers from 854.8 to 1013.5 ps, median 887.0
    cts: 24 delay buffers ahead of clock gates

Every gated branch of the alignment buffers now lies within 60 ps of the free median (record gates 880 to
944 ps, slot gates 883 to 886 ps), where run TC1 clocked them from 728 ps. Before hold repair the stage read hold
-172.2 ps on 7,357 failing paths (TNS -172.5 ns) and setup -180.9 ps, against -290.1 ps on 13,439 endpoints and
-306.0 ps in run TC1. The paths left are chain links between branches, SRAM inputs behind the SRAMs' own clock
buffers, the ``rx`` data inputs into the FIFO words and partition outputs into the slot beats, which hold repair
takes in the next pass. When one delay buffer went ahead of the four feeds, and so took their long branches off
the root net, the registers' arrival fell from 952 to 757 ps: the shared root net had weighed about 195 ps.
