.. ============================================================================
.. ninth_pass.rst - what the top's route after repair changes, and a second repair
.. ============================================================================

=======================================================================
Ninth pass: what the top's route after repair changes, second repair
=======================================================================

.. sectnum::

The ninth pass began with the build folder of the eighth (partition of run S5, top at tree run TC19 and global
routing TR12, not routed in detail). It compared TR12's routes net by net with those that its repair had timed,
and tried three changes to the top's global-routing stage on TC19's tree. Figures are flow figures unless a
sign-off run is named. Scratch runs wrote to a folder of their own with the scripts of the working tree and the
settings named, from TC19's tree (``build/flow/nfhd_top/4_cts.odb``), at seven threads each.

What TR12's route after repair changed
======================================

The global-routing stage routes the tree's database, repairs on the route's parasitics and legalizes, writes
``5_1_repaired.odb`` and routes every net again (``GRT_REROUTE = full``). During repair the resizer routes each
net that it changes on its own, so the repaired database holds a route of every net: the first route with
repair's changes. A scratch script (one thread) read every net's guides from both databases of TR12 and summed
the longer side of each guide box:

=========================================  ==================  ==================
Figure                                     ``5_1_repaired``    ``5_1_global_route``
=========================================  ==================  ==================
Nets                                       64,263              64,263
Guide span, all nets (um)                  1,215,066           1,279,704
Setup, func mode, on its own routes (ps)   -33.7 (repair)      -269.1
=========================================  ==================  ==================

The route after repair adds 64,638 um over the nets common to both, 5%, but not evenly: the largest increases are
200 to 280 um on single nets. Among them are port 2's slot registers into the SRAM write path (HPWL 22 to 27 um,
29 to 83 um of guides on the first route, 229 to 330 um on the second), read data of ports 0, 2 and 3's SRAMs
towards the aligner, and the input buffers from the west edge. The guides of ``g_port[2].u_align_buffer/_01241_``
(slot 3's ``beat[68]`` to the next register's SI pin and to a gate 14 um east and 10 um north) show the detour:
from the register at x = 156.2 um the route climbs north on M5 and M6 over port 2's SRAM (x = 134 to 150 um) to
y = 205 um, above the SRAM and the fence, runs east along the fence's north edge on M2 and M4 to x = 177 um and
south along its east edge on M3, 114 guides against 21 on the first route, where its ends lie 14 um apart in x
and 10 um in y inside the fence.

The fences that the detours avoid carry the read data of two ports across their width. Counted from the nets'
bounding boxes in TR12, 802 nets span port 2's fence from west to east (269 from port 0's alignment buffer, 256
from port 2's), and 806 span port 1's (266 from port 3's, 257 from port 1's), in fences 23.5 to 26.5 um wide and
99.4 um high, with three horizontal routing layers (M2, M4, M6) over the cells and the same three over the SRAMs
that the data leave. M8 would add horizontal room, but the requirements hold signals to M1 to M7.

TR12's worst path on its own route (scratch timing run, four threads, global-route parasitics at SS and FF) runs
from port 2's source select register through repair's buffer tree into 59 loads on one net
(``g_port[2].u_align_buffer/net2510``), where 169.2 ps of wire and 509.1 ps of slew at its far load give
-269.1 ps into SRAM write input ``wd_in[5]``; 114 of the first 300 failing endpoints are SRAM write inputs of ports
0 and 2.

Two more things happened between repair and the route after it, read in TR12's log:

- Legalization after repair moved 750 cells out of the fences, by up to 23.0 um (17,312.8 um in all). Repair's
  buffers that carry no fenced unit's name join no fence, and the stage's legalization (``flow/nfhd_top/stage.tcl``) moves every such cell in a fence to the nearest point outside it,
  away from the route that repair timed.
- Hold repair began at -71.5 ps on 2,421 endpoints under its 15 ps margin and ended at -24.3 ps on 28, having
  inserted 4 buffers (RSZ-0064); the slew and setup repair before it had met most of those endpoints. On the
  first route without repair (scratch, one thread) 465 endpoints missed hold: 148 on the aligner's overflow
  registers, 135 on the slot registers, 92 on the aligner's output queue and 45 on the record registers, 398 of
  them D pins and 23 SI pins. Hold repair alone on that route, in a session of its own (scratch, one thread),
  inserted 1,970 buffers and ended at +15.0 ps, with the pin bands' blockages and without them alike, so the
  bands do not stop hold repair.

Changes tried in the global-routing stage
=========================================

These changes went into ``flow/nfhd_top/grt_stage.tcl`` as settings of their own (all off in ``grt.mk``), and scratch runs tried them on
TC19's tree:

=========================  =========================================================================================
Setting                    What it does
=========================  =========================================================================================
``GRT_SECOND_REPAIR``      after the route after repair, repair slew, setup and hold once more on that route's
                           parasitics in the same session, legalize, and route the changed nets incrementally
``GRT_SECOND_HOLD``        0 leaves hold repair out of the second repair
``GRT_SECOND_REROUTE``     ``full`` routes every net once more after the second repair's legalization, instead of
                           the changed nets alone
``GRT_SECOND_BUFFERING``   0 repairs setup in the second repair by sizing alone (no slew repair, no new cells)
``GRT_SECOND_LOCK``        1 holds the cells that the second repair left unchanged during its legalization
``GRT_HOLD_ALLOW_SETUP``   hold repair with ``-allow_setup_violations``
(fence join, withdrawn)    before legalization, each cell without a fence that stands in a fence joins it
=========================  =========================================================================================

- The fence join found no such cell after any repair step (scratch runs from TC19, seven threads): no cell
  without a fence stood in a fence. The 750 cells that legalization moves are thus
  cells over or beside the SRAMs and partitions (inside their halos) or in the pin bands' SRAM side, which the
  stage moves to the nearest free point. The join was taken out again.
- With ``GRT_HOLD_ALLOW_SETUP`` the first repair of TR14 (below) repeated TR12's figure for figure (4 hold buffers,
  -24.3 ps), so the setting made no difference there.
- TR14 (scratch, seven threads, ``GRT_SECOND_REPAIR``, ``GRT_HOLD_ALLOW_SETUP``, full route after repair) routed
  TR12's repaired database again without overflow to 988,985 um (TR12 at fourteen threads: 991,403 um) and read
  -191.1 ps of setup and -53.6 ps of hold on it (TR12: -269.1 and -62.6 ps). The second repair's slew pass
  inserted 420 buffers in 188 nets and took setup to -114.3 ps; setup repair then stopped the router with
  GRT-0228 (horizontal edge usage at 65,535, over its limit of 3,300): the stage had begun an incremental route
  around the repair, while repair routes the nets that it changes itself. The second repair now begins the
  incremental route only around legalization, as the stock flow does.
- TR15 (scratch, seven threads, the same with the incremental route after repair) was stopped before its second
  repair, which had the same fault.

Second repair from TR12's repaired database
===========================================

To save the first route and the first repair, three scratch runs started from TR12's repaired and legalized
database (``5_1_repaired.odb``) with a stage script of their own that routes every net again and then does what
``grt_stage.tcl`` does after that route, with ``GRT_SECOND_REPAIR`` set: TR14b at fourteen threads, TR14c at
twelve with ``GRT_SECOND_HOLD = 0`` (no hold repair in the second repair), and TR14d at ten with
``GRT_SECOND_HOLD = 0`` and ``GRT_SECOND_REROUTE = full`` (every net routed once more after the second repair's
legalization). Their routes after repair came out alike at ten, twelve and fourteen threads, so the figures up to
the second repair's legalization are common to all three:

==============================================  ==================  ==========================================
Step                                            Setup, func (ps)    Hold (ps)
==============================================  ==================  ==========================================
Repair on the first route (TR12)                -33.7               -24.3
Route after repair, every net, new session      -179.9 (TNS         -58.5 (TNS -9.21 ns)
(0 overflow, 975,417 um)                        -17.89 ns)
Second repair: slew (322 buffers in 139 nets)   -114.3 at the
                                                start of setup
                                                repair
Second repair: setup (44 buffers, 169 resized)  +7.3 (4 endpoints
                                                under the margin)
Second repair: hold (TR14b)                     \-                  2,484 endpoints under 15 ps at its start;
                                                                    still repairing after more than 2 h 50 min
                                                                    (one thread), stopped
Legalization (TR14c, TR14d)                     \-                  262 cells moved out of the fences and
                                                                    macros, by up to 19.3 um (4,611.7 um)
Incremental route of the changed nets (TR14c)   -149.7 (TNS         -53.5 (TNS -17.10 ns); the route took
                                                -10.94 ns)          about 35 minutes in
                                                                    ``FastRouteCore::mazeRouteMSMD`` (stack
                                                                    read with gdb) and ended
Every net again (TR14d)                         \-                  no end in 30 overflow iterations; the
                                                                    router took the tree's rule off port 2's
                                                                    record 22 and then record 16 clock nets
                                                                    and began 30 more each (GRT-0273);
                                                                    stopped in its third round
==============================================  ==================  ==========================================

TR14c's worst path on its own routes (scratch timing run, eight threads) starts at port 2's ``part_ready``
register: its inverter ``_06798_`` (INVx4, at x = 169.2 um in port 2's fence) drives ``out_ready[2]``, a net of
148 um HPWL to ``u_part2``'s pin at x = 60.9 um and to a slew buffer that the second repair put beside it; on
that net 220.5 ps of wire and 679.7 ps of slew give -149.7 ps at the register's own D input. The net kept its
three pins through every route, with 19 guides (147.6 um of guide span) on TR12's first route, 51 (177.3 um) on
TR12's route after repair and 134 on TR14c's incremental route, after legalization had moved its driver by
0.5 um.

A fourth run, TR14e (fourteen threads, ``GRT_SECOND_HOLD = 0``, ``GRT_SECOND_BUFFERING = 0``), repaired setup on
the same route after repair by sizing alone: 565 cells resized (403 of them to a faster threshold voltage) and 63
pin swaps took setup from -179.9 to -100.0 ps; legalization then moved cells by 3.1 um at most (450.5 um in all),
and the incremental route after it ended within ten minutes. On that route setup read -129.3 ps (TNS -6.03 ns)
and hold -152.4 ps with a TNS of -179.9 ns, against -58.5 ps and -9.21 ns before the second repair. Its worst hold
path (scratch timing run, eight threads) ends at port 1's slot 4 register ``beat[256]``, launched by ``u_part1``:
on the capture side the tree net ``clknet_2_3__f_clk`` (23 loads, 61.6 fF) reads 117.4 ps of wire and 360.8 ps of
slew into ``clkbuf_leaf_20_clk``, the leaf ahead of that slot's clock gate, so the capture clock arrives at
891.2 ps at SS. Whether that net was routed again after the legalization, or only its estimate changed, was not
read.

A fifth run, TR14f (fourteen threads, ``GRT_SECOND_HOLD = 0``, ``GRT_SECOND_LOCK = 1``), held every cell that
the second repair had left unchanged (61,448) during its legalization, as the ECO stage does: only the 506 new and
resized cells moved (127 of them out of the SRAMs, partitions and halos, by up to 24.2 um), and the incremental
route after it ended within minutes. On that route setup read -142.6 ps (TNS -4.58 ns, against -10.94 ns in
TR14c) and hold -58.5 ps (TNS -9.24 ns), the hold of the route before the second repair: with the unchanged cells
held, hold did not move, where TR14e, whose legalization moved cells freely, lost it behind a tree net. Setup still lost
150 ps between the repair's view and the route after legalization. Its worst path (scratch timing run, twelve
threads) runs from the strip register ``cfg_addr_pin[10]`` (SDFHx1, 287.5 ps of slew on 22.0 fF at its output)
through an inverter and two of the second repair's buffers, with 72.4 and 50.8 ps of wire ahead of them, into
``u_settings``' ``align_timeout`` registers (-142.6 ps).

(The sessions of TR14c and TR14f ended with a Tcl error, ``invalid command name "nfo"`` and ``"turn"``, after
their figures and after they had written their databases; the stage wrapper had been edited while they ran, and
the errors were not traced further.)

A second repair thus meets setup on the route after repair with few changes (366 buffers, against 1,412 in the
first repair), but its gain does not survive the step after it: legalization moves 262 of repair's cells out of
the SRAMs, partitions and halos, up to 19.3 um, and the incremental route of the changed nets then reads
-149.7 ps, as TR12i's read -477.8 ps after the first repair. A full route after it does not converge, as in the
seventh pass. Hold repair on the route after repair did not end in almost three hours: on TR12's route the worst
hold path, ``u_part1`` to ``stat_count_pin[24]``, read 57.3 ps of wire ahead of its capture leaf buffer and
82.1 ps on the root net to the partitions' feed (OW-26). The second repair therefore stays off in
``flow/nfhd_top/grt.mk`` (``GRT_SECOND_REPAIR = 0``).

Where the top stands
====================

The build folder holds TC19's tree stage output, made again by ``make LEVEL=nfhd_top cts`` at fourteen threads
in this pass for the settings committed since (setup -29.3 ps, hold +12.9 ps, the same figures and file size as
TC19), and TR12's global-routing databases, whose stamp the changed ``grt.mk`` and ``grt_stage.tcl`` make stale.
No top layout of the sixth to ninth passes is routed in detail, and no sign-off run of the top was made in this
pass; its sign-off figures remain those of TS1 (full) and TS2 (partial, on TR8).

What this pass established, for the next:

- The full route after repair is deterministic in a session of its own (975,417 um at ten, twelve and fourteen
  threads) and differs from the route in the stage's own session (991,403 um), so a stage that writes the
  repaired database can hand it to a second session.
- Setup after the route after repair is repairable in one more pass (+7.3 ps on that route), but each repair
  puts buffers over the SRAMs and partitions, and legalization moves them up to 19 to 23 um away from the routes
  that repair timed; the route after that legalization loses the gain (-149.7 ps). By sizing alone the second
  repair moves almost nothing (3.1 um at most), but reaches only -100.0 ps and leaves -129.3 ps and far worse
  hold after the route (TR14e).
- Hold repair on global-route parasitics with thousands of endpoints does not end in hours, and full routes
  after a repair do not converge in 30 iterations; both lie where the tree nets and the read data cross the SRAM
  pairs and the port fences (OW-26, section 1).
- Candidate next steps, none run yet: buffers that repair may place only where cells may stand (or a repair
  pass after legalization that sizes without buffering); hold repaired on the routed database in the ECO stage;
  and a floorplan in which ports 0 and 3's read data do not cross another port's fence.
