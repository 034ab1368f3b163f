.. ============================================================================
.. third_pass.rst - partition rebuilt with the grouped tree, top trials
.. ============================================================================

==================================================
Third pass: grouped SRAM tree, top tree and trials
==================================================

.. sectnum::

The third pass started from the partition's sign-off run S2b and the top's tree run TC4 (stopped). The grouped
early SRAM branch changed the shared tree script, so the partition was built again from its tree stage on, and the
top's fixes of OW-15 and OW-16 were tried on the views of run S2b before the top's full run on the new views.
Figures are flow figures unless a sign-off run is named.

Partition: tree C5, routing R3 and sign-off S3
==============================================

The partition's tree stage (run C5, commit 8036d54, ten threads) grouped the eight bank clock pins into four pairs,
one BUFx24 in each bank channel with two repeaters back to the port buffer, and brought each group to its target
(130 ps ahead of the registers' median of 393.6 ps at SS) without delay buffers::

    cts: clk: group 0, 2 SRAM clock pins within 10.5 um, buffer at (23.0, 105.5), 2 repeaters
    cts: clk: group 0 SRAM clocks at 271.8 ps, target 263.6 ps
    cts: clk: group 1 SRAM clocks at 256.3 ps, target 263.6 ps
    [INFO RSZ-0032] Inserted 2831 hold buffers.

Global routing (R3) had no overflow and gave +21.4 ps of setup and +15.0 ps of hold on global-route parasitics
(189 more hold buffers). Detailed routing at ten threads ended with 0 violations after 1 h 28 min. The sign-off run
S3 (``signoff run signoff/nfhd_part.toml -j 4 --record``) ended as follows::

    FAIL  electrical   11 of 13 items passed, 691 s
    PASS  slack        36 of 36 items passed, 696 s
    PASS  clocks       10 of 10 items passed, 1503 s
    PASS  ir           2 of 2 items passed, 1702 s
    OPEN  mutants      1 of 2 items passed, 2474 s
    SIGNOFF FAIL nfhd_part (not signed off): 26 passed; failed: electrical; open: mutants; ...

=========================================  ============================  ============================
Figure                                     Run S2b                       Run S3
=========================================  ============================  ============================
Setup WNS, func (SS / TT / FF)             +20.3 / +102.4 / +137.5 ps    +32.3 / +102.1 / +136.3 ps
Setup WNS, shift                           +2,769 / +2,836 / +2,871 ps   +2,767 / +2,835 / +2,870 ps
Hold WNS, both modes                       +17.2 / +13.5 / +11.1 ps      +21.8 / +11.1 / +6.0 ps
Clock-pin slew at TT                       46.4 ps                       42.4 ps
Port register skew at SS                   22.5 ps                       21.2 ps (limit 44.45)
Register clock arrival, mean, SS           345.0 ps                      347.3 ps
IR drop, VDD and VSS                       0.31% and 0.29%               0.40% and 0.41%
Power at TT, workload                      61.1 mW                       61.2 mW
Max slew at FF (limit 320 ps)              under the limit               325.1 ps, 10 pins (fail)
DRC, router markers                        0, 0                          0, 0
=========================================  ============================  ============================

The electrical check fails on one net, ``u_corner_turn/net4944``: a BUFx10 that placement put in drives 90 loads,
and ten of its pins see 320.2 to 325.1 ps of slew at FF (311.8 ps at SS, where the older characterization of the
slow libraries gives less). The flow repairs slew at global routing with no margin in the partition, and the
extracted wires added the last 5 ps. The worst hold moved from a bank input to ``scan_in[3]`` into
``u_scoreboard/slot_map_q[0][36]`` (SI, +6.0 ps at FF). The worst drop sits at the group buffer of banks 4 and 5
(2.85 mV on VSS). The mutant draw is unchanged (23 of 30, the seven unreachable survivors of ``signoff/pending``).

Top trials on the views of run S2b (T6, TC5)
============================================

The top was synthesized with the RTL of commit 8036d54 (OW-16: registered slot select; the output register on a
data enable) and placed on the views of run S2b in a scratch folder at three threads. Three faults of the flow
showed before the full run.

Global placement
----------------

Placement T6 stopped with ``GPL-0305`` (an invalid step length) at iteration 3,230. Its main region diverged at
iteration 340 with the overflow at 0.26 (HPWL +23% and then +180% in two steps) and never recovered, while the four
FIFO regions converged. The logs of T1 and T5 show the same divergence at iteration 335 to 340 (``GPL-0324``), where
the placer reverted to a snapshot at an overflow of 0.21 and went on. A run without the routability mode diverged
at the same iteration with the same figures, so the routability mode is not the cause. The placed cells of T5's
snapshot fill at most 55% of any 10 um bin of the strip. The top's global placement now stops at an overflow of
0.25 (``GPL_OVERFLOW``, through the top's wrapper ``flow/nfhd_top/stage.tcl``), and detailed placement legalizes
from there as it did after the reverts.

Setup repair on scan data
-------------------------

The tree stage's setup repair (func mode, ``scan_en`` held low) spent itself on ``u_part1/scan_in[0]``, -195 ps
before and -91.8 ps after: the port's half period outside, a 202 ps wire to the partition's pin and the
partition's own half period. The func mode of sign-off holds these paths false (``check-scan-paths``), and the shift
mode times them at 10 ns, so the flow's constraints now take them false for setup only. A second tree run on the
same placement with this change ended setup repair at +0.1 ps (``wd_in[207]`` of port 3's alignment SRAM).

Hold repair
-----------

Hold repair found 17,250 failing endpoints and stopped after 10 buffers at -101.5 ps (TNS -18.5 ns), with the worst
at ``u_reset_sync_clk/stage2`` SE. Most of the failures were the ``scan_en`` tree's SE pins, fixed at once by the
first buffers on that tree; the call then ended. A second call on the stage's database from there reached the
margin (+15.0 ps, TNS 0). The top's wrapper now calls hold repair twice.

Block feed (OW-15)
------------------

With the feed taking the view's latest clock arc (346.2 ps) as the insertion, the blocks' registers came to 659.5
ps against 671.1 ps for the free registers' mean at SS (nominal delays). After the gated branches were aligned, the
6,188 top registers on the block pins' paths had a mean of 668.6 ps, within the 16 ps tolerance of the blocks, so
the new realignment step added no buffer.

Partition ECO trial E2 (stopped)
================================

The ECO stage (``make part-eco``, ``flow/scripts/eco.tcl``) was rewritten for the slew failure of run S3 and tried
on a copy of the routed database at three threads, through ``make run-tcl`` because the copy's stamps name the
build folder. On the extracted layout it read the sign-off figure (``_08610_/A1`` at 325.1 ps at FF), and
``repair_design`` at a 15% slew margin inserted 5 buffers and resized one cell; setup (+34.3 ps) and hold repair had
nothing to do. Six cells moved in legalization (17.7 um at most) and 14 nets changed, 7 of them with wires.

Detailed routing then took every net again: track assignment covered the whole design, and the first iteration
showed 563,930 violations at 30%, the failure of run E1. A control run on the routed database that destroyed only
net4944's wire and routed at once kept the other wires (112 violations at 30%), so a step earlier in the ECO
session makes the router start over. Incremental global routing with no edit changed no net's guides. The
in-session RCX extraction is the first suspect and was not tested. The stage is not in the flow's chain
(``FINAL_AFTER_ECO`` is empty), and the slew failure stands in ``signoff/pending``.

Top on the views of run S3 (T7, TC6)
====================================

The top's full run started at commit 736020a at eight threads, on the partition's views of run S3 (latest clock arc
356.5 ps at SS). Placement T7 stopped global placement at an overflow of 0.25 and ended at -2.7 ps in the ``func``
mode with ideal clocks (50,469 logic cells, 83.8% of the strip's free area). In the tree stage TC6 the feed brought
the blocks' registers to 670.0 ps against 672.0 ps for the 6,188 boundary registers (nominal, SS). Setup repair
ended at -21.4 ps (``scan_out[18]``). The first hold call stopped at -89.6 ps with 2,134 buffers, the second reached
the 15 ps margin with 2,282 more, and after the last legalization the stage read::

    cts: hold, flow constraints, corners slow fast
    worst slack min 6.5
    cts: setup, func mode, corners slow fast
    worst slack max -49.7
    tns max -1802.0

The worst setup paths now run from ``eq_ready`` to the output register's data enables (-63.1 ps at
``u_aligner/eq_data[252]``). The port's 480 ps leaves about 360 ps inside, and hold repair put two buffers on the
way, one of them a BUFx2 on an eleven-load branch of the enable tree (87.7 ps at SS). These paths need their hold
buffers only at FF, where the output registers are clocked 51 ps after the register that the port budgets count
from (the mean arrival): the port-register step aligns those leaves to the latest leaf of the clock, not to the
mean. At SS the same paths keep 48 to 75 ps of hold.

Partition ECO trial E3 (routing at landing)
===========================================

Trial E2's router started over because RCX extraction in the editing session rewrote every net's wiring: a DEF
written before and after ``extract_parasitics`` in one session on ``5_2_route.odb`` went from 923,607 to 215,679
lines in its NETS section, and net4944 came back as via chains in place of its M2 and M3 segments. The stage now
extracts its input in a child session of its own (``logs/eco_before.spef``), reads that SPEF per corner in the
session that edits and routes, and extracts again only after ``write_db``. The repair was that of E2 (5 buffers, one
cell resized, 6 cells moved, 7 nets rerouted).

At four threads on a copy of the routed database, the first router iteration kept the wiring: 137 violations at 30%
(E2: 563,930), 423 at its end, with 283,786 um of wire and 448,932 vias against 283,871 um and 448,812 before.
Each early iteration still visits the whole block (42 min). That run ended in its second iteration (370 violations
at 40%) without a database, and the same stage ran again at eight threads on the same copy. Detailed routing took
1 h 0 min (423, 268, 268 and 0 violations after its iterations), and on a new extraction of the result:

==================================  ==============================  ==============================
Figure                              Routed input (extracted)        After E3 (extracted)
==================================  ==============================  ==============================
Setup WNS, func mode, SS and FF     +32.3 ps                        +34.6 ps
Hold WNS, flow constraints          +8.5 ps                         +8.4 ps
Max-slew violators at FF            10 pins, up to 325.1 ps         none
Router violations                   0                               0
==================================  ==============================  ==============================

The ECO database lies in a scratch copy. It enters the flow once ``FINAL_AFTER_ECO`` names the partition, which
rebuilds the partition's fill, extraction, views and GDS and, through the new views, the top from its floorplan.

Top tree with the port leaves on the median (TC7)
=================================================

The tree stage ran again on the placement of T7 in a scratch folder at six threads with the port-register step of
commit 0b80841. The ``clk`` port leaves spread from 689.2 to 720.9 ps against the median of 700.1 ps (TC6: 704.4 to
724.8 ps) with 5 delay buffers in place of 27. The stage ended at +6.5 ps of hold and -49.6 ps of setup (TNS -1.77
ns), against +6.5 and -49.7 ps in TC6, with 2,197 hold buffers in place of 4,416: the eq_ready paths of OW-18 do
not depend on the port leaves, and stay open.

Top global routing (TR2, at landing)
====================================

Global routing of TC6's database started at 20:52 and ran all 100 extra iterations (the first pass's top needed 19
and ended at 18% of the derated resources). It stopped with ``GRT-0116`` at 00:05, with 106 overflow left at 27.3%
average use (76 of it on M4). Its log prints no overflow until it ends, so before that a short global route (three congestion iterations, congestion allowed) ran on TC7's
database at four threads to find the hot spots::

    M2              674884        233981           34.67%             3 /  0 / 107
    M4              686542        218496           31.83%             2 /  0 / 173
    M6              630992        208841           33.10%             2 /  0 / 307
    Total          4348543       1082908           24.90%             8 /  1 / 590

Of its 531 overflowed cells, most lie in two columns, x = 100 to 130 um and x = 260 to 300 um, from y = 100 to 160
um: where the south partitions' output beats (``out_data``) enter the facing pairs of alignment buffers, whose five
capture slots, source multiplexer and SRAM write inputs share the strip with the sequencer. The nets named there are
``out_data`` (1,506 mentions), ``u_aligner`` (1,416) and the alignment buffers (1,106). The overflow is horizontal
(M2, M4, M6), at 25% average use. Spreading the capture slots (padding or partial blockages over those columns)
is the first change for the top's next placement.

The picture of the routed partition of run S3 is ``nfhd_part_s3_route.png``, written by ``make part-image``
(``flow/scripts/image.tcl`` and ``image.py``) from its final database: the eight banks along the north edge in four
facing pairs, the pipeline below them.
