=====================================
Placement with the routing layers set
=====================================

.. sectnum::

Runs P3 and T2
==============

Until commit 41f5a45 every stage after the floorplan read its database without setting the signal layers, so the
placer's routing estimate saw no layer limits and reported no overflow. ``flow/scripts/load.tcl`` now sets the
signal layers of the level (M2 to M6 in the partition, M2 to M7 at the top) on every database it loads. Both levels
were then placed again from the floorplan, with the supplies of added buffers connected (``global_connect`` at the
end of global placement and of placement). The global placer's last estimate
(``build/flow/LEVEL/logs/global_place.log``) was::

    nfhd_part  [INFO GPL-0041] Total routing overflow: 69.0823
    nfhd_top   [INFO GPL-0041] Total routing overflow: 19.8185

and the placement reports gave:

=================  ==========  ==========  ==========  ==========
Figure             Run P2      Run P3      Run T1      Run T2
=================  ==========  ==========  ==========  ==========
WNS (ps)           -0.5        -4.2        +0.3        -1.5
TNS (ns)           -0.001      -0.094      0.0         -0.003
Logic cells        35,265      35,284      42,075      41,850
SLVT share         20.7%       21.0%       16.4%       17.2%
Overflow estimate  (0)         69.1        (0)         19.8
=================  ==========  ==========  ==========  ==========

Diagnosis
=========

Setup moved by a few picoseconds and stays within the 45 ps that this stage allows. The overflow estimate is new
information: the partition's 416 pins on one edge and the bank channels are the likely places, but the congestion
map was not read in this run, so the cause is not yet known. Global routing, which the next stage runs, gives the
real figure; the pictures in this folder are of runs P3 and T2.
