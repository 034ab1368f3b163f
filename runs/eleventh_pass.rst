.. ============================================================================
.. eleventh_pass.rst - mends of the data path and timing set-up, laid out again
.. ============================================================================

=======================================================================
Eleventh pass: data-path mends and timing set-up, both levels laid out
=======================================================================

.. sectnum::

The eleventh pass mended two data-path defects and two weaknesses of the timing set-up, listed the partition's
input rate as a deviation, and laid both levels out again from an empty build folder (``build/`` pointed at a new
cache folder), the partition to GDS and sign-off, the top as far as the pass allowed. Figures are flow figures
unless a sign-off run is named.

Mends and their tests
=====================

Each mend has a test in the project's bench that failed before it and passes after it, run on the RTL with
Verilator as sign-off's bench check runs it. The bench keeps its twelve runs, the most that sign-off's design check
allows, so the new cases extend the runs ``frames`` and ``tiles``.

.. list-table::
   :header-rows: 1

   * - Item
     - Commit
     - Test and figures before and after
   * - A tile completed in the cycle of a rollback
     - f5181c8 (RTL), 4129f5c (cycle-level model), 51659fc (bench)
     - ``test=frames``: symbol 60 of port 0, a packet whose last beat completes the tile and ends with
       ``in_error``, then the same packet ending good, and a sweep of the completing beat over all byte lanes with
       the frame's end 0 to 7 beats later. Before: 4,608 errors (all 96 beats of PRBs 8 to 15 zero and flagged, and
       sweep points up to five beats from the frame's end). After: 0 errors
   * - One lost section at the reset values
     - 3f6e248
     - ``test=tiles`` after ``rst_n`` alone: four tiles of symbol 40 on every port, port 2 without stream 5 of tile
       0. Before: 5,955 errors (``zero_filled`` 768 on port 2). After: 0 errors, port 2's tile 0 with stream 5
       flagged
   * - The partition's input rate
     - 51659fc (bench), be5fa91 (README, specification)
     - ``test=frames`` prints ``input_beats_*`` and ``input_cycles_*`` for three back-to-back bursts: 304 beats in
       342 cycles, 119 in 272 and 780 in 871. Listed as a deviation, not mended
   * - SRAM derate on checks
     - 3490bf7
     - OpenSTA on the fakeram view: setup and hold 50 ps before, 55 ps with ``-cell_check`` 1.10 early and late.
       Partition (routed, extracted, this pass): worst SRAM input setup +277.6 to +272.6 ps, hold at FF +40.3 to
       +35.3 ps, design slack unchanged
   * - SRAM clock nets in global routing
     - b0ef49c, 509d887
     - 4 SRAM pin nets lose the tree's rule, 48 SRAM clock nets keep it (TC21's database), where every one of
       the 52 lost it before

The cycle-level Murphi model now spares the released slot as the RTL does, and catches a planted fault that puts the
old order back (a 10-cycle trace, released map differs from the PRBs written). ``make model`` and ``make
model-planted`` pass.

The reset ``ALIGN_TIMEOUT`` of 16,384 lowers the bench's stopped-port figure, since the sequencer now waits that
long once before it zero-fills a stopped port: ``bench_stopped_port_samples_per_cycle`` 2.986 against 4.18
(``test=ports``).

Partition P6 and sign-off run S6
================================

``make LEVEL=nfhd_part gds abstract NUM_CORES=10`` ran the partition from synthesis in 1 h 35 min. Detailed routing
left 13,785, 2,161, 1,495, 43, 1, 1 and 0 violations (278,280 um of wire). The ECO stage read setup +18.4 ps and
hold +9.9 ps on the extracted route and added 5 buffers. Each timing view was written in a session of its own.

``signoff run signoff/nfhd_part.toml -j 4`` (31 minutes) passed 27 checks. Mutants stay open at 23 of 30, with the
same seven survivors, and the record check failed because the run's new figures (the input bursts, and the
stopped-port figure above) had no row in ``runs/signoff.csv`` yet. The same run with ``--record`` (S6r, three
cores, 35 minutes) wrote them and ended ``SIGNOFF OPEN nfhd_part (not signed off): 27 passed; open: mutants``.

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      +18.1        +27.0
func   TT      +100.0       +15.3
func   FF      +137.1       +10.2
=====  ======  ===========  ==========

Clock-pin slew reads 58.1 ps at TT against 60 ps, port skew 21.0 ps at SS, the worst slew 268.2 ps, static IR drop
0.39% on VDD and 0.40% on VSS, power 61.14 mW, DRC, LVS and routing clean. S5 read +34.3 ps of setup on the same
scripts. The SRAM check derate is not the cause, since the design's worst path does not end at an SRAM.

Top placement T13 and tree TC21
===============================

``make LEVEL=nfhd_top cts NUM_CORES=10`` ran the top from its floorplan on S6's views. The fences hold the same
cells as before (each port's alignment buffer 6,518 cells, 43 to 49% of its fence at synthesis). Placement read
-75.7 ps of setup in the func mode on placement estimates (49,027 logic cells). The tree stage's setup repair went
from -148.0 ps (``g_port[1].u_align_buffer/part_ready``) to -4.6 ps, and hold repair then found 10,101 endpoints
down to -123.2 ps (slot register SI pins of port 2) and inserted 699 and 402 hold buffers. After legalization the
stage read::

    cts: hold, flow constraints, corners slow fast
    worst slack min -75.1
    tns min -135.6
    cts: setup, func mode, corners slow fast
    worst slack max -73.3
    tns max -2750.1

TC19 had read -29.3 ps and +12.9 ps with 631 hold buffers. The two worst hold endpoints are the SE pins of the
``clk`` reset synchronizer (-84.0 and -43.1 ps), which no sign-off mode times, since both hold ``scan_en``
constant; the next are four slot SI pins down to -12.7 ps. The worst setup paths run from the reset synchronizer's
second stage across the die into port 3's rx FIFO read registers through four of the new hold buffers (148 ps),
with the launching flop clocked 68 ps after the capturing one (scratch timing run on TC21, placement estimates).

With the SRAM checks derated, TC21's SRAM inputs read (scratch run on the same database, placement estimates):

==============================  =====================  ==================
SRAM input figure (ps)          Without check derate   With check derate
==============================  =====================  ==================
Setup, func, SS                 +7.7                   +2.7
Hold, SS                        +3.6                   -1.4
Hold, FF                        +3.9                   -1.1
==============================  =====================  ==================

The 5 ps that each check gains fall on port 0's write data (``wd_in[14]`` and ``wd_in[2]``), which the global
routing stage's hold repair takes up with the rest.

Global routing TR18 with the fence adjustments
==============================================

DR17 had found 80% of TR17's detailed-routing markers in port 2's fence and 11% in port 1's, on M2 to M5. The
global-routing stage now keeps part of those layers free over the two fences (``GRT_FENCES``,
``GRT_FENCE_LAYERS``, ``GRT_FENCE_ADJUSTMENT`` = 0.4 in ``flow/nfhd_top/grt.mk``), so that the beats that cross
them take the layers above, and clears the tree's rule only on the SRAM pin nets (4 nets, where all 52 SRAM clock
nets lost it before).

- The first form took each fence from its SRAM's edge to the partitions' edges. The router then printed GRT-0114
  (``Underflow in reduce: cap, reducedCap: 0, 65533``) for the gcells that the SRAM and the partitions block,
  whose zero capacity the region adjustment wrapped round, and its resource table read M2 to M5 at ten times
  their resources (-929% on M2). That run and its scratch twin without resistance-aware layers were stopped in
  their 27th overflow iteration.
- With the fence areas 4.5 um clear of the SRAM and the partitions (``GRT_FENCE_INSET``), a trial session read
  M2 to M5 derated by 22.8, 24.2, 22.1 and 21.4% against 18.1, 18.9, 17.0 and 17.2% without the fences, and no
  GRT-0114.

TR18 (``make LEVEL=nfhd_top global_route``, seven threads) then ran the stage on TC21. Its first route was still
removing overflow at its 36th extra iteration after 95 minutes, each iteration taking two to four minutes, where
TR17's first route on TC19 ended after 22 in 10 minutes. A scratch twin without resistance-aware layers (TR18b)
kept pace with it iteration for iteration and was stopped, since the two differ only after the overflow is gone.
A scratch run without the fence adjustments (TR18c, seven threads) started 50 minutes later on the same tree and
was at its 43rd extra iteration after 40 minutes, so TC21's placement needs more overflow iterations than TC19's
with or without the fences, and the fences slow each iteration.

Open at the end of the pass
===========================

- Both runs were stopped in their first routes, TR18 at its 45th extra iteration after 2 h 15 min and TR18c at
  its 64th after 80 minutes, neither converging. The next run starts from the cause of TC21's added congestion
  (its 1,101 hold buffers and the placement against TC19's), read from a congestion map, before routing again.
- So the top has no repaired global route
  and no detailed route on the eleventh pass's RTL, and no sign-off run or flat timing on a new top layout. The
  top's figures remain TS2 on TR8 (fifth pass) and TS1.
- Whether the fence adjustments bring the detailed router's markers in port 2's and port 1's fences down is
  therefore not known. The next run judges TR18 against TR18c at the router's first iterations (DR17: 79,906 and
  52,385).
- TC21's tree reads 44 ps worse setup than TC19's on the same scripts, with 1,101 hold buffers against 631, and
  the paths from the ``clk`` reset synchronizer to port 3's rx FIFO carry 148 ps of hold buffers.
