.. ============================================================================
.. integration.rst - placing, connecting and closing the subsystem
.. ============================================================================

==============================
Narbonne-FHD integration notes
==============================

.. sectnum::
   :depth: 2

Design
======

Narbonne-FHD is handed to chip integration as two hardened levels. The partition ``nfhd_part`` is one netlist and
one layout, placed four times in the top ``nfhd_top`` as ``u_part0`` to ``u_part3``, one for each fronthaul port.
Chip integration places the top as one block, drives ``clk``, ``mac_clk`` and the two resets at its west edge,
connects the MAC streams on the west edge and the equalizer on the east edge, and feeds the grid from the bump
array. What is seen at the ports is specified in the Narbonne-FHD interface specification, and the floorplan and
clocking in the Narbonne-FHD specification.

The design is not signed off. The partition's latest layout was signed off as runs S4 and S5 (SIGNOFF OPEN, with
only its mutant draw open, the same figures in both); the figures below that name S1 or S1b come from its first
layout and stand until this document is written again on the closed levels. The top's last full sign-off run is TS1
on the first pass's layout (SIGNOFF FAIL); the fifth pass's layout TR8 was signed off in part (TS2: slack, clocks,
electrical, parasitics and corners), and flat timing across both levels last ran as run F3 on S5 and TS2. The
top's floorplan has changed since then: its alignment SRAMs, port fences and aligner fence are those of the
Narbonne-FHD specification, section "Floorplan" (placement T11 of the fifth pass). Each figure names its run. The
pin order of the partition's abstract is that of ``doc/pin_order.rst``. The closed levels' figures against each
budget will be kept in the Narbonne-FHD partition port budgets, section "Final figures of the closed levels".

Outlines and orientation
========================

Partition
---------

The partition is a rectangle with every signal pin on one long edge. Its abstract view, written from the layout of
run S1, gives the figures below.

==========================  ===================================================================
Figure                      Value
==========================  ===================================================================
Die                         177.984 x 106.92 um (19,030 um\ :sup:`2`)
Core                        175.824 x 104.76 um, 1.08 um inside the die
Signal pins                 416, on the south edge of its own frame, on M5
Supply pins                 VDD and VSS stripes on M7
Obstruction                 M1 to M7, x 1.08 to 176.904 um, y 0 to 106.664 um
Macros inside               eight ``fakeram_256x64`` banks in one row along the north edge
Orientations at the top     R0 and MX only, which keep bit 0 of every bus at the west end
==========================  ===================================================================

Top
---

The top is 366.336 x 334.80 um, with the core on the die edge. The four instances lie as listed below, with the
origin at the south-west corner of the die, as placed in run T14.

===========  ===========  ==================  ================  =============================
Instance     Orientation  x (um)              y (um)            Pin edge in the top
===========  ===========  ==================  ================  =============================
``u_part0``  R0           0.0 to 177.984      227.88 to 334.80  south, y = 227.88, strip side
``u_part1``  R0           188.352 to 366.336  227.88 to 334.80  south, y = 227.88, strip side
``u_part2``  MX           0.0 to 177.984      0.0 to 106.92     north, y = 106.92, strip side
``u_part3``  MX           188.352 to 366.336  0.0 to 106.92     north, y = 106.92, strip side
===========  ===========  ==================  ================  =============================

The strip between the rows is 120.96 um high (y 106.92 to 227.88 um) and holds the FIFOs, the four alignment SRAMs
and the shared logic. The column channel is 10.368 um wide (x 177.984 to 188.352 um) and holds no cells. The
alignment SRAMs are placed as the Narbonne-FHD specification, section "Floorplan", lists them.

The top's signal pins lie on M4 on the strip's west and east edges, each bus with bit 0 at its south end. Their
zones in run T14 are listed below from south to north.

=====  ==================  ======================================================================
Edge   y (um)              Pins
=====  ==================  ======================================================================
west   107.92 to 137.66    ``rx2_*``
west   137.66 to 163.40    ``rx3_*``
west   163.40 to 167.10    ``mac_clk``, ``mac_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
west   167.388             ``clk``
west   167.70 to 171.40    ``rst_n``, ``scan_out``
west   171.40 to 197.14    ``rx1_*``
west   197.14 to 226.88    ``rx0_*``
east   107.92 to 208.88    ``eq_data``
east   208.88 to 217.88    ``eq_valid``, ``eq_ready``, ``eq_port``, ``eq_missing``, ``eq_symbol``,
                           ``eq_subcarrier``
east   217.88 to 226.88    ``stat_port``, ``stat_sel``, ``stat_count``
=====  ==================  ======================================================================

Partition pin edge
==================

Every signal pin of the partition lies on its south edge on M5, 0.024 um wide and 0.192 um deep, and every bus has
bit 0 at its west end. The north row is placed R0 and the south row MX. Neither changes the x order, so one pin
order serves all four instances. A pin at x in the partition lies at x in ``u_part0`` and ``u_part2``, and at
188.352 um more in ``u_part1`` and ``u_part3``. The zones below are read from the abstract view of run S1's
layout. The position of every pin is given in the Narbonne-FHD partition pin order.

=========================  =================  ====  ============================================================
Zone                       x (um)             Pins  Order from west
=========================  =================  ====  ============================================================
Input stream and control   1.356 to 58.380    82    ``in_valid``, ``in_ready``, ``in_last``, ``in_error``,
                                                    ``in_keep``, ``in_data``, ``rst_n``, ``scan_en``, ``scan_in``
Output beat control        60.252 to 79.692   31    ``out_valid``, ``out_ready``, ``out_last``, ``out_missing``,
                                                    ``out_symbol``, ``out_subcarrier``
Top settings               80.748 to 88.524   23    ``cfg_valid``, ``cfg_addr``, ``cfg_data``
Clock                      89.004             1     ``clk``
Status and scan out        89.484 to 97.212   23    ``stat_sel``, ``stat_count``, ``scan_out``
Output data                98.124 to 176.844  256   ``out_data``
=========================  =================  ====  ============================================================

The flow places the zones by the thirds and the middle of the 177.984 um edge. The zone limits in the Narbonne-FHD
specification, section "Partition pins", were set for the plan's 168.48 um edge, so the figures above apply.

Clocks
======

Clock entry
-----------

``clk`` enters the top at the middle of the west edge (y = 167.388 um in run T14) and runs along the strip's centre
line. ``mac_clk`` enters 3.9 um below it (y = 163.5 um) and serves only the MAC input registers and the FIFO write
sides. The partition's ``clk`` pin sits at the middle of its pin edge, x = 89.004 um in the view of S1's layout,
which is x = 89.004 and 277.356 um in the top, at y = 227.88 um for the north row and 106.92 um for the south row.
The partitions have no other clock.

In the first pass the top's tree took the partition clock pins as leaves balanced against the early view (runs TC1
and TR1). In the next pass each partition clock pin is held off the tree and fed from the clock root through a
``BUFx12`` beside the pin, and one chain of ``BUFx4`` ahead of the register tree aligns the top's registers with
the partitions' registers. The tree takes the partition's insertion from ``max_clock_tree_path`` of its slow
Liberty view.

Insertion delay
---------------

Each level's insertion delay is listed below in ps, from the level's own clock pin except where the row says
otherwise. The partition's view rows are rise and fall of the latest and the earliest register.

.. list-table::
   :header-rows: 1
   :widths: 14 40 17 17 12

   * - Level
     - Figure
     - SS
     - FF
     - Run
   * - partition
     - view, latest register (``max_clock_tree_path``)
     - 421.8 / 453.6
     - 248.5 / 254.5
     - views of S1's layout
   * - partition
     - view, earliest register (``min_clock_tree_path``)
     - 259.6 / 284.3
     - 144.4 / 150.2
     - views of S1's layout
   * - partition
     - mean arrival at the registers
     - 342.6
     - 183.5
     - S1b
   * - partition
     - view, latest clock arc (``max_clock_tree_path``; the registers)
     - 356.5
     - 206.5
     - views of S3's layout
   * - partition
     - view, earliest clock arc (``min_clock_tree_path``; the banks' early branch)
     - 175.8
     - 102.0
     - views of S3's layout
   * - partition
     - mean arrival at the registers
     - 347.3
     - 186.1
     - S3
   * - top, ``clk``
     - free registers at the tree stage; blocks' registers and the top's registers on the block pins (nominal)
     - 674.0 to 751.6, median 700.1; 670.0 and 672.0
     - not reported
     - TC6
   * - partition
     - free registers at the tree stage
     - 341.1 to 418.5, median 390.6
     - not reported
     - C3
   * - top, ``clk``
     - mean arrival at the registers
     - 799.3
     - 465.4
     - TS1
   * - top, ``mac_clk``
     - mean arrival at the registers
     - 315.2
     - 173.3
     - TS1
   * - top, ``clk``
     - free registers at the tree stage
     - 854.8 to 1,013.5, median 887.0
     - not reported
     - TC2
   * - flat
     - partitions' boundary registers from the top's ``clk`` pin, mean per instance
     - 520.4 to 593.9
     - 312.8 to 341.6
     - F2
   * - flat
     - top's boundary registers, mean per instance
     - 610.1 to 813.4
     - 380.8 to 453.5
     - F2

The skew between the partition's registers was 150.9 ps at SS (run S1b), and between the top's registers 412 ps at
SS (run TS1). In run TC2 the partitions' registers were reached at 900.1 ps at SS and the free registers at
890.5 ps, a gap of 9.6 ps.

Skew and uncertainty at the boundaries
--------------------------------------

Every port budget counts from the mean clock arrival at the registers of its own level. The constraints take as
reference the clock pin of the register nearest that mean (``at_mean_arrival``). A budget therefore assumes that
the registers on the other side of the boundary are clocked at the same mean, and that each level's port registers
lie within 30 ps of their mean. Sign-off's port skew bar is 5% of the period (44.45 ps for ``clk`` and 128 ps for
``mac_clk`` in the func mode, 0.5 ns in the shift mode). Both levels state the same uncertainty on every clock in
both modes, 27 ps for setup and 8 ps for hold, and 5% OCV on cells and nets, with 10% on the typical-only SRAM
views. Flat timing reads the top's mode constraints only, so a boundary path is timed from register to register
with that uncertainty once.

The assumptions and the figures measured against them are listed by boundary.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Boundary
     - Assumed
     - Measured
   * - Partition pins, partition side
     - port registers within 30 ps of the partition's mean
     - 18.9 ps at SS, 12.0 ps at FF, 0 of 409 port registers over the bar (S1b)
   * - Partition pins, top side
     - the top's boundary registers at the partitions' mean
     - top later by 220.1 (``u_part0``), 77.7 (``u_part1``), 147.3 (``u_part2``) and 89.7 ps (``u_part3``) at
       SS, by 111.9, 57.2, 75.7 and 68.0 ps at FF (F2)
   * - Top ``clk`` port registers
     - port registers within 30 ps of the top's mean
     - 222.9 ps at SS (288 of 314 port registers over, the alignment buffers' slot beats), 102.5 ps at FF (TS1)
   * - Top ``mac_clk`` port registers
     - port registers within 30 ps of the top's mean
     - 11.7 ps at SS, 9.5 ps at FF (TS1)
   * - ``mac_clk`` and ``clk``
     - asynchronous, each path bounded by 889 ps with clock latency ignored, hold cut
     - crossings check passed (TS1)
   * - ``rst_n``, ``mac_rst_n`` pins
     - asynchronous, bounded by one period of their clock with clock latency ignored, hold cut
     - no figure of their own in TS1

Power
=====

Supply pins and grid hook-up
----------------------------

The partition's supply pins are its M7 stripes, 0.544 um wide, 0.544 um apart in VSS and VDD pairs at 10.8 um, over
the core height (y 1.071 to 105.849 um). The view of S1's layout holds 17 VSS stripes from x = 2.808 um and 16 VDD
stripes from x = 3.896 um (left edges, 10.8 um apart). Below them lie M5 and M6 straps at 5.4 um a pair and the M1
and M2 rails, and the bank SRAMs' M4 supply pins join the M5 straps. MX keeps every stripe's x, so the four
instances present the same stripes within their columns.

The top's grid is built by ``flow/scripts/pdn.tcl``. The layers of the routed top of run TR1 are listed below.
Every figure is a centre line, and k counts from 0.

======  ==========  ===========================================  =================================================
Layer   Direction   Shapes                                       Joins
======  ==========  ===========================================  =================================================
M1, M2  horizontal  0.018 um rails at 0.54 um                    cell rails
M5      vertical    0.12 um straps, 5.4 um a pair                M2 rails, the alignment SRAMs' M4 pins
M6      horizontal  0.288 um straps, 5.4 um a pair               M5
M8      horizontal  1.6 um straps, VSS at y = 4.0 + 21.6 k um,   M5 by via stacks (cut pitch 0.078 um), and each
                    VDD at y = 7.2 + 21.6 k um                   partition's M7 pins where they cross
M9      vertical    1.6 um straps, VSS at x = 4.0 + 21.6 k um,   M8 (cut pitch 0.114 um). The top's supply pins
                    VDD at x = 7.2 + 21.6 k um
======  ==========  ===========================================  =================================================

The top has no M7 straps of its own. The Narbonne-FHD specification, section "Top grid and bumps", describes M7
straps in the strip and M8 and M9 pairs centred on the bump rows and columns at a 17.5 um pitch, which is not the
grid that the flow builds.

The bump array is the specification's and is given to the top's sign-off in ``signoff/nfhd_top.toml`` as
``[power.sources]``. It has 10 columns by 9 rows of 16 um pads at a 35 um pitch. Column i (0 to 9) lies at
x = 16.0 + 35 i um and row j (0 to 8) at y = 11.2 + 35 j um, and a bump is VDD where i + j is even and VSS where it
is odd, 45 bumps a rail. Each bump enters as four feed points on M9, VDD at x - 2.8 um and VSS at x + 2.8 um, each
at y - 6, y - 2, y + 2 and y + 6 um, 180 points a rail.

These points assume M9 straps at 2.8 um either side of each bump column. On the grid of run TR1, 20 of the 180 VDD
points (the column at x = 223.2 um) and 20 of the 180 VSS points (x = 263.8 um) lie on a strap of their own rail,
and 16 of each lie on a strap of the other rail. Sign-off feeds a net at sources on the net's own wires, so the
grid or the sources must change before the top's drop can be measured. Run TS1 did not reach the drop.

IR drop between the levels
--------------------------

The partition's drop is measured from its M7 pins and the top's ends at those pins, so the two add. The limit of 3%
per rail is shared out as follows, with the drops measured so far.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 40 12

   * - Share
     - Limit
     - At 0.70 V
     - Measured
     - Run
   * - partition, from its M7 pins
     - 0.8%
     - 5.6 mV
     - VDD 1.07% (7.5 mV), VSS 1.03% (7.2 mV), at ``clkbuf_leaf_109_clk_regs`` in a bank channel at the north edge
     - S1, S1b
   * - top, from the bumps to the partitions' M7 pins
     - 2.2%
     - 15.4 mV
     - not measured, since the workload that gives the power hung from an all-zero start (OW-12)
     - TS1
   * - both levels added, per rail
     - 3%
     - 21.0 mV
     - not measured (``make check-ir`` adds both runs' drops)
     - none

One partition drew 60.7 mW at TT in the workload, 49.5 mW of it the eight banks (run S1). The top's power was not
measured (run TS1).

Resets and test straps
======================

The two resets and the two test straps enter at the top's west edge. Their use in each mode is listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 26 24

   * - Pin
     - Clock
     - func
     - shift
     - Reaches
     - Constraint
   * - ``rst_n``
     - asynchronous, to ``clk``
     - low for at least 16 ``clk`` cycles (14.2 ns)
     - driven by the tester through the bypass
     - ``u_reset_sync_clk``, then one ``part_rst_n`` register for each partition, then the partition's pin register
     - 889 ps with clock latency ignored, hold cut
   * - ``mac_rst_n``
     - asynchronous, to ``mac_clk``
     - low for at least 8 ``mac_clk`` cycles (20.5 ns)
     - driven by the tester through the bypass
     - ``u_reset_sync_mac``, then the FIFO write sides
     - 2,560 ps with clock latency ignored, hold cut
   * - ``scan_en``
     - ``clk``
     - 0
     - 1
     - every scan flop's SE and every clock gate's test enable, and each partition's ``scan_en`` pin
     - 25% of the period at the top (222.3 ps, 2.5 ns), 50% at the partition pin
   * - ``test_mode``
     - static
     - 0
     - 1
     - the select of both reset synchronizers' bypass
     - case analysis

Each ``nfhd_reset_sync`` samples its pin's level in two plain flops, since no ASAP7 scan flop has an asynchronous
reset, so assertion also takes two clock edges. Its output is the second flop, or the pin itself while
``test_mode`` is 1. Every other flop has a synchronous reset or none. The top registers its synchronized ``clk``
reset once more for each partition, in a flop near that partition, and the partition registers its ``rst_n`` pin
again, so the partition's ``rst_n`` is a synchronous input with 65% of the period outside. A change at a reset pin
reaches the logic after the delays below, on assertion and on release alike.

=============  =================  ============================
Reset          Logic              Delay (cycles of its clock)
=============  =================  ============================
``rst_n``      top ``clk`` logic  2 to 3
``rst_n``      partition logic    4 to 5
``mac_rst_n``  FIFO write sides   2 to 3
=============  =================  ============================

No port accepts a transfer while the logic behind it is in reset. What each reset alone does is given in the
Narbonne-FHD interface specification, section "Resets".

Scan
====

Chains
------

Scan uses inverting ``SDFH`` flops, swapped in before placement and stitched by location after it (at the top,
by clock branch and then by location, from the fifth pass on). The chains of the first pass are listed below. Lengths come from the stitch reports of the first pass and polarity from the scan
flush of the final netlists of S1's and TR1's layouts. A chain of odd length delivers the complement of the
data shifted in.

.. list-table::
   :header-rows: 1
   :widths: 16 9 33 27 15

   * - Chains
     - Clock
     - Ports
     - Length (polarity)
     - Run
   * - partition 0 to 3
     - ``clk``
     - ``scan_in[c]`` to ``scan_out[c]``
     - 1,194 (direct), 1,195 (inverted), 1,194 (direct), 1,195 (inverted)
     - layout of S1
   * - top 0 to 15
     - ``clk``
     - ``scan_in[4p+c]`` through chain c of ``u_part``\ p to ``scan_out[4p+c]``
     - those of the partition's chain c
     - TR1 with S1's partition
   * - top 16, 17, 18
     - ``clk``
     - ``scan_in[16]`` to ``scan_in[18]``, ``scan_out[16]`` to ``scan_out[18]``
     - 3,040 (direct), 3,039 (inverted), 3,030 (direct)
     - TR1
   * - top 19
     - ``mac_clk``
     - ``scan_in[19]`` to ``scan_out[19]``
     - 2,482 (direct)
     - TR1

Every scan flop is on a chain, 4,778 in each partition and 11,591 of the top's own. No chain mixes clocks, so no
lockup latch is needed, and each synchronizer's first stage is followed at once by its second (21 pairs in each
clock at the top), so no chain ends on a first stage. The scan flush passes on both final netlists with every
shifted bit intact.

Order within a chain
--------------------

A level's scan flops of one clock are sorted by x and cut into as many equal slices as the clock has chains, chain
0 (or 16) in the west. Each chain climbs the western half of its slice band by band (2.16 um bands), snaking in x,
and comes down the eastern half, so that it starts and ends at the pin edge. A ``BUFx2`` drives the first flop's SI
from ``scan_in`` and another drives ``scan_out`` from the last flop. The order follows placement, so the next pass
will have other lengths, which its stitch reports will give.

Modes
-----

In the shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns, every clock gate is open through
its test enable, and the tester's 4.0 ns input and output delay applies at every ``scan_in`` and ``scan_out`` of
the top. In the func mode both straps are 0 and no value on a chain reaches a register. The top's func constraints
make every path into a scan input false, at the partitions' ``scan_in`` pins and at the SI pins of the top's own
flops. ``make check-scan-paths`` holds the proof on both final netlists. Alone, the partition times its scan ports
at 50% of the period in both modes.

Hand-off views
==============

``make signoff`` first builds every view (``part-gds``, ``part-abstract``, ``top-gds``). The views, the targets that
write them and the corners they serve are listed below. The files lie under ``build/flow/LEVEL``. The current
partition views were written from the layout of run S1 in run R1, and the top's from run TR1.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - View
     - File
     - Target
     - Serves
   * - GDS
     - ``nfhd_part/6_final.gds``, ``nfhd_top/6_final.gds``
     - ``make part-gds``, ``make top-gds``
     - the layout. The top's GDS has the four partitions merged in. The SRAMs have no GDS in the platform and stay
       empty cells in both
   * - LEF abstract
     - ``nfhd_part/nfhd_part.lef``
     - ``make part-abstract``
     - every corner. Pins on M5, supply pins on M7, M1 to M7 obstructed
   * - Liberty
     - ``nfhd_part/nfhd_part_slow.lib``
     - ``make part-abstract``
     - SS (0.63 V, 100 C), for setup, hold at SS and the top's tree
   * - Liberty
     - ``nfhd_part/nfhd_part_typical.lib``
     - ``make part-abstract``
     - TT (0.70 V, 25 C), for clock-pin slew, power and IR drop
   * - Liberty
     - ``nfhd_part/nfhd_part_fast.lib``
     - ``make part-abstract``
     - FF (0.77 V, 0 C), for hold at FF
   * - Netlist
     - ``nfhd_part/nfhd_part.v`` (as ``6_final.v``), ``nfhd_part/6_final_power.v`` with supply pins,
       ``nfhd_top/6_final.v``
     - ``make part-abstract``, ``part-final``, ``top-final``
     - every corner
   * - SPEF
     - ``nfhd_part/6_final.spef``, ``nfhd_top/6_final.spef``
     - ``make part-extract``, ``top-extract``
     - SS and FF alike. One OpenRCX extraction with the platform's rules is written, and no SPEF per corner exists
   * - SDC, func
     - ``constraints/nfhd_part_func.sdc``, ``constraints/nfhd_top_func.sdc``
     - in the repository
     - the func mode at every corner
   * - SDC, shift
     - ``constraints/nfhd_part_shift.sdc``, ``constraints/nfhd_top_shift.sdc``
     - in the repository
     - the shift mode at every corner

The Liberty views are written one corner a session from the extracted SPEF, under the partition's flow constraints
(``constraints/nfhd_part.sdc`` read alone: the func period, ``scan_en`` free, propagated clocks) and without driving
cells, because the timing model would count the clock port's driving cell into every arc. No view is written for
the shift mode, and the top reads the same views in both modes. The LEF and the netlist are written in the slow
session. ``make top-abstract`` writes the same views of the top, which no run has made yet. The SDC files source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a tool that reads them needs that file. Sign-off writes SS, TT
and FF SPEF files of its own in its output folder. Read flat in run F2, they left 173,638 drivers unannotated, so
the flow's extraction was used instead.

Constraints by mode
===================

Files
-----

The constraints are arranged by level and mode as listed below. Each mode file sets its case analysis and reads its
level's common file, which on its own is the flow's set.

=============================  ======  =================================================================
File                           Mode    Sets
=============================  ======  =================================================================
``nfhd_part.sdc``              flow    ``clk`` at 889 ps with ``scan_en`` free, so that scan paths get
                                       hold repair. In every mode the uncertainty, derates, port
                                       environment and the budget table
``nfhd_part_func.sdc``         func    ``scan_en`` at 0
``nfhd_part_shift.sdc``        shift   ``scan_en`` at 1, ``clk`` at 10 ns
``nfhd_top.sdc``               flow    ``clk`` at 889 ps, ``mac_clk`` at 2,560 ps, ``test_mode`` at 0. In
                                       every mode the uncertainty, derates, port environment, budgets,
                                       reset bounds and clock-crossing bounds
``nfhd_top_func.sdc``          func    ``scan_en`` and ``test_mode`` at 0, paths into scan inputs false
``nfhd_top_shift.sdc``         shift   ``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns, scan ports
                                       at 4.0 ns
=============================  ======  =================================================================

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. The minimum delay is 0 on every port,
so that hold is met inside each level alone.

Budgets
-------

The partition's budgets after the rebudget of run F2 are listed below as the share of the period outside the
partition. The reasons and the history are in the Narbonne-FHD partition port budgets.

.. list-table::
   :header-rows: 1
   :widths: 52 8 10 15 15

   * - Groups
     - Dir
     - Share
     - func
     - shift
   * - ``stream_data``, ``beat_ready``, ``scan_enable``, ``scan_data_in``
     - in
     - 50%
     - 444.5 ps
     - 5.0 ns
   * - ``stream_ready``, ``beat_data``, ``settings``, ``status_count``, ``scan_data_out``
     - out
     - 50%
     - 444.5 ps
     - 5.0 ns
   * - ``status_select`` (``stat_sel``)
     - in
     - 70%
     - 622.3 ps
     - 7.0 ns
   * - ``reset`` (``rst_n``)
     - in
     - 65%
     - 577.9 ps
     - 6.5 ns

The top's budgets follow the specification's limits, as listed below.

=======================================  ====  ===========  ========================  ========
Ports                                    Dir   Clock        func                      shift
=======================================  ====  ===========  ========================  ========
``rx*`` valid, data, keep, last, error   in    ``mac_clk``  1,000 ps                  1,000 ps
``rx*_ready``                            out   ``mac_clk``  1,000 ps                  1,000 ps
``eq_*`` outputs                         out   ``clk``      400 ps                    400 ps
``eq_ready``                             in    ``clk``      480 ps                    480 ps
``stat_port``, ``stat_sel``              in    ``clk``      444.5 ps                  5.0 ns
``stat_count``                           out   ``clk``      444.5 ps                  5.0 ns
``scan_en``                              in    ``clk``      222.3 ps                  2.5 ns
``scan_in``, ``scan_out``                both  the chain's  444.5 ps, 1,280 ps on 19  4.0 ns
=======================================  ====  ===========  ========================  ========

Exceptions
----------

Every timing exception is listed below with its reason.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 889 -ignore_clock_latency`` from ``rst_n``, hold false
     - all
     - asynchronous pin that reaches only its synchronizer's first stage or the bypass
   * - ``set_max_delay 2560 -ignore_clock_latency`` from ``mac_rst_n``, hold false
     - all
     - as for ``rst_n``, in ``mac_clk``
   * - ``set_max_delay 889 -ignore_clock_latency`` between ``mac_clk`` and ``clk`` both ways, hold false
     - all
     - every such path ends on a synchronizer's first stage (Gray pointers, reset request and acknowledge) or on
       the read register behind the FIFO words. The shorter period keeps a Gray pointer's bits within one cycle
       and lets a word settle before its pointer is seen
   * - ``set_false_path -to u_part*/scan_in[*]`` and to the SI pins of the top's ``SDFH`` flops
     - func
     - ``scan_en`` is 0, so no scan value reaches a register. ``make check-scan-paths`` proves on both final
       netlists that ``scan_en`` reaches every SE pin at even parity and that each ``scan_in`` reaches SI pins
       alone

Known limitations
=================

The limitations below stand in the sixth pass. Each figure is the latest one, with its run, and will change with the
closed levels.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Item
     - Figure and cause
     - Run
   * - Partition mutant draw
     - 23 of 30 caught against 85%. No stimulus reaches the seven survivors: entries that are never allocated
       (OW-1), bypass terms and a redundant read-request term that are proved unreachable (OW-14), and reset
       terms of unused entries' gates (OW-9). Every other partition item passes
     - S4, S5
   * - Top setup, SS, func
     - -41.4 ps on 49 of 16,841 endpoints, port 2's SRAM write data from its registered source select, which lay
       on a late leaf of the tree (OW-25)
     - TS2 (partial, layout TR8)
   * - Top outputs, SS, func
     - ``eq_data`` -35.2 ps on 5 outputs, the aligner's read index fanned out to 286 selects. The sixth pass's RTL
       holds the index in eight copies (OW-25); not yet measured on a routed layout
     - TS2 (partial, layout TR8)
   * - Top hold
     - func -1.1 ps at FF on one endpoint; shift -0.6 ps at TT and -4.5 ps at FF on up to three slot SI pins
     - TS2 (partial, layout TR8)
   * - Top port-register skew
     - 113.8 ps at SS against 44.45 ps: the aligner's output queue 35 to 58 ps ahead of the clock's mean arrival,
       which port 2's late alignment buffer pulled late (OW-25). The sixth pass's tree stage read one of the 603
       port registers over the limit on placement estimates (TC16)
     - TS2 (partial, layout TR8); TC16
   * - Top slew
     - 3 pins up to 339.9 ps against 320 ps
     - TS2 (partial, layout TR8)
   * - Top DRC, IR drop, power, gate-level simulation
     - last run on the first pass's layout: DRC 245 markers in the grid's via stacks (the grid has changed
       since), and IR, power and the gate-level runs stopped on the recoded FIFO state that the RTL no longer
       has (OW-12). Not yet run on a later layout
     - TS1
   * - Flat boundary timing
     - ``beat_data`` hold -6.5 ps at ``u_part3`` (SS) and down to -1.0 ps at FF; ``scan_data_out`` setup
       -20.1 ps at ``u_part3`` in the func mode. Every other group passes at SS and FF in both modes
     - F3 (layouts of S5 and TS2)
   * - Boundary clock skew
     - the top's boundary registers 57.7 to 165.5 ps after the partitions' at SS against 44.45 ps: the tree stage
       aligns the partitions' feed on placement estimates, which put the feed's long wires 55 to 60 ps later than
       extraction does
     - F3
   * - SRAM timing
     - the SRAMs' Liberty is typical only, with a 10% derate, so figures that rest on it are estimates
     - all runs
   * - Latency
     - 20 cycles from a tile's last input beat to its first ``eq_*`` beat, the bound itself, so the 3 cycles of
       margin are used up (OW-4)
     - ``make check-latency``; bench at 9f1db3b
