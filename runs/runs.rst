==========================
Narbonne-FHD run table
==========================

.. sectnum::

Runs
====

Each row below is one run of the flow that decided something. Slack is at SS in the ``func`` mode with ideal clocks
and the 5% derate, so it is a placement estimate, not a sign-off figure. Hold, overflow and DRC are given only where
the run reached the stage that measures them (a dash otherwise). Cells count logic cells without taps and macros. Area is the standard-cell area that placement reports, less the
macros (SRAMs, and at the top the four partitions). Overflow is the global placer's routing overflow estimate (GPL-0041). In runs P1, P2 and T1
the signal layers were not set on the loaded database, so their zero (in parentheses) is not a valid estimate; runs
P3 and T2 set them (M2 to M6 and M2 to M7).

===  =========  =============  ========  ========  ====  ========  ===  ======  ========
Run  Level      Stage reached  WNS (ps)  TNS (ns)  Hold  Overflow  DRC  Cells   Area um2
===  =========  =============  ========  ========  ====  ========  ===  ======  ========
P1   nfhd_part  3_place        -84.7     -93.4     \-    (0)       \-   38,279  5,319
P2   nfhd_part  3_place        -0.5      -0.001    \-    (0)       \-   35,265  4,906
T1   nfhd_top   3_place        +0.3      0.0       \-    (0)       \-   42,075  7,413
P3   nfhd_part  3_place        -4.2      -0.094    \-    69.1      \-   35,284  4,910
T2   nfhd_top   3_place        -1.5      -0.003    \-    19.8      \-   41,850  7,461
===  =========  =============  ========  ========  ====  ========  ===  ======  ========

The records of these runs are:

- ``synthesis.rst``: first synthesis of both levels, cell counts per unit and the choice of ``SB_ENTRIES``.
- ``place_part.rst``: runs P1 and P2.
- ``place_top.rst``: run T1.
- ``place_layers.rst``: runs P3 and T2.

The pictures ``nfhd_part_place.png`` and ``nfhd_top_place.png`` are written by ``make part-image`` and
``make top-image`` (``flow/scripts/image.tcl`` and ``image.py``) from the placed databases of runs P3 and T2.
