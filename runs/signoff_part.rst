================================
Partition sign-off run S1
================================

.. sectnum::

Verdict
=======

``signoff run signoff/nfhd_part.toml -j 8`` (signoff 1.6d) on the routed partition of commit 4f7fa83 (``make
step-signoff-part``, 17 minutes) ended::

    SIGNOFF FAIL nfhd_part (not signed off): 24 passed; failed: ir, slack, clocks, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every functional, logic and physical check passed: design, bench (12 runs), coverage, mutants, gatesim (24
netlist runs), size, equiv, rtl, structure, crossings, placement, macros, grid, routing (0 router markers), drc (0
judged; 18,282 markers in 14 rules that stock blocks break too), lvs, power, corners, parasitics, electrical, sdc,
constrained and exceptions. The failing checks are listed below by class.

=========  =====  =======================================================================================
Check      Items  Figure
=========  =====  =======================================================================================
slack      1      setup, func mode, SS: -30.8 ps, 317 of 10,175 endpoints, 3.45 ns in all
clocks     2      clock-pin slew at TT, func and shift: 213.5 ps against 60 ps, 9 of 4,778 pins
ir         2      VDD 1.07% (7.5 mV), VSS 1.03% (7.2 mV) against 0.8%
record     1      no row for the partition in ``runs/signoff.csv`` yet; a second run with ``--record`` wrote it
=========  =====  =======================================================================================

Timing
======

The slack of each mode and corner, with extracted parasitics and the 5% derate, was:

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      -30.8        +13.4
func   TT      +87.3        +10.4
func   FF      +132.6       +2.9
shift  SS      +4,548       +13.4
shift  TT      +4,643       +10.4
shift  FF      +4,688       +2.9
=====  ======  ===========  ==========

The setup misses are the scoreboard's header match from ``u_parser/sec_stream`` into ``u_scoreboard/slot_map_q``,
the one-cycle match that the requirements name as a hazard; the flow's own extracted figure was the same (-30.8 ps,
``runs/route_part.rst``). Hold passes at every corner. The mean clock arrival is 343 ps at SS, the skew at the
registers 151 ps, and the port registers lie within 18.9 ps of the mean arrival.

Clock slew
==========

Nine clock pins exceed sign-off's clock slew limit of 60 ps at TT, the worst at ``u_corner_turn/bank_ce[1]`` with
213.5 ps. The flow hangs each bank SRAM's clock pin on the nearest leaf net of the register tree, up to 52 um
from its buffer, and these leaves now carry an SRAM pin and a long branch. The next pass gives the SRAM clock pins
buffers of their own on the leaf's parent net.

Power and IR drop
=================

The workload run gave 60.7 mW (49.5 mW of it the eight banks at the specification's 3 mW each plus Liberty's
internal power, 3.7 mW clock, 1.1 mW leakage at TT). The static drop reached 1.07% on VDD and 1.03% on VSS at
``clkbuf_leaf_109_clk_regs`` (63.3, 105.6 um), in a channel between two banks at the north edge, where the M5 and
M6 straps stop at the SRAMs and the rails are fed from the M7 pins only. The limit inside the partition is 0.8%.
The next pass adds straps in the bank channels.

Own checks on the same layout
=============================

``make check-physical LEVEL=nfhd_part``: SLVT 7,512 of 39,256 logic cells (19.1%), aspect 1.678, start utilization
52.99%; passes. ``make scan-flush-nfhd_part`` on ``6_final.v``: four chains of 1,194 and 1,195 flops, all 4,778 scan
flops on a chain, every bit intact; passes. ``make check-fourstate`` and ``make check-latency`` pass (RTL).

Run S1b: the same layout with the extended bench
================================================

The partition's sign-off output does not survive a session, and the top's ``levels`` check and the flat timing
read it, so ``signoff run signoff/nfhd_part.toml -j 4`` ran again on the same layout (``6_final`` of commit
4f7fa83) at commit 4b34b1e, whose bench catches partition mutant 105 (control 19 of 20). It took 42 minutes beside
the top's routing and ended::

    SIGNOFF OPEN nfhd_part (not signed off): 25 passed; open: ir, slack, clocks; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

Every failing item is the pending row of run S1, with the same figures (setup -30.8 ps at SS, clock-pin slew
213.5 ps, IR 1.07% and 1.03%); ``record`` passes against the row that S1 wrote. Bench (15 items), gatesim (24
netlist runs of the extended bench), mutants (27 of 30, control 19 of 20) and coverage (100% and 99.3%) pass.
