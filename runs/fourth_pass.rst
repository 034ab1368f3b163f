.. ============================================================================
.. fourth_pass.rst - partition ECO in the chain, top floorplan and output queue
.. ============================================================================

=============================================================
Fourth pass: partition ECO, SRAM pairs and the output queue
=============================================================

.. sectnum::

The fourth pass took the partition's ECO database of trial E3 into the flow's chain and signed the partition off
again, changed the top's output register into a queue (OW-18) and turned the top's alignment SRAM pairs back to
back (OW-21), and ran the top again from synthesis on the new partition views. Figures are flow figures unless a
sign-off run is named.

Partition: ECO in the chain and sign-off S4
===========================================

With ``FINAL_AFTER_ECO`` naming the partition, fill, extraction, the timing views and the GDS read
``5_3_eco.odb``. The ECO stage's inputs (the routed database of run R3, ``eco.tcl``, ``eco.mk`` and the level's
settings) were those of trial E3 byte for byte, so its database was taken into the build folder with its stamp
instead of routing it again. The sign-off run S4 (``signoff run signoff/nfhd_part.toml -j 4 --record``) ended::

    PASS  electrical   13 of 13 items passed, 1241 s
    PASS  slack        36 of 36 items passed, 1247 s
    PASS  clocks       10 of 10 items passed, 1509 s
    PASS  ir           2 of 2 items passed, 1493 s
    OPEN  mutants      1 of 2 items passed, 2278 s
    SIGNOFF OPEN nfhd_part (not signed off): 27 passed; open: mutants; ...

=========================================  ============================  ============================
Figure                                     Run S3                        Run S4
=========================================  ============================  ============================
Setup WNS, func (SS / TT / FF)             +32.3 / +102.1 / +136.3 ps    +34.3 / +102.2 / +136.2 ps
Hold WNS, both modes (SS / TT / FF)        +21.8 / +11.1 / +6.0 ps       +21.9 / +11.1 / +5.9 ps
Max slew at FF (limit 320 ps)              325.1 ps, 10 pins (fail)      271.5 ps
Clock-pin slew at TT                       42.4 ps                       42.4 ps
Port register skew at SS                   21.2 ps                       21.1 ps (limit 44.45)
IR drop, VDD and VSS                       0.40% and 0.41%               0.40% and 0.41%
Power at TT, workload                      61.2 mW                       61.2 mW
Wire length                                283,871 um                    283,795 um
=========================================  ============================  ============================

The only open item is the mutant draw (23 of 30 against 85%), whose seven survivors no stimulus reaches
(``signoff/pending``). The partition's pin order and outline are unchanged.

Output queue and rx FIFO (RTL)
==============================

The aligner's output register with its skid became a two-entry queue read by a pointer (OW-18), so that
``eq_ready`` reaches five flops and no longer the enables of the 286 output flops, where hold repair at FF had put
delay on the enable tree (TC6: -49.7 ps). A second change came from the bench: from a random power-up state in
``READ_ACK`` with the request present, the rx FIFO's read side acknowledged with a stale read pointer and forwarded
old words after the reset (OW-22). The framing run failed so at seeds 7 and 19 of 25 random start states; the read
pointer is now also cleared in ``READ_ACK``, and both seeds pass. On the final RTL (commit d7f83c9)::

    PASS  bench        16 of 16 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 424 s     (27 of 30, control 18 of 20)
    check_latency: PASS, worst 20 cycles of 20, 4 straddling cases

The workload still gives 4.264 samples per cycle. The top's mutant draw on the queue's RTL caught 24 of 30; the
framing run was extended with a rollback on port 2 and two resets of ``rst_n`` alone on port 1, which catch three
more (20, 21 and 28). The three survivors that stay cannot be reached: 14 inverts one address bit of a bank at
its pin, which only permutes the bank's words since reads and writes share the pin; 19 holds open the gate of
scoreboard entry 10, which is never allocated (OW-1); 27 lets the aligner's timeout run while the port is absent,
and every way out of that state reloads the timer.

SRAM pairs back to back (OW-21)
===============================

Each column's alignment SRAMs now stand back to back, pins facing out, 66 um from the column's west edge
(``flow/nfhd_top/srams.tcl``). A short global route (three congestion iterations, congestion allowed, no pin
access) on the stitched placement of run T8 gave::

    M2              673389        200424           29.76%             2 /  0 / 24
    M4              685414        205620           30.00%             1 /  0 / 15
    M6              630992        184741           29.28%             1 /  0 /  8
    Total          4345929        956478           22.01%             4 /  0 / 47

against 590 overflow in the same short route on TC7's database with the facing pairs (which held the tree's
buffers as well). What is left lies in the bands above and below the west pair (x 90 to 130 um), where port 0's
read data and beats cross it.

Top placement T8 and tree TC8
=============================

Placement T8 (commit 1daf710, eight threads, views of run S4) ended at -0.2 ps in the ``func`` mode with ideal
clocks, 50,187 logic cells. The placer put port 0's and port 3's capture slots toward their partitions' output
pins rather than their SRAM's pins, so their SRAM nets cross the pair. The tree stage TC8 ended setup repair at
-58.3 ps on one endpoint (``scan_out[18]``, the top's own chain in the func mode's half-period budget) and then
stopped in hold repair::

    [INFO RSZ-0046] Found 19349 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -151.180 | -207421.672 | g_port[1]...g_slot[2].beat[166]/SI
    [INFO RSZ-0032] Inserted 11236 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A copy of the stage written just before hold repair showed the cause (OW-23). The failing endpoints at FF are
mostly the slot beats' SI pins (about 6,700, down to -123.7 ps) and D pins (about 4,900, down to -106.7 ps). The
tree builder gave the slot trees two levels, so one buffer drives 13 leaf buffers over long wires, and the worst
slot trees spread by 123 to 133 ps (port 1, slots 2 and 3) against 35 to 45 ps for the best. A trial that put a
repeater halfway along each slow tree wire (302 repeaters) widened the spread to 210 ps, since nothing balanced
the trees again afterwards, and was dropped. The top's hold repair now has a budget of 40% of the instances
(``flow/nfhd_top/cts_stage.tcl``).

Placement T9 (commit d7f83c9, the rx FIFO fix) ended at -0.4 ps with 50,214 logic cells.

Top tree TC9
============

The tree stage ran again on placement T9 with the larger hold budget (commit 8f059e6, ten threads). Setup repair
ended at -46.2 ps on ``scan_out[18]`` alone. Hold repair found 17,880 failing endpoints (-173.1 ps, TNS -224.3 ns);
its first call stopped after 1,127 buffers at -145.9 ps (OW-20) and the second reached the margin with 10,073
more::

    cts: hold, flow constraints, corners slow fast
    worst slack min 12.5
    cts: setup, func mode, corners slow fast
    worst slack max -65.3
    tns max -1564.2

The 11,200 hold buffers cost setup where they sit on shared logic: the worst paths now run from port 2's
``head_fresh`` through the sequencer's read decision back into port 2's tail registers, with two hold buffers
(88.7 ps at SS) on the way (-65.3 ps at ``tail_next[7]``). Without them the path would keep about +23 ps.

Tree builder settings (OW-23)
-----------------------------

The tree builder alone was run on the stitched placement of T9 with the stage's settings and with others, and
the spread of the slot beats' clock arrivals (SS, placement parasitics) measured for each of the 20 slot trees:

=============================================================================================  =================  =========
Settings added to clock_tree_synthesis                                                         Worst spread (ps)  Mean (ps)
=============================================================================================  =================  =========
none (the stage's)                                                                             111.2              46.6
-sink_clustering_levels 2, also with -balance_levels                                           111.2              46.6
-distance_between_buffers 30                                                                   111.2              47.3
-sink_clustering_max_diameter 25 -sink_clustering_size 10                                      85.3               43.4
-sink_clustering_max_diameter 15 -sink_clustering_size 6                                       114.6              63.2
-sink_clustering_max_diameter 20 -sink_clustering_size 8 -branching_point_buffers_distance 20  101.7              46.0
-sink_buffer_max_cap_derate 0.5                                                                117.8              63.9
=============================================================================================  =================  =========

None of them brings every slot tree near the best trees' 35 to 45 ps, so the top's next tree needs its slot
trees built per region rather than settings alone.

Top global routing TR3 (stopped)
================================

Global routing of TC9's database started at 02:51 and was stopped at its 28th extra iteration. The short global
route (three congestion iterations, no pin access) on the same database gave::

    M2              673344        233086           34.62%             3 /  0 / 206
    M4              685414        235524           34.36%             4 /  0 / 411
    M6              630992        221837           35.16%             3 /  0 / 719
    Total          4345884       1130136           26.00%            12 /  3 / 1395

against 47 on the stitched placement before the tree. Most of it lies over and north of the west SRAM of column 0
(x 70 to 120 um, y 160 to 210 um): port 0's logic sits east of the pair with its partition's output pins, so the
524 pin nets of its SRAM, whose pins face west, cross both SRAMs on M6 and in the band above them, and the 11,200
hold buffers add to that band. The pins of each SRAM must face the side where its port's logic goes, which the
partition's output pins decide.

Floorplan trials at placement
-----------------------------

Three other SRAM arrangements were taken to a stitched placement in scratch folders (four threads each) and given
the same short global route. The pins of each SRAM face the side named:

=====  ===============================================  ===============================================  ========
Trial  Column 0 (ports 0 and 2)                         Column 1 (ports 1 and 3)                         Overflow
=====  ===============================================  ===============================================  ========
T9     back to back at 66.0 um, west and east           back to back at 254.3 um, west and east          47
fpA    both east, at 55.4 and 117.8 um                  both west, at 245.0 and 307.4 um                 182
fpB    both east, at 55.4 and 117.8 um                  back to back at 254.3 um, west and east          131
fpC    back to back at 66.0 um, west and east           both west, at 245.0 and 307.4 um                 457
=====  ===============================================  ===============================================  ========

The back-to-back pairs stay. The figure before the tree does not show the hold buffers, which decided TR3.

Tree TC10 with smaller leaf clusters
------------------------------------

The tree stage ran on placement T9 in a scratch folder at three threads with leaf clusters of 10 sinks within 25
um (``-sink_clustering_max_diameter 25 -sink_clustering_size 10``), the only setting of the table above that
narrowed the worst slot tree. Hold repair found 17,488 failing endpoints (-128.5 ps); the first call stopped after
101 buffers (OW-20) and the second reached the margin with 5,830 more::

    cts: hold, flow constraints, corners slow fast
    worst slack min 14.5
    cts: setup, func mode, corners slow fast
    worst slack max -105.0
    tns max -120.8

The worst setup path is ``scan_out[18]``, the top's own chain in the func mode's half-period budget: the port
buffer that scan stitching put beside the chain's last flop (x 330 um) drives the pin on the west edge over an
unbuffered wire of 364.8 ps at SS, which the tree stage's timing repair does not buffer; global routing's repair
of slew is expected to. The next paths are ``eq_ready`` into ``u_aligner/eq_valid`` (-4.2 ps) and port 0's
``source_select`` into its SRAM (-2.9 ps). The short global route on this database gave 364 overflow (M4 186, M6
111, M2 64), over the west SRAM of column 0's north band (x 70 to 100 um) and between the SRAMs of column 1.

The stage script took these settings (commit 2148538), and TC10's database was taken into the build folder as the
tree stage's result with the stage's stamp: its inputs were the committed ones, the stage wrapper differing only in
its comments and in the order of its two procedure definitions. Global routing TR4 started from it at twelve threads.

The placement of run T9 is pictured in ``nfhd_top_t9_place.png``, written by ``make top-image IMAGE_STAGE=3_place``
(``flow/scripts/image.tcl`` and ``image.py``): the SRAM pairs back to back in each column, the FIFO fences along
the input pins in the west of each column, and the densest logic between the pairs and at the east edge.

Global routing TR4 and TR5
==========================

Global routing TR4 ran on TC10's database at the old derating of 0.3 and reached its 44th extra iteration in 15
minutes without converging; it was stopped. The short check on the same database at a derating of 0.2 left 29
overflow, so the top's derating became 0.2 (commit 3fdc36c), which took the top through scan stitching and the tree
stage again (run TC11, the same figures as TC10: 101 and 5,830 hold buffers, hold +14.5 ps, setup -105.0 ps on
``scan_out[18]``). Global routing TR5 then stopped after six extra iterations with ``GRT-0116``::

    M6              741491        204375           27.56%             1 /  0 /  4
    Total          4945646       1097714           22.20%             1 /  0 /  4

The processes of TR3 and TR4 were found still running at that point: stopping the make recipe had left the
OpenROAD process behind, since its command line names the wrapper and not the stage script. Both were stopped
before they wrote a database, and TR5's log holds lines of theirs. The derating became 0.15 (commit 2d52e87), and
the tree stage and global routing ran again (TC12, TR6).

Tree TC12 and global routing TR6 (at landing)
=============================================

At a derating of 0.15 the tree stage gave the figures of TC10 again (hold +14.5 ps after 5,931 hold buffers,
setup -105.0 ps on ``scan_out[18]``), and global routing TR6 (twelve threads) converged after four extra
iterations::

    M6              743518        204268           27.47%             0 /  0 /  0
    Total          5262848       1089742           20.71%             0 /  0 /  0

Repair on global-route parasitics began at -74.2 ps; slew repair buffered the long ``scan_out[18]`` wire, and
setup repair ended at -0.35 ps on one endpoint (``eq_data[0]``). Hold repair then found 3,231 endpoints down to
-32.8 ps and stopped at -10.0 ps on 73 endpoints (RSZ-0064, the slot beats' D pins behind the partitions' output
pins). After the incremental global route and legalization the stage read::

    global_route: hold, flow constraints, corners slow fast
    worst slack min -21.0
    tns min -2064.2
    global_route: setup, func mode, corners slow fast
    worst slack max -236.9
    tns max -2882.7

The worst setup paths are port 0's SRAM write data: ``source_select`` through the fanout buffers and the AND-OR
select to ``wd_in`` (a NAND2x1 at 254.8 ps into an 80.6 ps wire), since port 0's logic sits east of the pair and
its SRAM's pins face west (OW-21), while the SRAM's clock leads by 80 ps. Detailed routing (``make top-gds``,
fifteen threads) started from this database at 06:20. Its first iteration ended after 43 min with 34,487
violations (peak memory 20.8 GB), and it was in its second iteration when this record was written. No top layout
of this pass is routed or signed off yet.

In trial fpA, with each column's SRAMs turned the same way, the placer split each port's logic between its
partition's output pins (the capture slots) and its SRAM's pins (source multiplexer and read registers), so the
slot-to-multiplexer nets crossed the pairs instead. The next floorplan must bring a port's pins, slots and SRAM
pins together, for example with the SRAMs beyond the ends of the pin span or with the slots fenced by port.
