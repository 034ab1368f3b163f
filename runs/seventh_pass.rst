.. ============================================================================
.. seventh_pass.rst - the top's route after repair, scan chains by their pins
.. ============================================================================

=================================================================
Seventh pass: the top's route after repair, chains by their pins
=================================================================

.. sectnum::

The seventh pass began with the build folder of the sixth (partition of run S5, top at tree run TC17). It took the
top's global routing after repair to an end, ordered the top's own scan chains so that each ends beside its pin,
and routed the top. Figures are flow figures unless a sign-off run is named. Runs of the stage are named TR10 and a
letter; scratch runs wrote to a folder of their own with the committed scripts and the settings named.

Global routing after repair
===========================

The stage routes the top, repairs slew, setup and hold on the route's parasitics, legalizes, and must then route
the nets that repair and legalization changed. In the sixth pass the incremental route of those nets (TR9) and a
full route of every net (TR9b) were both stopped without ending. The runs of this pass all start from TC17's tree
(``build/flow/nfhd_top/4_cts.odb``), at fourteen threads, and repeat each other up to the end of repair: the first
route ends without overflow after 20 extra iterations (8 to 10.5 minutes), repair buffers 462 nets for slew (831
buffers), takes setup from -103.9 to -25.6 ps with ``scan_out[18]`` alone left, and leaves hold at -23.1 ps on 14
SI pins of port 2's slots, where it inserts no buffer. Legalization then moves 362 cells out of the fences, by
16.5 um at most.

=======  ========================================================  ===============================================
Run      Route after repair                                        Result
=======  ========================================================  ===============================================
TR9b     every net, parasitics on global-route estimates           EST-0026 (missing route to pin) from its third
         (sixth pass, commit 6dd3732)                              overflow iteration on; stopped in the 19th
TR10a    every net, parasitics on placement estimates, no          no EST-0026; still in overflow at iteration 52
         critical-net ordering (9fb4ff9)                           of 100, about a minute an iteration and
                                                                   slowing; stopped
TR10i    changed nets only, as the stock flow, parasitics on       still in ``GlobalRouter::endIncremental`` and
         placement estimates (scratch, 41769cc)                    ``FastRouteCore::mazeRouteMSMD`` after 20
                                                                   minutes (stack read with gdb), as TR9; stopped
TR10f    every net, 30 overflow iterations, overflow left to       overflow after 30 iterations; the router took
         detailed routing (scratch, 41769cc)                       the tree's double-spacing rule off port 3's
                                                                   SRAM group net and began 30 more, then port 1's
                                                                   two group nets in turn
=======  ========================================================  ===============================================

TR10a's and TR10f's second routes differ from the first route of the stage only by the repair's 935 buffers, its
resized cells and the legalization, and the first route needs 20 iterations, so the overflow lies where the repair
added cells. TR10f named the nets: the SRAM group nets, which run from a BUFx24 to the clock pins of an SRAM pair
on the SRAMs' west edge, where all the SRAM pins lie (M4), the write inputs' hold buffers stand and the delay
chains ahead of the groups end. The tree gives its nets a rule of double spacing; on these 51 nets, two pins each
and a few um long, it buys nothing. The stage now routes them at the default rule from the start
(``flow/nfhd_top/grt_stage.tcl``, commit 9ef2ca3), routes every net after repair with at most 30 overflow
iterations, and writes the repaired database before that route (``5_1_repaired.odb``), so that the route can be
tried again without the repair.

Global routing TR10
===================

``make LEVEL=nfhd_top gds`` at fourteen threads (commit 9ef2ca3) ran the stage on TC17 with the 51 SRAM clock nets
at the default rule. Scan stitching ran again for its changed script and wrote the same database byte for byte, so
the tree stage did not run again.

- First route: no overflow after 19 extra iterations, 887,903 um, 8 min 33 s.
- Repair: 508 slew violations, 838 buffers in 463 nets; setup from -60.5 ps (TR9 with the tree's rule on the SRAM
  nets: -103.9 ps) to -8.1 ps, on ``scan_out[4]`` and one more endpoint; hold from -38.4 ps on 3,861 endpoints
  (TR9: -47.0 ps on 1,890) to -0.08 ps on one SI pin. With the SRAM clock nets on the default rule the SRAMs'
  write inputs need more hold delay. Legalization moved 428 cells out of the fences, by 20.3 um at most; the stage
  held 63,794 cells against 63,205 in TR9, and 1,105 more ``hold*`` buffers than the tree's output.
- Second route, every net, 30 overflow iterations: 147 overflow left (8 and 6 at most in a gcell), 975,992 um, 14
  min 34 s. The stage's own figures on its routes: setup -688.8 ps (TNS -16.8 ns) and hold -66.5 ps.

Detailed routing was stopped at its start. The second route's congestion report
(``build/flow/nfhd_top/logs/congestion_repair.rpt``) holds 86 gcells with 144 overflow, 141 of it in x = 260 to
280 um, y = 160 to 220 um: the east edge of port 1's fence (x = 242.5 to 266.0 um), where the pins of port 1's SRAM
pair face the fence, just under the pin edge of ``u_part1`` (y = 208.4 um). The repaired database holds 196 of
its ``hold*`` buffers in the 20 um square at (260, 200) um. Port 3's corner (x = 336.8 to 360.3 um) carries the
same structure but did not overflow.

A scratch run (TR10r) read TR10's repaired database (``5_1_repaired.odb``) in a session of its own and routed it
with the stage's settings and 100 overflow iterations, to see whether the second route suffered from the first
route's state in the same session.

TR10r (scratch, fourteen threads, ``make run-tcl`` on commit 9ef2ca3's settings) needed as long as the
stage's second routes: it was still removing overflow at extra iteration 71 of 100, a minute or more an iteration,
when it was stopped to land this pass. The second route's trouble is not the first route's state in the same
session.

Two more scratch runs like TR10r, at seven threads each, routed the same repaired database with the layer
adjustment lowered from 0.15 to 0.10 (TR10r2) and to 0.05 (TR10r3). Both ended without overflow (13 min 48 s and 14 min 5 s;
929,514 and 923,992 um, against 887,903 um for the stage's first route), but read on their own routes -417.5 and
-391.2 ps of setup and -184.0 and -152.8 ps of hold (TNS -110.6 and -81.4 ns), where repair had ended at -8.1 and
-0.08 ps. The timing on a route of the repaired database thus collapses even where the route converges, as on
TR10's own second route (-688.8 ps). Which nets change between the first route and these, the clock nets first,
was not read in this pass; it is the first thing to compare in the next, on these databases, which the build
machine's scratch folders hold and the repository does not.

Trials with fewer repair buffers (TR11a to TR11c)
=================================================

Three scratch runs of the stage on TC17 (commit 973c5eb, four threads each, side by side) asked whether fewer
buffers from repair let the route after it converge. Each changed only the settings named, from the command line:
the slew margin of repair from 25% to 15%, the SRAM clock nets' rule (``GRT_SRAM_RULE``) and the hold margin of the
stage's repair. The tree's output holds 61,024 cells.

=====================================  ==============  ==============  ==============  ==============
Figure                                 TR10            TR11a           TR11b           TR11c
=====================================  ==============  ==============  ==============  ==============
SRAM clock nets                        default rule    tree's rule     default rule    tree's rule
Slew margin, hold margin               25%, 15 ps      15%, 15 ps      15%, 15 ps      15%, 5 ps
Slew buffers (nets)                    838 (463)       514 (289)       562 (311)       514 (289)
Setup, before and after repair (ps)    -60.5, -8.1     -92.1, -25.6    -64.3, -12.7    -92.1, -25.6
Hold endpoints under the margin        3,861           1,890           3,858           355
Hold after repair (ps)                 -0.08           -23.1           -20.1           -23.1
Cells after legalization               63,794          62,889          63,517          62,167
Cells moved out of fences, max move    428, 20.3 um    245, 18.9 um    315, 20.2 um    182, 14.9 um
Route after repair, 30 iterations      147 overflow    not converged   not converged   not converged
=====================================  ==============  ==============  ==============  ==============

None of the three routes after repair converged in its 30 overflow iterations. After each 30 the router took the
double-spacing rule off one more clock net and began 30 more: TR11a off port 1's and then port 3's SRAM group nets
(stopped at iteration 21 of its third round), TR11c off port 3's and then port 1's two group nets (stopped at the
end of its fourth round), and TR11b, whose SRAM nets had the default rule already, off the root net of port 2's
slot 1 gate (stopped at iteration 16 of its second round, by then four minutes an iteration). TR11c added 1,143
cells to the tree's output, against 2,770 in TR10, and failed the same way, so the count of repair's buffers is not
what decides it. All were stopped to land this pass.

Scan chains by their pins
=========================

The top's own chains ended where their clock branches' order ended (``SCAN_ORDER = branch``): the clock's registers
were dealt to chains 16 to 18 by x, so chain 18 took the east third of the strip, and its branch groups were
snaked from west to east. Its last register lay at x = 354.8 um, 355 um from ``scan_out[18]`` on the west edge,
and the func mode's half-period budget on that port failed by 80.2 ps after the tree (TC17) and by 25.6 ps after
repair (TR9).

Scan stitching (``flow/scripts/scan_stitch.tcl``, commit 9fb4ff9) takes two settings for this:

- ``SCAN_SPLIT = y`` deals a clock's registers to its chains by y, so that each chain spans the whole width of the
  strip in a band of its own.
- ``SCAN_ORDER = branch_return`` passes the branch groups at even ranks from the west on the way east and those
  at odd ranks on the way back, so that a chain ends beside the group where it starts.

With both settings off, both levels' stitched databases came out byte for byte as before (compared on the
partition's and the top's placement). A scratch run on the top's placement T12 with both set (TC18, fourteen
threads, the tree stage as committed) gave:

=========  ======  ===================================  ===================================
Chain      Flops   Output buffer, x and y (um), before  Output buffer, x and y (um), TC18
=========  ======  ===================================  ===================================
16         4,276   153.0, 164.7                         12.0, 114.5
17         4,267   249.3, 158.0                         69.0, 143.6
18         4,276   354.8, 202.2                         45.1, 205.7
19         2,482   190.9, 131.8                         29.3, 130.7
=========  ======  ===================================  ===================================

(the ports lie at x = 0, y = 157 to 162 um; chain lengths in flops are those of ``scan_chains.rpt``; before means
TC17's stitching, 4,277, 4,276, 4,266 and 2,482 flops). The tree stage on it inserted 1,862 and 185 hold buffers
(TC17: 1,847 and 172) and ended at +13.7 ps of hold and -21.5 ps of setup in the func mode (TC17: +14.0 and
-80.2 ps). The worst setup paths are now the partitions' scan outputs across the strip to the west edge:
``u_part3`` to ``scan_out[12]`` at -21.5 ps and ``u_part1`` to ``scan_out[4]``. Global routing on TC18 (scratch,
incremental route after repair) repaired setup from -94.0 ps to -34.3 ps on ``scan_out[12]`` with four endpoints
left; it was stopped in its incremental route with the others. The settings are not yet in ``backend.mk``: TR10
routes TC17, and TC18 waits in the scratch folder for the next run from the tree.

Where the top stands
====================

The build folder holds TC17's tree stage output (``build/flow/nfhd_top/4_cts.odb``) and TR10's global-routing
database, whose stamp the later settings of ``grt.mk`` and ``grt_stage.tcl`` have changed, so that the next
``make`` runs the stage again. No top layout of the sixth or seventh pass is routed in detail, and no sign-off run
of the top was made in this pass; the top's sign-off figures remain those of TS1 (full) and TS2 (partial, on TR8).

The route after repair fails where the added cells meet the SRAM pairs' pin edges: the overflow and the router's
rule changes sit at port 1's and port 3's pairs. Port 1's SRAM (R0, pins west) spans x = 267.1 to 300.3 um and
y = 115.7 to 199.7 um; port 1's fence ends 1.1 um west of it (x = 266.0 um), and 8.7 um separate its north edge from
``u_part1`` (y = 208.4 um). Of the 2,771 cells that TR10's repair added (its repaired database against the tree's
output), 148 lie in x = 255 to 280 um, y = 150 to 215 um, the overflow's area: 78 of repair's ``wire`` buffers and
67 ``hold`` buffers; 61 of the 148 stand in the channel above the SRAM (y over 199.7 um). The stage's legalization moves every cell that is not a fence member out of the fences and
the SRAMs to the nearest point outside both (``flow/nfhd_top/stage.tcl``); whether it puts repair's buffers into
that gap and channel, and which nets they serve, was not measured in this pass. The next look is there: the added
cells near each pair's pins and in the channel above it, before and after legalization, and whether room there (a
wider gap between fence and SRAM, or a soft blockage that keeps placement's own cells out of the channel) lets the
second route converge as the first does.
The scan chain settings of TC18 go into ``backend.mk`` with the next run from the tree.
