.. ============================================================================
.. second_pass.rst - RTL round and trials of the second pass
.. ============================================================================

===========================================
Second pass: RTL round and layout trials
===========================================

.. sectnum::

The second pass started from the first pass's sign-off runs S1b and TS1, flat run F2 and the next-pass runs P5 and
C3. It changed the RTL once, in one round, and tried the grid, the partition's tree and the top's tree on the first
pass's databases before the full runs. Figures in this record are flow figures from trial runs, not sign-off
figures, unless a sign-off run is named.

RTL round
=========

Each change below names the report that asked for it. The bench, ``make check-latency`` and ``make check-fsm``
passed after each change and after the merge (``signoff run --only design,bench`` on both levels: design 14 of 14,
bench 16 of 16 at the top and 15 of 15 in the partition; 4.264 samples per cycle; latency 20 cycles on every
port).

Header match
------------

Runs S1 (-30.8 ps) and C3 (-24.6 ps) failed setup on the scoreboard's match of a new header, from
``u_parser/sec_symbol`` to ``u_scoreboard/slot_map_q``. Of the 845 ps of the C3 path, about 150 ps were the fanout
of the parser's fields to every entry and the compare, and the rest the selection of the maps and the slot loads
that the decision drove. The compares now run in the parser's decode cycle, a cycle ahead of the match, from the
fields that the parser holds one cycle before ``sec_valid``; the results, the PRBs covered by entries that stay
open, and a copy of the fields are registered. An entry or slot opened by the header just before, or a release in
that cycle, is covered by bypass terms. Slot keys are loaded while the slot is free, so that the decision no longer
drives about 300 slot flops. No cycle is added at the ports.

Placement of the changed partition (run P6, same flow as P5, worst setup at SS in the ``func`` mode with ideal
clocks) gave the figures below.

==========================================================  ========  ========
Worst setup slack                                           P5        P6
==========================================================  ========  ========
Whole partition                                             +19.2 ps  +24.4 ps
From the parser's fields (now the compare cycle)            +19.2 ps  +121.9 ps
Match decision to entries, slots, counters and parser       +19.2 ps  +118.4 ps
Group write path (slot keys, tag check, grant)              +20.9 ps  +24.4 ps
==========================================================  ========  ========

The partition's cells went from 35,149 to 35,145 (scoreboard 11,505 to 11,405, its flops 1,807 to 1,985). The
bypass terms never fire with the current parser, which spaces headers at least three cycles apart, so the bench
does not exercise them. A lock-step simulation of the old and new scoreboard with back-to-back headers (about
1,750 in 100,000 cycles, not committed) showed no mismatch, and caught four of five planted faults in the bypass;
a missing term for an entry freed in the same cycle was not caught in 60,000 cycles. This is listed as a weakness.

Ready at the partition's output
-------------------------------

Flat run F2 missed setup on ``beat_ready`` by 37.0 ps at ``u_part3``, with each side near half the period. The
partition now registers ``out_ready`` at its pin and presents a beat only two cycles after a high ready; the
alignment buffer takes every beat presented into five capture slots, armed in ring order a cycle ahead, and drives
``out_ready`` from a flop. The beats at ``eq_*`` are the same in all twelve bench runs; in the six runs with
back-pressure they leave up to 1 to 160 cycles later, because the ready loop is one cycle longer.

OW-7, the slot gate enables
---------------------------

TS1 failed setup by 174.2 ps at the enables of the alignment buffers' slot gates, which came from deep logic and
the reset tree. Each slot and record gate now opens on a flop set a cycle ahead, and the aligner's overflow gates
likewise; the buffer registers its ``rst_n`` once, and that flop holds its gates open in reset. A synthesis-only
timing of ``nfhd_align_buffer`` (ideal clock, no wires) put the worst logic into a gate enable at 304 ps, from 394
ps. The aligner's gates still take the hold-open term from the top's reset tree.

The top's synthesis went from 39,637 to 47,740 cells (each alignment buffer 4,793 to 6,814), under sign-off's
size bar of 49,500. Four capture slots would have cost about 3,800 cells less, but then every sequencer read stops
the partition.

Bench
-----

The bench gained the window of OW-2, the deadline stalls of OW-3, rollbacks on streams 3 and 5 (OW-11, RR-1) each
followed by its good copy, and one section ID over adjacent PRB ranges (RR-3); ``third_tile`` is checked exactly.
Runs at 24 and 48 entries (a parameter override in a scratch copy) gave the same beats in the same cycles in the
reorder, tiles and workload runs (RR-2). OW-10 stays open: the ``late`` counter saturates only after about
237,600 cycles of late sections, beyond the mutant check's time limit for a run, and the bench may not reach
inside the design to preload it.

The rollback of OW-11 is written with constant row bases, since Verilator misread the variable part-select of the
Yosys netlist that the mutant check simulates.

Grid trials
===========

Partition
---------

The drop of run S1 (1.07% on VDD and 1.03% on VSS at ``clkbuf_leaf_109``) had two causes. The rows in the 8.3 um
channels between facing banks had one strap pair in the middle, so the rail ends were fed from one side, and each
bank's M4 rails met the core's M5 straps with 55 failed vias at the rail ends (PDN-0110). The earlier macro-grid
trial had stopped on PDN-0110 and PSM-0069 because its M5 and M6 over each bank replaced the core straps there but
were not joined to M7, so the banks' supply floated.

The grid now gives each bank its own M5 and M6 at a 2.7 um pitch, offset so that no strap ends on a rail end, joined
to M4 below and to the M7 pins above, and puts an M5 pair near each end of every bank channel where no regular strap
stands within 1 um (six pairs). The drops below were computed with OpenROAD's ``analyze_power_grid`` on the layout
of run S1 with its grid replaced, the M7 pins as sources, the platform's resistances, the per-instance power of the
S1 workload and 3 mW a bank. The old grid read by this method gives exactly the sign-off figures of S1.

=========================================  ========  ========  ==========
Grid                                       VDD       VSS       Bank nodes
=========================================  ========  ========  ==========
Run S1's grid                              1.072%    1.027%    3.5 to 4.4 mV
Bank grid only                             1.050%    1.002%    1.7 to 2.2 mV
Bank grid and channel pairs (kept)         0.333%    0.335%    1.7 to 2.2 mV
=========================================  ========  ========  ==========

The routing cost of the bank straps has not been measured yet.

Top
---

The top joined its M5 straps to M8 by one stacked via, whose M6 landing pad (0.054 x 1.514 um) broke M6.W.2 and
whose M7 pad had no enclosure for V7 (TS1: 206 and 39 markers). The top now has its own M7 straps at the
partitions' 10.8 um pitch, joined to M6 with a 0.078 um cut pitch and to M8. On a GDS of the top's grid alone the
platform's deck gave 380 M6.W.2 markers with the old grid and none with the new; the 39 V7.M7.EN.1 markers of TS1
did not appear on the grid alone, so their fix is confirmed only by the next sign-off run.

Partition run P7
================

The partition was synthesized, placed and built to its tree from the merged RTL of the round above (commit
584331a and the tree settings after it), in the build folder of the second pass, at eight threads.

Placement (run P7) gave +35.3 ps in the ``func`` mode at SS with ideal clocks and the 20 ps setup margin, on
33,497 logic cells at 56.5% utilization. The worst path runs from the slot keys into the new cover registers of
the scoreboard (``slot_tile_q`` to ``first_covered_old``).

The tree (run C4) gives the bank SRAMs their early branch: the eight clock pins arrive from 252.1 to 275.6 ps at SS
against the free registers' median of 393.6 ps, a lead of 130 ps. The first attempt at a 140 ps lead stopped the
stage, since the branch without delay buffers arrives at 263.7 ps and the stage does not accept a branch later
than its target, so the lead was set to what the branch gives; it lies inside the window of 118 to 169 ps in which
the bank inputs' hold at FF and the read path's hold at SS both keep 15 ps. Every gated branch lay within the
10 ps tolerance and took no delay buffer. The stage's figures, before and after, are listed below.

=====================================  ===========  ===========
Figure                                 Run C3       Run C4
=====================================  ===========  ===========
Hold endpoints before hold repair      2,775        2,192
Hold buffers                           4,034        2,831
Hold WNS, flow constraints             +6.0 ps      +14.7 ps
Setup WNS, func mode, SS and FF        -24.6 ps     +19.9 ps
Setup TNS                              -3.52 ns     0
Cell area                              \-           10,777 um2 (59%)
=====================================  ===========  ===========

The header match no longer limits the partition. Most remaining hold buffers sit on the scan paths from one
flop's QN to the next flop's SI, whose shift-mode hold the flow repairs with the same margin.

Top trial TC3
=============

The top's new RTL (five capture slots, registered gate enables) was synthesized and laid out through its tree in a
scratch folder, on the first pass's partition views, to judge the top's tree and the gate enables before the
partition's views of this pass exist. Synthesis gave 47,740 cells; placement gave -4.5 ps in the ``func`` mode at SS
with ideal clocks (49,774 logic cells, 83.7% of the core with the partitions and SRAMs counted as placed). The tree
stage of commit 5f139b6 (block feed to the views' mid insertion, port register leaves aligned) put the four partition
clock pins at 311.1 to 311.7 ps, the clk port registers' leaves within 711.7 to 732.2 ps, and inserted 6,825 hold
buffers. Timed with the sign-off constraints on placement parasitics, the database gave the figures below.

==========================  ============  ============
Mode                        Setup WNS     Hold WNS
==========================  ============  ============
func                        -49.9 ps      -108.0 ps
shift                       +84.9 ps      -25.2 ps
==========================  ============  ============

The gate enables of OW-7 no longer appear among the worst paths (``record_arm`` -12.6 ps, the sequencer's main gate
on ``eq_ready`` -20.7 ps, ``scan_out[18]`` -49.9 ps). Hold fails at the write inputs of the alignment SRAMs, whose
clock arrives after their writers', and setup at the same pins leaves hold repair no room, so the top's SRAMs need
the early branch that the partition's banks now have.

Partition routing R2 and sign-off S2
====================================

Global routing of run R2 had no overflow (28.6% of the derated resources) and gave +22.3 ps of setup and +14.9 ps
of hold with global-route parasitics. Detailed routing at ten threads ended with 0 violations after 1 h 25 min
(13,823 after the first iteration). Fill, extraction, GDS and the views followed; the flow's extracted figures
were +20.3 ps of setup in the ``func`` mode and +11.1 ps of hold.

The first sign-off run on this layout (S2, ``signoff run signoff/nfhd_part.toml -j 10 --record``) passed every
check that had failed in S1, so it failed on the pending rows that no longer matched a miss::

    fail pending/setup/func/SS: nothing fails under the pending row nfhd_part:slack:setup/func/SS: remove the row
    fail pending/slew/func/TT: nothing fails under the pending row nfhd_part:clocks:slew/func/TT: remove the row
    fail pending/drop/VDD: nothing fails under the pending row nfhd_part:ir:drop/VDD: remove the row

The rows were removed and the same command ran again on the same layout (S2b)::

    PASS  slack        36 of 36 items passed, 169 s
    PASS  clocks       10 of 10 items passed, 368 s
    PASS  ir           2 of 2 items passed, 906 s
    PASS  drc          3 of 3 items passed, 909 s
    OPEN  mutants      1 of 2 items passed, 1066 s
    SIGNOFF OPEN nfhd_part (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off figures of S2b against those of S1 are listed below (SS, TT, FF; hold over both modes).

=========================================  ============================  ============================
Figure                                     Run S1                        Run S2b
=========================================  ============================  ============================
Setup WNS, func                            -30.8 / +87.3 / +132.6 ps     +20.3 / +102.4 / +137.5 ps
Setup WNS, shift                           +4,548 / +4,643 / +4,688 ps   +2,769 / +2,836 / +2,871 ps
Hold WNS                                   +13.4 / +10.4 / +2.9 ps       +17.2 / +13.5 / +11.1 ps
Clock-pin slew at TT                       213.5 ps (9 pins over 60)     46.4 ps
Port register skew at SS                   \-                            22.5 ps (limit 44.45)
IR drop, VDD and VSS                       1.07% and 1.03%               0.31% and 0.29%
Power at TT, workload                      60.7 mW                       61.1 mW
Cells after synthesis                      35,141                        34,532
Cell area                                  5,224 um2                     5,096 um2
DRC, router markers                        0, 0                          0, 0
=========================================  ============================  ============================

The shift-mode setup slack fell from 4.5 ns to 2.8 ns of the 10 ns period; the path was not looked into. The only open item is the mutant draw, whose seven survivors no
stimulus can reach (``signoff/pending``). The worst IR drop sits at bank 6 (VDD) and at a clock buffer (VSS), no
longer in a bank channel.

Own checks on the same layout: ``make check-physical LEVEL=nfhd_part`` (SLVT 6,496 of 37,550 logic cells, 17.3%;
aspect 1.678; start utilization 52.99%) and ``make scan-flush-nfhd_part`` on the final netlist (four chains of 1,239
and 1,240 flops, all 4,958 scan flops on a chain, every bit intact) pass. ``make check-latency`` and
``make check-fourstate`` ran on the RTL of this pass in the RTL round.

Early SRAM branches by group
============================

The top's alignment SRAMs (trial TC3) showed the partition's fault of run C3: their clock arrived 62 to 81 ps after
the median of their writers, and hold at the write inputs failed by up to 108 ps. The early branch of the
partition's tree hung every SRAM clock pin on one buffer at their centroid, which at the top would mean runs of
180 um, and even in the partition left 80 ps of slew at the branch's own pins over runs of about 100 um. The branch
now groups the SRAMs by place (facing SRAMs within 30 um share one BUFx24 in their channel), gives each group its
own repeater chain from a buffer beside the clock port with no run over 60 um, and aligns each group to the lead.
The trials below were tree-only runs (no repair) timed with the sign-off ``func`` constraints on placement
parasitics; the partition's runs used the placement of run P7 and the top's that of trial TC3.

==========================================  =====================  =====================
Figure                                      Before                 Grouped branch
==========================================  =====================  =====================
Partition: SRAM lead on register median     118.0 to 141.2 ps      120.3 to 138.9 ps
Partition: bank input hold at FF            >= +26.3 ps            >= +35.4 ps
Partition: worst pin of the branch          80.2 ps                52.2 ps
Top: SRAM lead, lead setting 70 ps          -62 to -81 ps          62.9 to 69.4 ps
Top: write-input hold at FF                 -62 to -91 ps          -9.8 to +0.5 ps
Top: SRAM clock-pin slew at SS              33 to 34 ps            39 to 40 ps
==========================================  =====================  =====================

At the top each ps of lead gains about 0.6 ps of hold at FF and costs about 0.9 ps of setup at SS on the same write
inputs, whose data come through the oldest-slot search and the one-hot slot select. Hold needs about 80 ps of
lead and setup, judged from the repaired trial TC3, about 63 ps at most, so the lead is set to 80 and the remaining
setup must come from the slot select (a register stage, or delay on the slot registers' outputs, which have slack)
in the top's next pass. No full tree stage ran with the grouped branch, so the figures after repair are not known.
The partition's layout of run S2b was built before this change; its next build takes the grouped branch.

The sequencer's main gate enable (-20.7 ps in TC3) runs from ``eq_ready`` through a hold buffer that repair put on
the port's stem, a NOR2, an inverter and an OR2 to the gate, whose clock pin is reached 231 ps before its 286
registers. Moving the hold buffer to the branch of the two valid flops, which alone need it, and a single OR3 from
the valid flop's QN were read from the path as the cheapest fixes; neither was run.

Top tree on the partition's second views (run TC4, stopped)
===========================================================

The top was placed on the routed partition's views of run S2b (run T5: -3.4 ps in the ``func`` mode at SS with
ideal clocks, 49,777 logic cells) and its tree stage started with the tree of commit 5f139b6, before the grouped
SRAM branch. The stage was still in hold repair at this landing, so it gives no figure after repair. Its log
shows a fault of the block feed that the partition's early SRAM branch exposes::

    cts: block insertion 260.0 ps at SS (tree paths 173.8 to 346.2) from build/flow/nfhd_part/nfhd_part_slow.lib
    cts: u_part0/clk at 348.9 ps
    cts: clk: free registers from 607.7 to 681.6 ps, median 633.2
    [INFO RSZ-0094] Found 577 endpoints with setup violations.
    [INFO RSZ-0046] Found 16094 endpoints with hold violations.

The feed takes the midpoint of the view's shortest and longest clock path as the partition's insertion delay. With
the banks on their early branch the shortest path is the banks' (173.8 ps), so the midpoint falls 85 ps short of the
partition's registers, whose mean arrival in run S2b is 345.0 ps at SS. The partition's registers are then clocked
about 85 ps after the top's boundary registers, and hold fails on 16,094 endpoints before repair (TC3, on the
first pass's views: 6,825 hold buffers in all). The feed must take the registers' arrival, not the banks', as the
insertion delay; that is the first change of the top's next pass.

``scripts/pin_order.py`` run on the abstract of the partition's second layout gives the committed
``doc/pin_order.rst`` line for line, apart from the path of the top's layout that it names, so the pin order of run
S2b is that of the first pass.
