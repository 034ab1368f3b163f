.. ============================================================================
.. fourteenth_pass.rst - full sign-off of the routed top, flat timing, top ECO
.. ============================================================================

=====================================================================
Fourteenth pass: the routed top signed off, flat timing and its ECO
=====================================================================

.. sectnum::

The fourteenth pass began with the build folder of the thirteenth: the partition of sign-off run S6 and the top
routed in detail (TR19b, 0 router violations) and written to GDS. Every stage stamp of both levels was made again
from the checkout and none had changed, so no stage ran again before the runs below.

Full sign-off TS4 on TR19b
==========================

``signoff run signoff/nfhd_top.toml -j 8 --record`` ran on TR19b's final database and GDS (about 40 minutes,
most of it in ``drc``). Verdict SIGNOFF FAIL, for two reasons only: eight pending rows under which nothing fails
any more, and ``levels``, which found no run of the partition under ``build/signoff``. The checks:

==============  ======  ====================================================================================
Check           Result  Figure or reason
==============  ======  ====================================================================================
drc             row*    0 judged markers on 252 of the die's 1,258 windows (the deck's draw); the rows
                        ``M6.W.2`` and ``V7.M7.EN.1`` of TS1 (245 markers in the grid's via stacks) have
                        nothing left under them
lvs             pass    metal and vias traced to the cells' pins (the kit has no device deck)
power           row*    68.0 mW at TT on the workload (49.1 mW of it in the SRAMs and partitions' views),
                        which no longer hangs from an all-zero start (OW-12, RTL commit 1be7209)
ir              row*    1.33% on VSS and 1.25% on VDD (9.3 and 8.8 mV) against 2.2%, at port 1's alignment
                        SRAM
gatesim         row*    every run, also on the synthesized netlist
rtl, macros     row*    the recoded ``read_state`` and the partition's early LEF are gone
slack           open    setup -37.0 ps at SS in the func mode, 15 of 16,848 endpoints (port 1's alignment
                        buffer, ``head_next_index`` to ``head_missing``); hold -2.7 ps at SS and -1.7 ps at
                        FF on up to 2 endpoints (``u_part0/out_data[204]`` to port 0's slot 3), as TS3
clocks          open    port skew 69.7 ps against 44.45 ps, 2 of 610 port registers (port 0's record word 1,
                        which ends a scan chain, at 716.8 ps against the mean of 647.1 ps)
electrical      open    3 pins up to 333.6 ps of slew against 320 ps (``output568/A``, ``output512/A``,
                        and, by the ECO stage's extraction, ``output370/A``)
mutants         pass    90% (27 of 30), control 90%
levels          fail    no run of the partition's under ``build/signoff``; with S6r's folder linked there,
                        ``--only levels`` reads it as OPEN (the partition's mutant row)
record          row*    24 figures written to ``runs/signoff.csv``
==============  ======  ====================================================================================

\* Every item of the design passed; the check failed on its pending row, under which nothing fails any more.

The own check ``make check-ir`` on S6r and TS4 adds the two levels' drops: 1.648% on VDD and 1.731% on VSS against
3%, and passes. ``signoff/pending`` loses the eight rows and ``check_ir``.

Flat timing F4
==============

Flat timing and boundary skew on S6 and TS3 (the same layout, TR19b) are recorded in ``runs/flat_timing.rst``
(run F4): setup -31.5 ps on ``status_select`` at ``u_part2``, hold -11.6 ps on ``beat_data`` at ``u_part0``,
boundary skew down to -81.1 ps at SS in the func mode, and 48 unloaded parser drivers without annotation.

The top's ECO
=============

The ECO stage (``flow/scripts/eco.tcl`` with ``flow/nfhd_top/eco.mk``) extracts the routed top, repairs slew,
setup and hold on that extraction, legalizes the new and resized cells with the rest locked, removes the wires of
the changed nets and routes the top again in detail. Its own extraction of TR19b read exactly TS3's figures:
setup -37.0 ps (TNS -216.9 ps), hold -2.7 ps at SS and -1.7 ps at FF, and the same three slew pins.

TE2 to TE4
----------

TE2 (slew and capacitance margins 5%, setup margin 5 ps, hold margin 3 ps, six threads) repaired 25 slew nets
with 34 buffers, resized 12 cells for setup (11 of them to a faster threshold voltage) and inserted 6 hold buffers:
51 new or resized cells and 104 changed nets, whose repair estimates read setup +6.0 ps and hold +3.9 ps. Its
detailed routing stopped 30% into the first iteration (978 violations so far) with DRT-1231 on the scan-enable pin
of ``g_port[0].u_align_buffer/g_slot[4].beat[170]``, an unchanged flop. ``eco.tcl``'s retry looks for net names in
the error's text, which holds only the message code, so the stage stopped.

TE3 ran the same repair at twelve threads through a wrapper (``flow/nfhd_top/eco_stage.tcl``) that kept a free
site on either side of each new or resized cell, and stopped on the same pin at the same point (986 violations).
TE4 took the slew and capacitance margins to 0, so that repair split 12 nets with 21 buffers (38 new or resized
cells, 78 changed nets, the same setup and hold figures before routing), and stopped on the same pin again (885
violations). A database written as routing began (scratch, same settings) held no new, resized or moved cell
within 2 um of that flop, and the scan-enable net (68 pins) kept its wires, so the cause is not an ECO cell
beside the pin; why the router finds the pin without access on the routed database has not been read further.

TE4's wrapper then removed the wires of the 87 signal nets within 1 um of the flop and routed again in the same
session. That second round passed the pin, but it began with the first round's 885 violations, ended its first
iteration at 3,630 and its second at 2,829, with 1,208 M1 and about 1,370 M2 spacing violations unchanged
through both; TE4 was stopped. The wrapper now removes those 87 nets' wires before a single routing round
(``ECO_CLEAR_CELLS``) and stops, naming the cells, should DRT-1231 come again.

TE5
---

TE5 ran the stage as committed at f4723a6: the wires of the 87 nets within 1 um of the flop were removed before
routing, and the router passed the pin. Its first iteration ended with 2,745 violations (19 min 37 s at twelve
threads), 856 of them M1 and 989 M2 metal spacing; the second with 1,944, of which 856 M1 and 973 M2 spacing,
the same M1 count. In TR19b's own routing the first iteration had left 13 M1 spacing violations. TE5 was
stopped in its third iteration: a router that keeps 1,800 spacing violations through its repair iterations does
not converge in the time a pass has, and TE1 on TR8 had shown the same (3,074 violations after the first
iteration, mostly M1 and M2 spacing). Which shapes those markers lie between has not been read (the router writes
its marker report at its end). The stage's scripts stay in the tree as committed at f4723a6.

TE6: threshold-voltage swaps alone
----------------------------------

Every ASAP7 cell at R, L and SL has the same LEF but for its VT implant layers (all 212 cells compared), so a
swap between them changes no wire and leaves the extraction of the routed top valid. The top's ECO stage is now
``flow/nfhd_top/eco_vt.tcl``: on the extraction of TR19b it swaps to SL the combinational cells of every path
under the setup margin of 5 ps (clock-network and sequential cells keep their VT, and a swap that takes the func
mode's hold below its value before is taken back), then the capture flops of the hold misses to R where that
helps hold without costing setup, then the drivers of the slew violators to SL. A scratch trial of the setup
step on TR19b swapped 115 cells and took setup from -36.99 to +6.14 ps with hold unchanged at -2.65 ps.

TE6 (``make LEVEL=nfhd_top eco NUM_CORES=8``, the stage as committed at 924f1a3) read -36.99 ps of setup and -2.65
ps of hold on its extraction, swapped 115 combinational cells of the 19 paths under the margin to SL (among them
``_08817_`` to ``_08824_`` of port 1's ``head_missing`` path, the aligner's ``load_slew`` buffers and the output
buffer ``output512``), the capture flops ``g_slot[3].beat[204]`` and ``g_slot[0].beat[102]`` of port 0 from L to
R, and ``u_aligner/_14174_`` and ``_14339_``, the drivers of ``output568/A`` and ``output370/A``, from R to SL: 119
cells. It then read setup +6.14 ps, hold +1.73 ps and no slew violator. Two faults of the first versions were
found and mended on the way: names read from the timer without their escapes found no cell in the database (so
only the aligner's cells were swapped), and reports taken with ``with_output_to_variable`` came back without the
report's text (a hold figure of -2,860.97 ps, and no slew violator found). The final stage, GDS and picture
followed in under five minutes; the picture is byte for byte TR19b's (``runs/nfhd_top_tr19b_route.png``).

Full sign-off TS5 on TE6
========================

``signoff run signoff/nfhd_top.toml -j 12 --record`` with the rows of setup, hold and slew removed from
``signoff/pending`` (a first start with them had shown those checks passing, and was stopped) and with the
partition's run S6r linked under ``build/signoff``. Verdict SIGNOFF FAIL, on ``ir`` alone; ``clocks`` and
``levels`` open; every other check passes:

==============  ======  ====================================================================================
Check           Result  Figure or reason
==============  ======  ====================================================================================
slack           pass    setup +6.1 ps at SS (port 1's source select into its alignment SRAM's write data),
                        +115.3 ps at TT, +160.3 ps at FF; outputs +16.5 ps; hold +2.0 ps at SS, +5.6 ps at
                        TT, +1.7 ps at FF, both modes
electrical      pass    slew at most 319.5 ps at SS (``output540/A``), 318 ps at FF; capacitance 17.0 fF
drc             pass    0 judged markers, 258 rules run; GDS and database agree
lvs             pass    as TS4
power           pass    312.5 mW at TT on the workload: each partition now counts with the 61.14 mW of its
                        own run, which TS4, finding no partition run, left out
ir              fail    4.17% on VSS at ``u_part2`` and 4.13% on VDD at ``u_part0`` (29.2 and 28.9 mV) against
                        2.2%: the same grid as TS4 (1.33%), now carrying the partitions' current
clocks          open    port skew 69.7 ps against 44.45 ps, 2 of 610 port registers, as TS4 (the ECO changed
                        no clock cell)
levels          open    the partition's run S6r says OPEN (its mutant row)
mutants         pass    90% (27 of 30), control 90%
==============  ======  ====================================================================================

The IR miss is a finding of this pass: the top's grid (M8 and M9 pairs on the bump rows and columns, M7 straps on
the partitions' pins) was drawn and checked while sign-off counted no current in the partitions. Where along the
grid the 29 mV build up has not been read. ``signoff/pending`` gains the row ``nfhd_top:ir:drop/*`` and
``check_ir`` (0.39% plus 4.13% on VDD, 0.40% plus 4.17% on VSS, against 3%), and loses the rows of setup, hold
and slew. Run TS6 (TS5 again with those rows, ``--out build/so_top16``, without ``--record``) ended SIGNOFF OPEN:
27 checks passed, ``ir``, ``clocks`` and ``levels`` open.

Own checks after TE6
====================

``make check-ir`` on S6r and TS5: 4.527% on VDD and 4.574% on VSS against 3% (fails, listed).
``make check-physical``: the top's SLVT share 9.0% (5,812 of 64,531 logic cells; TR19b 8.8%), channels and the
partition unchanged, 0 failures. ``make scan-flush`` on the top's netlist after the ECO: 0 failures at both
levels.

Flat timing F5
==============

Recorded in ``runs/flat_timing.rst`` (run F5): as F4 but ``beat_data`` hold at ``u_part0``, -7.1 ps at SS and
-3.1 ps at FF (F4: -11.6 and -6.6 ps).
