==============================
Partition ECO run E1
==============================

.. sectnum::

Aim
===

Run S1 left the partition with setup at -30.8 ps (SS, func mode) and a clock-pin slew of 213.5 ps against 60 ps at
TT, where three bank SRAM clock pins of 25 fF each shared a leaf net of the register tree with registers.
``make part-eco`` (``flow/scripts/eco.tcl``, settings in ``flow/nfhd_part/eco.mk``, commit 5ace4b4) tried both on
the routed database ``5_2_route.odb``, at six threads.

What the stage did
==================

1. Extracted the routed partition (RCX) and read the SPEF at SS and FF: setup -30.8 ps, TNS -3.42 ns, hold +2.9 ps,
   the figures of run S1.
2. Gave each of the eight SRAM clock pins a BUFx12 3 um west of the pin, on the leaf net the pin had hung on.
3. Repaired hold with ``scan_en`` free at a margin of 15 ps (1,079 buffers), then setup in the func mode at a margin
   of 10 ps (233 cells resized, 26 cloned). Before routing, on the SPEF for unchanged nets and no wire for the
   changed ones (``EST-0027``), setup read +10.0 ps and hold +10.0 ps.
4. Legalized the 1,298 new and resized cells with every other cell locked, and routed again.

The first attempt kept the routed wires and removed only those of changed nets; detailed routing then routed every
net again over the kept wires (554,485 violations in its first iteration, 18 GB) and was stopped. The stage now
removes all 39,854 signal wires and keeps the guides. That routing ended with 0 violations after its iterations in
2 h 15 min.

Result
======

On a new extraction of the routed result (``build/flow/nfhd_part/logs/eco.log``):

==================================  ==========  ==========
Figure                              Before      After E1
==================================  ==========  ==========
Setup WNS, func mode, SS and FF     -30.8 ps    -109.4 ps
Setup TNS                           -3.42 ns    -19.85 ns
Hold WNS, flow constraints          +2.9 ps     +9.8 ps
Worst SRAM clock-pin slew, TT       199.4 ps    22.7 ps
Register clock pins over 55 ps, TT  31          0
==================================  ==========  ==========

The clock-pin fix works: every SRAM clock pin sees 22 ps, and no register clock pin is above 55 ps. Setup got worse.
The worst path (``u_parser/sec_symbol[5]`` to ``u_scoreboard/slot_map_q[1][9]``, -109.4 ps) now carries two hold
buffers (``hold11154``, ``hold11317``, 44.6 ps) on the launching flop's output, which also feeds the next flop's SI,
and two clones whose wires were not estimated during repair (``clone12370`` 83.4 ps, ``clone12409`` 113.5 ps). 256
of the failing endpoints are the scoreboard's slot map, all from ``u_parser/sec_symbol``.

Decision
========

The ECO's database is not taken into fill: ``FINAL_AFTER_ECO`` stays empty, and the partition's hand-off views,
GDS and sign-off remain those of run S1. Two faults of the stage follow from this run: repair decisions on nets
without parasitics, and hold buffers for shift paths placed on nets that functional paths share. The next pass
moves the SRAM clock buffers into the tree stage (``cts.tcl``), where placement and repair see them, and an ECO
round on the routed database estimates changed nets from global routing before it repairs.
