============================
Partition routing runs
============================

.. sectnum::

Global routing
==============

Global routing of run C2's database (``flow/scripts/global_route.tcl``, layer adjustment 0.3 on M2 to M6, clock
nets on M4 to M6) ended without overflow in 41 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              317096        143645           45.30%             0 /  0 /  0
    M3              422793        152808           36.14%             0 /  0 /  0
    M4              316982         99133           31.27%             0 /  0 /  0
    M5              361986         45805           12.65%             0 /  0 /  0
    M6              298128         74355           24.94%             0 /  0 /  0
    Total          1716985        515746           30.04%             0 /  0 /  0

The placer's overflow estimate of 69.1 (run P3) therefore did not show up as routing overflow. Repair on the global
route's parasitics found 658 setup endpoints failing in the func mode, and left 14 of them (WNS -3.3 ps in the
repair's own count) after 481 resizes and 94 buffers. Hold repair with ``scan_en`` free then added 223 buffers.
The stage's figures, at SS and FF together, were:

=======================================  ===========
Figure                                   Value
=======================================  ===========
Setup WNS, func mode                     -20.4 ps
Setup TNS, func mode                     -2.13 ns
Hold WNS, flow constraints               +5.5 ps
Utilization                              59%
Slew violators                           1 (clock pin of ``u_corner_turn/bank_ce[1]``, 324 ps against 320 ps)
=======================================  ===========

The worst setup path runs from the parser's ``sec_stream`` through the scoreboard's header match into the slot maps
(``slot_map_q``), the one-cycle match that the requirements name as a hazard.

Detailed routing
================

Detailed routing (``flow/scripts/route.tcl``, up to 64 iterations, six threads, beside the top's routing and a CI
run) took 28 minutes for its first pass. The violation count fell as follows (``build/flow/nfhd_part/logs/route.log``):

=========  ==========  =================================================
Iteration  Violations  Main kinds
=========  ==========  =================================================
0          14,718      M2 end-of-line keep-out (5,205), M2 recheck and shorts
1          2,738       M2 end-of-line keep-out (1,044)
2          1,980       M2 end-of-line keep-out (747)
3          101
4          20
5          8
6, 7       7           M3 and M4 spacing, end-of-line and shorts, one V3 cut spacing
=========  ==========  =================================================

From iteration 8 the router worked the last seven markers one tile at a time on one thread, about ten minutes an
iteration, and iteration 9 ended with none (``Number of violations = 0``), 1 hour 57 minutes after the start. The
routed length is 300,107 um (M2 68,355, M3 92,760, M4 69,572, M5 26,210, M6 about 43,000), with nothing on M7.

Fill, extraction and views
==========================

The final stage placed 54,036 filler and decap cells. OpenRCX extraction with the platform's rules and the
flow's constraints (``flow/scripts/extract.tcl``) gave:

=======================================  ===========
Figure                                   Value
=======================================  ===========
Setup WNS, func mode (SS and FF)         -30.8 ps
Setup TNS, func mode                     -3.42 ns
Hold WNS, flow constraints               +2.9 ps
Clock insertion at SS, view              422 ps rise, 454 ps fall (early view: 485 and 508)
=======================================  ===========

The worst setup path is the header match into ``slot_map_q`` as at global routing, 10 ps worse with extracted
wires. KLayout streamed ``6_final.gds`` with the platform's layer map (the bank SRAMs have no GDS in the platform
and stay empty cells). The views were written one corner a session from the extracted SPEF (slow, typical,
fast), with the abstract LEF and the netlist. The routed abstract obstructs 0.8 um more at the north edge than the
early one that the top's layout read (``RECT 1.08 0 176.904 106.664`` against ``105.863`` on each layer); the
picture is ``nfhd_part_route.png`` (wires on M4 to M7, cell outlines in blue).
