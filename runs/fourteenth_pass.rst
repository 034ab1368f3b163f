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

TE5 runs the stage as committed at f4723a6 (``make LEVEL=nfhd_top eco NUM_CORES=12``).
