.. ============================================================================
.. tenth_pass.rst - the top's global routes with resistance-aware layers
.. ============================================================================

================================================================
Tenth pass: the top's global routes with resistance-aware layers
================================================================

.. sectnum::

The tenth pass began with the build folder of the ninth (partition of run S5, top at tree run TC19 and global
routing TR12, not routed in detail). It routed TR12's repaired database again with two other settings of the
global router, took the better one into the top's global-routing stage and ran the stage again. Figures are flow
figures unless a sign-off run is named; scratch runs wrote to a folder of their own with the scripts of the
working tree, at seven threads each.

The router on TR12's repaired database
======================================

The ninth pass had routed TR12's repaired and legalized database (``5_1_repaired.odb``) again in a session of
its own (TR14b): setup -179.9 ps (TNS -17.89 ns) and hold -58.5 ps on 975,417 um of routes, where repair had
reached -33.7 ps and -24.3 ps on the first route. Its nets that repair had timed came back longer, round the port
fences. Two router settings that no earlier run had used were tried on the same database, with the same layer
adjustments, 30 overflow iterations and no critical-net ordering, each followed by the stage's figures on the
route's parasitics (scratch script, one route and ``estimate_parasitics -global_routing``):

=========================================  ==================  ==================  ==================
Figure                                     TR14b (stock)       TR15b (CUGR)        TR15a (resistance)
=========================================  ==================  ==================  ==================
Router option                              none                ``-use_cugr``       ``-resistance_aware``
Overflow                                   0                   67,713 (27,919      0 (30 + 6 extra
                                                               nets)               iterations)
Wire (um)                                  975,417             1,108,884           970,674
Route time                                 about 20 min        22 s                14 min 56 s
Setup, func mode (ps)                      -179.9              -656.5              -91.6
Setup TNS (ns)                             -17.89              -62.46              -0.47
Hold (ps)                                  -58.5               -108.8              -15.4
Hold TNS (ns)                              \-                  -117.80             -0.56
=========================================  ==================  ==================  ==================

The CUGR router ended its three stages with 27,919 nets in overflow and applied no layer adjustment (``Global
adjustment: 0%``); it is no candidate. The resistance-aware route, FastRoute with layers assigned by resistance
as well as by congestion, cut the setup TNS by a factor of 38 and hold to -15.4 ps, with slightly less wire. Its
last overflow iterations took the tree's double spacing off one clock net (``GRT-0273`` on port 2's slot 2
``slot_clk``). Its worst setup path is an equalizer output, ``eq_subcarrier[8]`` from the read index copy
``queue_read_index[7]``: six of the first repair's slew buffers (185 ps) and one wire buffer with 176.6 ps into
the output buffer, against the output's budget. The same route read 84 slew violators of up to 1,031.6 ps
(``wire4335``), most of them slot register pins of ports 1 to 3 and hold buffers, which a repair on this route
would take first (TR14b: 322 slew buffers in its second repair).

Global routing TR16 with resistance-aware routes
================================================

The stage now passes ``-resistance_aware`` to each of its routes, incremental ones included
(``GRT_RESISTANCE_AWARE`` in ``flow/nfhd_top/grt.mk``, ``grt_stage.tcl``), and the repair on the first route's
parasitics routes its own changes with the same setting. ``make LEVEL=nfhd_top global_route`` (seven threads)
ran the stage on TC19's tree in 30 minutes:

============================================  ================================  ================================
Stage                                         TR12 (eighth pass)                TR16
============================================  ================================  ================================
first route                                   20 extra iterations, 10.6 min,    22 extra iterations, 10.0 min,
                                              933,390 um                        923,349 um
repair: slew                                  647 violations, 1,308 buffers     494 violations, 1,053 buffers
                                              in 606 nets, 64 resized           in 452 nets, 60 resized
repair: setup                                 -147.1 to -33.7 ps, 104 buffers,  -41.5 to +15.0 ps (170
                                              279 resized                       endpoints), 29 buffers, 147
                                                                                resized
repair: hold                                  2,421 endpoints, -71.5 to         722 endpoints, -15.6 to
                                              -24.3 ps                          +15.0 ps, 884 buffers
legalization                                  750 cells moved out of the        641 cells moved out of the
                                              fences, 23.0 um at most           fences, 19.6 um at most
route after repair (full)                     30 iterations, 991,403 um         22 extra iterations, 7.4 min,
                                                                                950,622 um, no overflow
stage figures on that route                   setup -269.1 ps (TNS              setup -110.6 ps (TNS
                                              -20,989 ps), hold -62.6 ps,       -3,030 ps), hold +6.8 ps,
                                              313 slew and capacitance          4 slew violators (hold
                                              violators                         buffers, up to 569.7 ps)
============================================  ================================  ================================

The first route's layers by resistance left repair a quarter of TR12's setup miss and a third of its hold
endpoints, and the route after repair kept hold. A scratch session timed TR16's route at SS and FF on its
parasitics: 160 endpoints of ``clk`` miss setup in the func mode, 40 of them ``eq_data`` outputs (worst
``eq_data[144]``, -110.6 ps), 12 ``u_aligner/port_subcarrier`` registers, three ``scan_out`` ports and about 100
control registers of ports 0 and 3's alignment buffers (``beat_count``, ``record_used``, ``tail_missing``, down
to -45.2 ps). The worst output path spends 276.2 ps in its output buffer ``output376`` (BUFx2); the worst
alignment-buffer paths are port 0's request and grant loop through the aligner, ``head_valid`` out to the
aligner's fence and ``serve_read[0]`` back, with 90.4 ps of wire and 273.1 ps of slew on the way back. No hold
endpoint misses.

A second repair on the resistance-aware route (TR15a's route of TR12's repaired database, scratch run TR15c with
``GRT_SECOND_REPAIR`` and without its hold repair) stopped the router in its first slew repair: ``[ERROR
GRT-0183] Net net15205: heap underflow during 3D maze routing``.

Detailed routing of TR16 (``make LEVEL=nfhd_top route``, eleven threads) started from the stage's database and
was stopped in its second iteration (69,974 violations after the first) when TR17 read better.

The incremental route after repair: TR17
========================================

TR16's route after repair routes every net again, and the nets that repair had timed came back longer: the
2-pin net from the aligner's output multiplexer ``u_aligner/_14356_`` to the output buffer of ``eq_data[144]``
(124 um HPWL) had 15 guides over 136 um in the repaired database and 119 guides over 347 um on the route after
it (scratch script reading every net's guides from both databases). The stage's other route after repair,
the stock incremental route of the nets that repair and legalization changed (``GRT_REROUTE = incremental``),
had read -477.8 ps in TR12i with the stock layers. With resistance-aware routes it ran as TR17 (scratch, four
threads, the committed scripts with ``GRT_REROUTE=incremental`` on make's command line, 37 minutes for the
stage). Up to legalization it repeated TR16 step for step (923,349 um, 1,053 slew buffers, 884 hold buffers,
641 cells moved out of the fences, 19.6 um at most); the incremental route printed no figures of its own. The
stage then read:

============================================  ==================  ==================
Figure on the route after repair              TR16 (full)         TR17 (incremental)
============================================  ==================  ==================
Setup, func mode, SS and FF (ps)              -110.6              -26.9
Setup TNS (ps)                                -3,030.1            -81.1
Hold, flow constraints (ps)                   +6.8                -12.9
Hold TNS (ps)                                 0.0                 -69.6
Slew violators                                4                   14
============================================  ==================  ==================

The 14 slew violators are the wire buffer ``wire4335`` (860.8 ps), nine scan inputs of port 2's slot registers
(up to 727.6 ps) and five hold buffers. ``grt.mk`` now sets the incremental route, and TR17's database was taken
into the build folder with the stage's stamp, since its inputs are the committed files; detailed routing
(``make LEVEL=nfhd_top route``, fourteen threads) started from it.

Detailed routing of TR17
========================

``make LEVEL=nfhd_top route`` (fourteen threads, ``flow/scripts/route.tcl``) read TR17's global route: 806,118 um
of wire and 908,523 vias after its first iteration. The router's violations fell far more slowly than TR8's:

=========  ====================  ====================
Iteration  TR8 (fifth pass)      TR17
=========  ====================  ====================
0          34,031                79,906
1          6,268                 52,385
2          5,249                 51,898
3          506                   46,938 at 70%
=========  ====================  ====================

Each iteration took 20 to 25 minutes. After the first, most violations were end-of-line keep-outs and shorts on
M2 (9,915 and 5,191) and M4 (11,033 and 4,654), then spacing on M3 (2,859) and the cut spacing of V3 and V4
(2,224 and 2,408). The run was stopped in its fourth iteration, at which pace it would not end within the
pass, and routed again in a scratch folder with the router's markers written after every iteration, so that
they can be read by place (scratch run DR17).

A first route with the partition's layer adjustment of 0.3 instead of the top's 0.15, where the first route of
TR17 needs 22 overflow iterations in 10 minutes, was still removing overflow in its 19th iteration after
30 minutes (scratch trial TR17a, four threads) and was stopped: with the whole die at 26% use on TR17's first route (M2 32%, M4 35%), a uniform cut
of every layer's capacity hits the places where the routes crowd.

Where the router's violations stand (DR17)
==========================================

Scratch run DR17 routed TR17's global route again with the router's markers written after each iteration
(``detailed_route -drc_report_iter_step 1``, fourteen threads; the same 79,906 and 52,385 violations after the
first two iterations). A scratch script binned the 36,760 markers of the report after the second iteration
(``route_drc.rpt-1.rpt``) by position:

===========================================================  =======  =====
Place (x in um, in the strip, y 106.92 to 208.44 um)         Markers  Share
===========================================================  =======  =====
Port 2's fence, x 153 to 174 (east of its SRAM's pin band)   29,316   80%
Of it, x 162 to 171                                          22,280   61%
Port 1's fence, x 246 to 261 (west of its SRAM's pin band)   4,149    11%
Elsewhere (aligner, FIFOs, channel, rows by the partitions)  3,295    9%
===========================================================  =======  =====

The markers fill port 2's fence over the whole height of its SRAM (y 114 to 186 um) on M4 (7,204 in x 160 to
180), M2 (5,802), M3 (5,608) and M5 (3,030), and port 1's fence likewise, more thinly. These are the two fences
that the ninth pass found carrying other ports' read data across their width on the way to the aligner (802 and
806 nets), on top of their own slot registers, source select and SRAM pins; port 0's and port 3's fences, on the
outer sides of their pairs, have almost none. The global route holds those fences within its capacity at the
top's layer adjustment of 0.15, but detailed routing cannot realize it there. The next run relieves these two
fences for detailed routing, for example by a region adjustment of the global route's capacity over them or more
room for port 2's fence, and judges it at the router's first iterations against these counts.
