====================
Top placement run
====================

.. sectnum::

Run T1
======

The top was placed with the partition as a macro from the views of run P2 (abstract LEF and a Liberty model for
each corner, each written in a session of its own). Its global placement is driven by wire length alone, because
the timing-driven mode stopped with RSZ-2008 at this level, and ``flow/scripts/place.tcl`` repairs timing
afterwards. The report (``build/flow/nfhd_top/logs/place.log``) gave::

    place: func mode, slow corner
    worst slack max 0.3
    tns max 0.0
    place: L   17224 cells,  40.9%
    place: R   17942 cells,  42.6%
    place: SL   6909 cells,  16.4%
    place: 42075 logic cells, 82.0% utilization

The global placer reported no routing overflow. The utilization figure counts the four partitions and the four
alignment SRAMs as placed area (94,705 um2 of design area in all). The strip's own cells take about 7,400 um2, about
30% of the strip's rows beside the SRAMs, by the arithmetic of ``runs.rst``; the placement picture shows them
gathered around the FIFOs, the alignment buffers and the sequencer.

Not checked
===========

Paths inside the partitions are not in this run, since the partition is a timing model. Flat timing across both
levels, hold, the clock tree and routing were not run. The own cell count (39,562) is over the specification's
ceiling of 33,000, as recorded in ``synthesis.rst``.
