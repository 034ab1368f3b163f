==================================
Partition, next pass (runs P5, C3)
==================================

.. sectnum::

Inputs
======

The partition's next pass started from the main line at commit 3cab601 (the tree stage with SRAM clock buffers,
setup margin 20 ps and hold margin 15 ps, the rebudget of run F2, and ``read_state`` kept in its code) in a
build folder of its own, at five threads, while the first pass's records were written. Its figures are flow
figures, not sign-off.

Placement (run P5)
==================

35,140 logic cells, 57.2% utilization, SLVT 20.8%; setup +19.2 ps in the func mode at SS with ideal clocks
(margin 20 ps), against +0.6 ps in run P4.

Tree and repair (run C3)
========================

The bank SRAMs' clock pins hang on the register tree's nearest leaves as before (5.9 to 52.3 um from the leaf
buffer) and now each drives through a BUFx12 of its own beside the pin. The free registers arrive from 341.1 to
418.5 ps at SS (median 390.6); every gated branch lies within 16 ps after the median (the scoreboard's group gate
9 ps before it), so the alignment added no delay buffer. Setup repair in the func mode reached +19.9 ps; hold
repair at a margin of 15 ps then inserted 4,034 buffers (3,146 in run C2), most of them at the SRAM inputs that
the later SRAM clock now exposes, and setup fell back:

=====================================  ===========  ===========
Figure                                 Run C2       Run C3
=====================================  ===========  ===========
Setup WNS, func mode, SS and FF        -25.6 ps     -24.6 ps
Setup TNS                              -3.84 ns     -3.52 ns
Hold WNS, flow constraints             +2.5 ps      +6.0 ps
Hold buffers                           3,146        4,034
=====================================  ===========  ===========

The worst setup path is still the scoreboard's header match, ``u_parser/sec_symbol[3]`` to
``u_scoreboard/slot_map_q[1][10]``: margins in the flow do not recover it, and hold buffers at its start take what
setup repair gains. Global routing followed (0 overflow, 31.9% of the derated resources); its setup repair started from
-45.4 ps on global-route parasitics and was still running at this landing, so the run has no global-route figure
and no detailed routing yet. The header match needs a change of its logic (the match spread over two
cycles, or the symbol compare taken from a register), which is RTL work with this run as its reason.
