.. ============================================================================
.. sixth_pass.rst - port-register skew, read index copies, tree legalized
.. ============================================================================

===================================================================
Sixth pass: port-register skew, read index copies, tree legalized
===================================================================

.. sectnum::

The sixth pass began with the build folder of the fifth (partition of run S5, top of layout TR8). It read the
top's port-register skew and output setup misses of the partial sign-off run TS2 down to their cause (OW-25),
changed the aligner's read index and the top's tree stage, tried an ECO stage on the routed top, timed the fifth
pass's two layouts flat (run F3, ``runs/flat_timing.rst``), and ran the top again from synthesis. Figures are flow
figures unless a sign-off run is named.

Port registers of the top in TS2
================================

Sign-off's port-skew item names the register furthest from the mean and the count over the limit; its timing
folder lists the port registers (``port_register`` rows of ``timing/func/SS/audit.tsv``) and every clock pin's
arrival (``sink`` rows of ``sta.tsv``). Read together, they gave at SS in the func mode:

=============================================  =====  =================  ============
Port registers of ``clk``                      Count  Arrival (ps)       Over 44.45 ps
=============================================  =====  =================  ============
Aligner output queue (``queue_beat``)          572    609.8 to 632.5     432
``queue_read_index``, ``eq_valid``             2      617.9              2
Queue count and full, ``departed``             4      688.1 to 688.4     0
Status, select and settings registers          22     642.6 to 689.1     0
Scan-out registers of ports 1, 2 and 3         3      639.4 to 781.2     1
=============================================  =====  =================  ============

The mean of all 12,812 register clock pins of ``clk`` was 667.5 ps. It lay 49 ps after the queue because a fifth of
the clock's registers, port 2's alignment buffer, arrived at 752 to 787 ps, 140 ps after port 1's (its slots at
752 to 776 ps, its records at 771 to 787 ps). The alignment buffers' registers are not port registers; they move
the mean.

The same clock paths read at the tree stage's output on placement estimates, on global-route estimates and
extracted (``report_checks`` with the clock expanded, on the databases of TC15 and TR8) gave port 2's slot 0 at
832.7, 875.3 and 823.5 ps and port 1's slot 3 at 708.2, 729.8 and 664.7 ps. The difference between the two ports
was 124 ps on the tree stage's own output, while the stage had measured port 2's slots at 722 to 731 ps against
a target of 708 ps when it aligned them. Between those two points the stage legalizes: the tree builder had put
port 2's branch buffers at the centres of their sinks, over the SRAM pair and inside port 2's fence
(x 151.5 to 178.0 um), and legalization moved ``delaybuf_20``, ``delaybuf_21`` and ``delaybuf_14`` to
x 151.6 to 153.0 um, so that the branch ran from (115.2, 114.2) to (151.6, 154.7), back to (117.2, 200.9) and
again to (153.0, 165.5). Extracted clock wire per um of half-perimeter was 17 to 38 ohm and 0.10 to 0.28 fF on the
longest clock nets, close to the M5 figures that the estimate uses (19.3 ohm, 0.17 fF), so the estimate's
wire model was not the cause.

On ``eq_data``, TS2's worst output path (-35.2 ps) took 78 ps of clock-to-output at ``queue_read_index``, 180 ps
through the index's fanout to 286 selects, 51 ps in the select, 135 ps in two wire buffers across the strip and
108 ps in the output buffer. With the queue clocked at the mean instead of 49 ps early, it would miss by about
85 ps.

Changes
=======

- RTL (commit 9f1db3b): the read index is held in eight flops, each selecting 36 output bits and toggling on its
  own output, so that synthesis keeps all eight (it merges equal flops with a common input, also with ``keep``
  on the register). The bench passes unchanged (16 of 16, latency 20 cycles, 4.264 samples per cycle), and the
  partition's synthesized netlist came out byte for byte as before, so none of its stages ran again.
- Tree stage (``flow/scripts/cts_retap.tcl``, sourced at the start of ``cts_feed.tcl``, top only): the tree is
  legalized before any branch is measured; a gated branch later than its clock's free-register median by more
  than the alignment tolerance takes its clock from the net one level up, at most four levels, and a move that
  does not make the branch earlier is taken back. The early branches get delay buffers as before.
- Global routing (``flow/nfhd_top/grt.mk``, ``grt_stage.tcl``): the repair keeps 15 ps of setup margin.

Top ECO trial TE1
=================

``flow/scripts/eco.tcl`` with ``flow/nfhd_top/eco.mk`` (slew and capacitance margins 15 and 10%, setup margin
10 ps, hold margin 5 ps) ran on TR8's routed database at eight threads. Before its routing it read the extracted
layout at -41.4 ps of setup (TNS -476.3 ps) and -4.5 ps of hold; repair inserted 51 buffers on 41 slew violators,
resized 42 cells and inserted 6 buffers for setup (-29.4 ps left, on ``eq_valid``, which it could not repair),
and 23 hold buffers (+5.0 ps), 119 cells in all, and removed the wires of 258 changed nets. The detailed router
then went over the whole top: its first iteration took 30 minutes and left 3,074 violations, mostly M1 and M2
spacing, and the second had 2,420 left at 60% when the trial was stopped to free its threads. At that pace the
stage would take several hours a run, so the top's fill reads the routed database, as before, and the repair on
global-route parasitics keeps a setup margin instead.

Placement T12 and tree TC16
===========================

With the new RTL the top ran from synthesis (29 s) through placement at seven threads. T12 placed 48,932 logic
cells at 83.6% of the strip's free area and read -52.0 ps of setup (TNS -0.638 ns) on placement estimates, against
-55.3 ps in T11.

The tree stage ran three times on T12:

- First trial: late free-register leaves were moved up as well as gated branches (142 late branches in the first
  of four rounds, 441 moves, 37 buffers removed). The free registers then spread from 574 to 1,018 ps, since a
  leaf moved up comes 30 to 60 ps early and nothing delays it again. Stopped in the gate alignment.
- Second trial: gated branches only (56 late in the first round, 144 moves, 20 still late after four rounds;
  port 2's records moved up three levels). Gates ended 711 to 742 ps against a target of 726.4 ps, but port 3's
  FIFO entries (``mac_clk``) had come later by moving up (481 ps against 388 ps), and the stage stopped when an
  SRAM group's delay chain ended 16.9 ps late after being 16.3 ps early, with 33.2 ps a buffer against a
  tolerance of 16 ps.
- Third run, TC16 (``make LEVEL=nfhd_top cts`` at seven threads, the stage as committed at 0f144e3): 47 late
  branches in the first round; 48 moves kept and 34 taken back, 7 buffers removed, 11 branches late in the last
  round. Port 2's slot gates moved up one level (669 to 633 ps against a target of 633.7 ps). Its record gates
  came later from the next net up (686 to 703 ps and similar) and stayed, so that they end 52 to 81 ps after the
  mean. The block feeds took two delay buffers on the register tree, 120 delay buffers went ahead of clock gates
  and 125 ahead of port-register leaves (most of ``mac_clk``'s), and hold repair inserted 492 and 157 buffers
  (4,486 in TC15).

On the stage's output, with placement estimates at SS, the clock arrivals against the mean of all 12,819 register
clock pins of ``clk`` (729.6 ps) were:

=============================  =====  ========  ==============  ========
Registers                      Count  min (ps)  mean (ps)       max (ps)
=============================  =====  ========  ==============  ========
Aligner output queue           572    -19.7     -2.6            +36.4
Port 0 to 3 slots, by port     5,700  -31.7     -12.7 to -0.3   +21.5
Port 0, 1 and 3 records        2,304  -29.3     -7.4 to +2.2    +15.3
Port 2 records                 768    +51.7     +63.4           +80.5
Other registers                1,951  -43.2     -11.3           +52.2
=============================  =====  ========  ==============  ========

Of the 603 registers that TS2 counted as port registers, with the eight read index copies, one lay more than
44.45 ps from the mean: port 2's scan-out register among its records, at +59.5 ps. In TC15 port 2's slots and
records had stood 80 to 120 ps after the rest on the same estimate.

The stage ended at +13.9 ps of hold and -80.2 ps of setup (TNS -124.6 ps) in the func mode. The worst setup paths
end at the ``scan_out`` ports on the west edge under the func mode's budget of half the period: port 3's record
register that ends chain 18, 340 um east of its port (-80.2 ps), and the ``scan_out`` pins of ``u_part3`` and
``u_part1`` (-21.5 and -15.9 ps).

Global routing TR9a
===================

``make LEVEL=nfhd_top gds`` at fourteen threads routed TC16 globally with no overflow (23.96% use, 854,049 um).
Repair on global-route parasitics buffered 365 nets for slew (635 buffers), took setup from -60.4 to +11.9 ps
against its 15 ps margin (one endpoint left, ``scan_out[15]``), and hold from 3,015 failing endpoints to 16 at
-17.9 ps (slot SI pins of port 2). After the incremental route and legalization (max displacement 19.4 um, 266
cells moved out of fences) the stage read -272.5 ps of setup (TNS -5.35 ns) and -15.9 ps of hold with both
corners loaded. A session with the slow corner alone read the same worst path at -75.0 ps: port 2's source select
to its SRAM's write data, launched at 778.0 ps and captured by the SRAM at 583.1 ps, so that the SRAM's clock led
that register by 195 ps instead of the 80 ps that the tree stage aims at, and one of the select's slew buffers
(``load_slew2569``) took 197.7 ps. The SRAM groups are timed against the free registers' median, and port 2's
source select lies on a late leaf. Detailed routing was stopped at its pin access.

The tree stage now also times each SRAM group against the latest register in the fan-in of its SRAMs' inputs, and
puts delay buffers ahead of a group whose lead exceeds ``CTS_SRAM_LEAD`` by more than the tolerance
(``flow/scripts/cts_ports.tcl``); hold on the write inputs from earlier registers is left to hold repair.

Tree TC17 and global routing TR9
================================

The tree stage ran again on T12 with the SRAM groups timed against their driving registers (commit 17bf42a,
fourteen threads). Up to the SRAM groups it repeated TC16 move for move. The latest register in the fan-in of
each SRAM lay at 776.8 to 780.8 ps, 121 to 147 ps after the group's clocks, and seven delay buffers brought the
leads to 75.2 to 87.6 ps. Hold repair then inserted 1,847 and 172 buffers (649 in TC16), since the write inputs
from the slot registers lost about 50 ps of lead. The stage ended at +14.0 ps of hold and -80.2 ps of setup,
again on ``scan_out[18]`` alone among the worst paths.

Global routing TR9 (fourteen threads) found no overflow (24.91% use). Repair on its parasitics buffered 462 nets
for slew (831 buffers) and took setup from -103.9 ps to -25.6 ps with one endpoint left, ``scan_out[18]``, whose
chain ends on port 3's records 340 um from its pin; port 2's SRAM write data no longer failed. Hold repair took
1,890 failing endpoints to a few SI pins of port 2's slots at -23.1 ps, which it could not repair within its
margin. Legalization afterwards moved cells by up to 16.5 um (362 cells out of fences). The incremental global
route that follows was still in its maze routing of the changed nets 75 minutes later (single-threaded, in
``GlobalRouter::endIncremental`` and ``FastRouteCore::mazeRouteMSMD`` at each look), where TR9a's had taken a
few minutes and the whole first route 2 min 53 s. It was stopped as not converging, and its database was not
written. The top's global-routing wrapper now routes every net again in place of the incremental route
(``flow/nfhd_top/grt_stage.tcl``), which also answers OW-24.

Global routing TR9b
===================

The stage ran again on TC17 with the full route after repair (commit 6dd3732, fourteen threads). Up to the end of
repair it repeated TR9. The second full route, on the repaired and legalized top, then needed extra iterations to
remove overflow, and the estimate reported routes missing to pins of the changed nets (EST-0026, over 1,000
warnings). At extra iteration 19 of 100, 45 minutes into the stage's end, it was stopped to land this pass; its
database was not written. The build folder holds TC17's tree stage output, from which the next run starts global
routing. Before routing it, the chain that ends ``scan_out[18]`` 340 um from its pin and the congestion that repair's
831 slew buffers and the hold buffers add to the strip need their own look.
