.. ============================================================================
.. twelfth_pass.rst - the top's strip made taller, placed, treed and routed
.. ============================================================================

===================================================================
Twelfth pass: the top's strip made taller, placed, treed and routed
===================================================================

.. sectnum::

The twelfth pass began with the build folder of the eleventh (partition of run S6, top at tree run TC21, whose
global routes TR18 and TR18c had been stopped in their first routes). It read why those routes did not converge,
made the strip between the partition rows taller and ran the top again from synthesis. Figures are flow figures
unless a sign-off run is named.

Why TC21's first route did not converge
=======================================

A scratch session (``grt_diag.tcl``, four threads, not committed) routed TC21's tree with the stage's layer
settings, the SRAM pin nets on the default rule and no fence adjustments, ten overflow iterations at a time and
``-allow_congestion``. After each round of ten the router still had overflow and took the tree's non-default rule
off one net (``GRT-0273 Disabled NDR (to reduce congestion)``), then started again:

- after 10 iterations: ``g_port[3].u_align_buffer/u_align_ram/net_clkbuf_sram_clk_3_5`` (55.1 um HPWL);
- after 20: ``g_port[1].../net_clkbuf_sram_clk_1_5`` (51.7 um);
- after 30: ``g_port[1].../net_clkdly_sramlead_clk_1_2``;

and it was stopped at its 38th iteration. With 100 iterations a round, as the stage runs, each such net costs up
to 100 iterations, which is how TR18 and TR18c ran past 45 and 64. The nets are SRAM clock branches that keep the
tree's double spacing since the eleventh pass's change for issue 24, item 5 (43 to 48 nets, where TC19's route
took it off all 52): they end at the SRAMs' clock pins and delay chains at the SRAMs' corners (y 199 to 203 um in
TC21), in the 8.8 um between the SRAMs and the partitions, where the beats that cross the inner ports' fences run
as well (DR17: 80% of TR17's router markers in port 2's fence).

The strip made taller
=====================

``STRIP_HEIGHT`` is now 120 um (``flow/nfhd_top/config.mk``, commit 1e99819), which the floorplan snaps to
120.96 um (56 rows of 2.16 um): the die is 366.336 x 334.80 um, the SRAMs stand at y 125.42 to 209.42 um with
about 18.5 um above and below them, and the port fences grow with the strip (36 to 41% used by the synthesized
cells, from 43 to 49%; floorplan and macros logs of run T14). The bump array moves up 9.72 um with the die's
centre (``power.sources`` in ``signoff/nfhd_top.toml``; ``make check-bumps`` passes on T14's grid). The change is
a deviation from the plan's strip of about 100 um and is entered in the design review as OW-27.

``make LEVEL=nfhd_top cts NUM_CORES=10`` then ran synthesis to the tree on S6's views:

============================================  ==================  ==================
Figure                                        T13 / TC21          T14 / TC22
============================================  ==================  ==================
Placement: setup, func, SS (ps)               -75.7               -70.3
Placement: TNS (ns)                           -2.00               -1.79
Placement: logic cells, utilization           49,027, 83.6%       49,198, 78.8%
Tree: setup repair, start                     -148.0 ps           -212.9 ps (aligner
                                                                  overflow gate ENA)
Tree: hold repair                             10,101 endpoints    9,043 endpoints to
                                              to -123.2 ps; 699   -137.6 ps (TNS
                                              and 402 buffers,    -66.8 ns); 8,134
                                              margin not reached  and 5 buffers
Tree: setup, func, SS and FF (ps)             -73.3 (TNS -2.75    -0.9 (TNS -0.001
                                              ns)                 ns)
Tree: hold, flow constraints (ps)             -75.1               +12.6
============================================  ==================  ==================

TC21's first hold repair call stopped after 699 buffers with the margin not reached (``RSZ-0064``) and its
second after 402; TC22's first call repaired every endpoint with 8,134 buffers (0.8% of the area), the worst of
them the ``clk`` reset synchronizer's SE pins (-137.6 ps), which no sign-off mode times since both hold
``scan_en``.

Global routing TR19 and TR19b
=============================

TR19 (``make LEVEL=nfhd_top global_route``, seven threads) ran the stage on TC22 with the committed settings of
the eleventh pass, part of M2 to M5 kept free over port 1's and port 2's fences (``GRT_FENCES`` = 1 2). A scratch
twin without them (TR19b, ``GRT_FENCES`` empty, seven threads) started at the same time. Both kept the tree's rule
on 43 SRAM clock nets and took it off the 4 SRAM pin nets.

- TR19's first route was still removing overflow at its 13th extra iteration after 15 minutes and was stopped.
- TR19b's first route ended after two extra iterations with 810,150 um of wire, and the stage ran to its end in
  37 minutes:

============================================  ================================  ================================
Stage                                         TR17 (on TC19, tenth pass)        TR19b (on TC22)
============================================  ================================  ================================
first route                                   22 extra iterations, 10.0 min,    2 extra iterations,
                                              923,349 um                        810,150 um
repair: slew                                  494 violations, 1,053 buffers     216 violations, 336 buffers
                                              in 452 nets                       in 186 nets, 34 resized
repair: setup                                 -41.5 to +15.0 ps                 -35.7 to +15.2 ps (145
                                                                                endpoints), 19 buffers, 98
                                                                                resized
repair: hold                                  722 endpoints to -15.6 ps,        1,112 endpoints to -15.6 ps
                                              884 buffers                       (``addr_in[0]`` of port 0's
                                                                                SRAM), 1,880 buffers
legalization                                  641 cells moved out of the        385 cells moved out of the
                                              fences, 19.6 um at most           fences, 9.8 um at most
stage figures on the incremental route        setup -26.9 ps (TNS -81 ps),      setup +6.5 ps (TNS 0), hold
                                              hold -12.9 ps                     +9.4 ps
============================================  ================================  ================================

``grt.mk`` now leaves ``GRT_FENCES`` empty (commit f6ea3fa), so TR19b's inputs are the committed files; its
database was taken into the build folder with the stage's stamp, and detailed routing (``make LEVEL=nfhd_top
route``, fourteen threads) started from it. The picture ``nfhd_top_tr19b_place.png`` is drawn from TR19b's
database by ``make LEVEL=nfhd_top image IMAGE_STAGE=5_1_global_route``.

Detailed routing of TR19b
=========================

``make LEVEL=nfhd_top route`` (fourteen threads, ``flow/scripts/route.tcl``; a CI run from a clean clone shared
the machine during the first iteration) read TR19b's global route. Its first iteration took 22 min 47 s and left
708,061 um of wire and 831,771 vias:

=========  ====================  ====================  ====================
Iteration  TR8 (fifth pass)      TR17 (tenth pass)     TR19b
=========  ====================  ====================  ====================
0          34,031                79,906                33,283
1          6,268                 52,385                9,033
=========  ====================  ====================  ====================

After the first iteration most violations were end-of-line keep-outs on M2 (6,564) and M4 (2,744), rechecks on M2
and M3 (3,550 and 2,686), shorts on M2, M4 and M6 (1,861, 1,047 and 907) and metal spacing on M3 (1,444).

The run was in its third iteration (2nd optimization) at the landing of the pass and stops with the session, so the
top has no routed database, sign-off run or flat timing from this pass.
