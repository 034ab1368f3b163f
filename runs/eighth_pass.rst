.. ============================================================================
.. eighth_pass.rst - the top's SRAM pin bands and the route after repair
.. ============================================================================

==========================================================
Eighth pass: the top's SRAM pin bands, route after repair
==========================================================

.. sectnum::

The eighth pass began with the build folder of the seventh (partition of run S5, top at tree run TC17, global
routing TR10 not routed in detail). It read why the top's route after repair detours, kept cells out of a band
beside each alignment SRAM's pin edge, and ran the top again from its macro placement. Figures are flow figures
unless a sign-off run is named. Scratch runs wrote to a folder of their own with the committed scripts and the
settings named.

Why the route after repair detours
==================================

Scratch runs TR10r2 and TR10r3 of the seventh pass routed TR10's repaired database (``5_1_repaired.odb``) again
in a session of their own, at layer adjustments of 0.10 and 0.05, without overflow, and read -417.5 and -391.2 ps
of setup. Their worst path runs from ``cfg_valid_pin[1]`` through an inverter of 541 ps into ``u_settings``, and
their slew violators are strip nets of ``cfg_*_pin`` and ``stat_count_pin``, equalizer output buffers and port 1's
slot registers. The guides that each route left in the database were read for these nets (scratch script, one
thread):

=================  ==========  ======================================  ========================================
Net                HPWL (um)   TR10's first route (before repair)      TR10r2 (route after repair, 0.10)
=================  ==========  ======================================  ========================================
``_0018_``         82.9        24 guides, M1 to M5                     153 guides, M1 to M7: south along port
                                                                       1's fence to y = 107.7 um, below the
                                                                       SRAM, north over it on M5 to M7 and back
                                                                       west to its pin at x = 266.2 um
``_0273_``         84.4        13 guides, M1 to M6                     (not read)
=================  ==========  ======================================  ========================================

``_0018_`` has a pin at the north-west corner of port 1's SRAM (x = 266.2 um, y = 203 um): it ends in the channel
between the SRAM and ``u_part1``, where the strip registers of ``u_part1``'s ``cfg`` and ``stat`` pins stand
(``cfg_addr_pin[6..11]``, ``cfg_data_pin[16..31]``, ``stat_count_pin[16..31]``, read on TC17's tree). The route
after repair could not reach that corner from the west and went round the SRAM. The overflow of TR10's own route
after repair has the same place: of the 86 entries of its congestion report (147 overflow in all; 67 horizontal,
19 vertical), 79 lie at x 260 to 280 um and y 180 to 220 um, and the first entries are horizontal, in the SRAM's first gcell column (x 267.3 to
267.9 um), among nets of ``out_data`` (the equalizer outputs, crossing the pair to the die's east edge), port 1's
SRAM pin nets and its slot nets. The first route of the same placement needs 19 extra iterations to end without
overflow, so the SRAM pin edges were at capacity before repair; the repair's 2,770 cells, 148 of them in that
area, push them over.

SRAM pin bands
==============

Each SRAM has its 524 signal pins on one edge (M4), and the port fence reached the SRAM's halo (1.08 um), so the
slot registers and their repair buffers stood beside the pins and took the M1 to M3 resources that the pins'
nets need to leave the edge. A band of ``RAM_PIN_BAND`` (3 um) beside each SRAM's pin edge, over the strip's
height, now holds no cells (``flow/nfhd_top/stage.tcl``, ``flow/nfhd_top/config.mk``):

- First form, in the macro stage (commit 4777744): the port fence ended 3 um from the SRAM and a placement blockage
  covered the band. The global placer pads every cell by a site on each side and read port 1's fence at 110%
  (GPL-0301, stopped); with the fence at the halo it reads 97%.
- A placement blockage over the end caps that the tap stage puts at the rows' ends beside the SRAM's halo fails
  ``check_placement`` (DPL-0004 on 1,280 end caps, scratch trial on TR10's database); the band stops two end-cap
  widths short of the halo.
- The legalizer placed fenced cells on their fence's sites under the blockage (2,195 cells in the bands after the
  place stage, scratch trial); each fence beside a band now ends at it, by making the region again with the
  narrower box, when the band is made at the first legalization. A cell moved out of a fence into the columns of
  end caps could not be legalized (DPL-0036 on 10 cells); the eviction of unfenced cells treats the band and the
  end-cap column as blocked.

The place stage on TC18's global placement (scratch, three threads) then left no cell in a band and read -52.0 ps of
setup in ``func`` on placement estimates, as T12.

Trial TR10b (scratch, six threads) put the same bands into TR10's repaired database: 2,678 cells moved out of them,
legalization by 0.7 um on average and 18.0 um at most (HPWL +6%), and a full route of every net. It was still in
overflow at its 15th extra iteration after 18 minutes, and was stopped to free its threads for the run from the
macros; the bands there came after placement, repair and legalization had filled the fences' edges.

Top run TR12 from the macros
============================

``make LEVEL=nfhd_top global_route`` at fourteen threads (commit 863557a with the bands, TC18's chain settings in
``backend.mk``) ran the top from its macro stage. Global placement wrote TC18's database again (the bands come at the
first legalization); the place stage then left no cell in a band and read -52.0 ps in ``func``. The chains came out
at 4,276, 4,267 and 4,276 flops on ``clk`` and 2,482 on ``mac_clk``.

============================================  =================================================
Stage                                         TR12 (TC19's tree)
============================================  =================================================
tree: hold buffers (two repair calls)         519 and 112 (TC18: 2,047)
tree: setup (func, SS and FF, placement)      -29.3 ps, TNS -99.1 ps (TC18 -21.5, TC17 -80.2)
tree: hold                                    +12.9 ps
first route                                   0 overflow after 20 extra iterations, 10.6 min,
                                              933,390 um (TR10: 887,903 um)
repair: slew                                  647 violations, 1,308 buffers in 606 nets, 64
                                              resized (TR10: 508, 838, 51)
repair: setup                                 -147.1 to -33.7 ps (``u_aligner/queue_full``),
                                              104 buffers, 279 resized (TR10: -60.5 to -8.1)
repair: hold                                  2,421 endpoints, -71.5 to -24.3 ps on SI pins of
                                              port 2's slots (TR10: 3,861, -38.4 to -0.08)
legalization                                  750 cells moved out of the fences, 23.0 um at most
route after repair (full, 30 iterations)      **0 overflow**, 20.1 min for the stage's routes,
                                              991,403 um
stage figures on that route                   setup -269.1 ps (TNS -20,989 ps), hold -62.6 ps,
                                              313 slew and capacitance violators
============================================  =================================================

The route after repair ended without overflow for the first time (TR10: 147), so the bands removed the
congestion at the SRAM pin edges. It still moved nets that repair had timed: the worst path (-269.1 ps) runs from
``g_port[2].u_align_buffer/source_select[3]`` through ten repair buffers, one of them 242.1 ps on ``net2510`` (60
pins, HPWL 48.5 um, 232 guides), and a NAND2 of 171.8 ps into the SRAM's ``wd_in[5]`` on ``source_beat[5]`` (HPWL
45.1 um, 84 guides on M1 to M7). Port 2's NAND stands 24 um from its SRAM pin, on the far side of its fence, where
the other ports' stand 6 to 8 um from theirs (9 guides each).

Hold after the tree
===================

Repair at the stage found 2,421 hold endpoints at -71.5 ps where the tree had left +12.9 ps. Scratch run TR12h
(eight threads) timed TC19's tree on placement estimates and again after a first global route, at FF:

==============================================================  ===========  ===========
``g_port[3].u_align_buffer/g_slot[3].beat[99]`` SI, from         placement    first route
``g_record[8].word[7]``
==============================================================  ===========  ===========
launch clock at the register                                     350.9 ps     370.6 ps
capture clock at the register                                    384.4 ps     477.1 ps
of it, ``g_slot[3].u_gate/clkdly_gate_424487`` (BUFx4)           45.5 ps      102.5 ps
hold slack                                                       +24.5 ps     -45.6 ps
==============================================================  ===========  ===========

The delay buffer ahead of port 3's slot 3 gate takes its clock from ``clknet_leaf_24_clk``, whose driver
``clkbuf_leaf_24_clk`` stands at x = 263.4 um, west of the column's SRAM pair, and whose loads are that buffer at
x = 349.5 um, east of the pair, and a delay buffer of port 1 at x = 263.2 um: 101.5 um of HPWL across both SRAMs,
routed with 52 guides on M1 to M6. ``clknet_2_3__leaf_clk`` likewise runs from x = 263.2 um to port 3's record gates
at x = 347 to 351 um (HPWL 142.7 um, 132 guides). The tree builder clusters sinks across the SRAM pair and
legalization then puts the buffer on one side of it; the estimate of such a net on placement (M5's resistance along
its Steiner tree) is short of its route over and around the SRAMs by the difference above. The hold that the tree
stage repaired on placement estimates is then lost on these branches, and repair at global routing meets it on SI
pins of ports 2 and 3 (of the 20 worst hold endpoints after the first route, 13 are port 2's and 7 port 3's, all
but one on slot registers). This is a cause for the next tree run: no tree net across an SRAM pair. Two kinds were seen: a gate that the
tree stage moved up to a net driven from the far side (port 3's record gate 8, launch side above, 19.7 ps later),
and a leaf net that the tree builder itself drew across the pair (``clknet_leaf_24_clk``, capture side, 92.7 ps
later). The first is limited below (TC20); the second is not yet handled.

Routes of TR12's repaired database
==================================

========  ===========================================================  ==========================================
Run       Route of ``5_1_repaired.odb`` (TR12)                         Result
========  ===========================================================  ==========================================
TR12      in the stage: every net, 30 overflow iterations, placement   0 overflow, 991,403 um; setup -269.1 ps,
          estimates, no critical-net ordering (863557a)                hold -62.6 ps
TR12c     a session of its own, six threads: every net, 20% of the     0 overflow after 30 iterations, 991,858
          nets routed first by their slack on placement estimates      um; setup -270.9 ps (TNS -27,992 ps), hold
          (``-critical_nets_percentage 20``; scratch)                  -73.6 ps
TR12i     a stage of its own from TC19's tree (scratch, eight          setup -477.8 ps (TNS -53,614 ps), hold
          threads, ``GRT_REROUTE=incremental``): first route and       -153.7 ps; first route and repair as
          repair as TR12, then the changed nets only, as the stock     TR12's (933,390 um, 2,421 hold
          flow                                                         endpoints); the incremental route ended
                                                                       within 14 minutes
========  ===========================================================  ==========================================

TR12c's worst path is TR12's again, ending at ``wd_in[15]`` instead of ``wd_in[5]``: 200.4 ps through the buffer on
``net2510`` and 198.5 ps in the NAND2 that drives the SRAM pin, with 127.2 ps of wire to it. Routing the critical
nets first does not keep the nets that repair timed on their first routes; a full route after repair gives each
net a new route, and some of those are far longer than the first. The incremental route after repair (TR12i)
ended this time, unlike TR9's and TR10i's, but its worst path has 793.0 ps of wire from ``u_part1/out_data[166]``
to port 1's slot register, on a net that repair had left unbuffered, and the feed buffer ``clkbuf_feed_clk4442``
reads 201.4 ps: the nets rerouted in it are longer still.

Tree TC20: a reach for the retapped gates
=========================================

The tree stage moves a late gated branch up the tree (``cts_retap.tcl``); in TC19 port 3's record gate 8 moved three
levels up to ``clknet_2_3__leaf_clk``, driven from the far side of the SRAM pair (above). Leaf nets that the tree
builder draws across a pair, as ``clknet_leaf_24_clk``, are not changed by this. A gate now takes no clock
from a driver more than ``CTS_RETAP_REACH`` um from it (``flow/scripts/cts_retap.tcl``; unset, the stage is as
before, and ``flow/nfhd_top/backend.mk`` leaves it unset after TR13 below). Scratch tree TC20 ran the stage with it on TR12's stitched database at six threads
(the build's TC19 ran at fourteen):

=========================================  =====================  =====================
Tree stage                                 TC19                   TC20 (reach 50 um)
=========================================  =====================  =====================
retap moves kept / taken back              129 / 37               30 / 23
gates held by the reach                    \-                     34 (56.8 to 99.8 um)
late branches in the last round            39                     4, and the 34 held
hold buffers (two repair calls)            519 and 112            1,049 and 109
setup (func, SS and FF, placement)         -29.3 ps, TNS -99.1    -19.8 ps, TNS -52.1
hold                                       +12.9 ps               +12.3 ps
=========================================  =====================  =====================

The gates that the reach holds stay later than their clock's median; with no move across a pair their nets keep
the length that placement estimates. Whether the hold that TC19 lost after global routing stays with TC20 is the
measure of trial TR13, the global-routing stage on TC20 (scratch, six threads).

Layout picture
==============

``nfhd_top_tr12_place.png`` shows TR12's repaired and legalized database (``5_1_repaired.odb``), drawn by
``flow/scripts/image.tcl`` and ``image.py`` (the ``image`` target's scripts, with ``IMAGE_STAGE`` pointed at that
database in a folder of its own). The bands show as white columns between each SRAM's pin edge and its port fence.
The four port fences read as solid columns of cells beside the bands, while the strip's west end and the column
channel hold few; the fences hold 6,518 cells each in 21.6 to 24.6 um by 99.4 um, and every SRAM pin net, every
slot register and the repair's buffers of a port meet there. Wider port fences, or a routing channel beside the
pins wider than 3 um, are the next floorplan change to weigh; neither has been run.

Runs under way at the end of the pass
=====================================

- TR13 (scratch, six threads, ``GRT_REROUTE=incremental``), the global-routing stage on TC20: its first route ended
  without overflow after 45 extra iterations (TR12 on TC19: 20) and 1,003,897 um (TR12: 933,390 um), in 64 minutes
  with other runs on the machine. TC20's tree has 1,158 hold buffers against TC19's 631. Its repair found 731 slew
  violations (1,595 buffers in 689 nets; TR12: 647 and 1,308) and began setup repair at -637.1 ps on
  ``u_part2/stat_sel[0]`` with 589 endpoints (TR12: -147.1 ps, 383), so TC20's first route is worse than TC19's
  before any repair; setup repair ended at -215.4 ps (``g_port[2].u_align_buffer/tail_missing[3]``, 488
  endpoints; TR12: -33.7 ps). The reach limit does not help after global routing in this form, and the top leaves
  it unset. Hold repair then found 5,482 endpoints down to -143.5 ps (``g_port[2].u_align_buffer/g_slot[2].beat[96]``
  D; TR12: 2,421 down to -71.5 ps): with the reach, port 2's slots lose more after global routing, not less. TR13
  was stopped there.
- DR12 (scratch, eight threads), detailed routing of TR12's global route as a routability test of the bands (TR12
  reads -269.1 ps, so it is no candidate for sign-off): its first iteration was at 90% with 56,672 violations
  after about an hour.
