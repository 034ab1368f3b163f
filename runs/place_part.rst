==========================
Partition placement runs
==========================

.. sectnum::

Run P1
======

The first placement of the full partition, on the floorplan of 175.824 x 104.76 um, ended with setup missed at SS.
The flow's report (``build/flow/nfhd_part/logs/place.log``) gave::

    place: func mode, slow corner
    worst slack max -84.7
    tns max -93405.5

The worst path ran from the scoreboard's group-stage entry index (``group_entry``) through five buffers, the
24-way multiplexer of the entries' keep masks, the corner turn's write grant and ``grp_ready``, into the output
enable of the exponent alignment's skid register (``u_align/out_tag``): 910 ps of arrival against 825 ps required.
The keep mask of a group does not change while its entry is open, so the lookup does not belong in the ready path.

Fix and run P2
==============

Commit 2ef2d67 looks the keep mask up as the group loads into the group stage and registers it with the group.
The entry is written at its section's header, at least two cycles before the first group can arrive, so the
registered bit is the same as the one looked up later. All eleven bench runs passed after the change.

Run P2, on the new netlist, reported::

    place: func mode, slow corner
    worst slack max -0.5
    tns max -0.5
    place: L    9523 cells,  27.0%
    place: R   18448 cells,  52.3%
    place: SL   7294 cells,  20.7%
    place: 35265 logic cells, 57.1% utilization

===============  =========  =========
Figure           Run P1     Run P2
===============  =========  =========
WNS (ps)         -84.7      -0.5
TNS (ns)         -93.4      -0.001
Logic cells      38,279     35,265
SLVT share       22.3%      20.7%
Utilization      57%        57.1%
===============  =========  =========

The remaining path runs from the parser's section request into the scoreboard's ``count_duplicate`` counter.

Not checked
===========

Both runs time the ``func`` mode only, with ideal clocks. With the flow's own SDC, where ``scan_en`` is left free
and carries half a period of input delay to every SE pin, WNS is -675 ps. Those paths exist only in the flow's SDC:
sign-off holds ``scan_en`` at 0 in ``func`` and times the ``shift`` mode at 10 ns. Hold, the clock tree and routing
were not run.
