.. ============================================================================
.. budget_history.rst - partition port budgets and their changes
.. ============================================================================

===================================
Narbonne-FHD partition port budgets
===================================

1. Budget rule
==============

Every port of ``nfhd_part`` is registered next to its pin, with no logic
between the pin and the flop, on both sides of the boundary. The one exception
is ``out_ready``, which drives the output skid register's enable through one
gate level inside the partition. A boundary path therefore runs from a
register on one side to a register on the other, and each side starts with
half of the period.

A budget is stated as the share of the period that is spent outside the
partition, counted from the mean clock arrival at the partition's registers.
It is the maximum input or output delay of the partition's constraints and is
the same in the functional and shift modes, so that it gives 444.5 ps at the
889 ps functional period and 5.0 ns at the 10 ns shift period. The minimum
delay is 0 on every port, which leaves hold to each side alone. One budget set
serves all four instances, because the mirrored copies share one netlist and
one layout.

2. First budgets
================

The first budget of every port group of the partition is given in the
following table.

.. list-table:: First partition budgets
   :header-rows: 1
   :widths: 16 36 9 9 30

   * - Group
     - Ports
     - Direction
     - Share outside
     - Reason
   * - stream_data
     - ``in_valid``, ``in_data[63:0]``, ``in_keep[7:0]``, ``in_last``,
       ``in_error``
     - in
     - 50%
     - Top FIFO read register to the partition's input register, no logic
       on either side
   * - stream_ready
     - ``in_ready``
     - out
     - 50%
     - Driven straight from the input skid register's flop and captured by
       the FIFO read side's register
   * - beat_data
     - ``out_valid``, ``out_data[255:0]``, ``out_subcarrier[11:0]``,
       ``out_symbol[7:0]``, ``out_missing[7:0]``, ``out_last``
     - out
     - 50%
     - Output skid register to the top's capture register
   * - beat_ready
     - ``out_ready``
     - in
     - 50%
     - Driven from a flop of the capture register. The one gate level to
       the skid register's enable lies within the partition's half
   * - settings
     - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``
     - out
     - 50%
     - Parser's forwarding register to the top settings register
   * - status_select
     - ``stat_sel[2:0]``
     - in
     - 50%
     - Top status select register to the partition's select register
   * - status_count
     - ``stat_count[15:0]``
     - out
     - 50%
     - Registered counter output to the top's status register
   * - reset
     - ``rst_n``
     - in
     - 50%
     - Synchronous reset from the top's register after the reset
       synchronizer, registered again at the pin
   * - scan_enable
     - ``scan_en``
     - in
     - 50%
     - Held by case analysis in both sign-off modes. The budget applies in
       the flow only, where the top gives its own tree a quarter period
   * - scan_data_in
     - ``scan_in[3:0]``
     - in
     - 50%
     - Top scan input to the first flop of each chain
   * - scan_data_out
     - ``scan_out[3:0]``
     - out
     - 50%
     - Last flop of each chain to the top's scan output

3. Rebudget
===========

The budgets are changed once, after the first flat timing run with extracted
parasitics across both levels. Each group that changes is then listed with its
old and new share, the instance whose boundary path forced the change, and the
worst slack of that path before and after. Groups that are not listed keep the
budgets of section 2.

The first flat run with both levels routed and extracted is run F2 of the run records (the partition of run S1,
the top of run TR1). The partition's own slack on each group comes from its sign-off constraints on the same layout
(SS, func mode, shares of 50%). From the two, each side's use of the period follows: the partition's is the period
less the share outside less its slack, the top's is the rest of the flat path.

.. list-table:: Rebudget after run F2
   :header-rows: 1
   :widths: 14 8 10 10 12 14 14 18

   * - Group
     - Dir.
     - Old share
     - New share
     - Forced by
     - Flat slack (SS, func)
     - Partition slack at the old share
     - Use of the period
   * - status_select
     - in
     - 50%
     - 70%
     - ``u_part2``
     - +50.7 ps
     - +214.0 ps (+36.2 ps at the new share)
     - top about 608 ps, partition about 230 ps
   * - reset
     - in
     - 50%
     - 65%
     - ``u_part2``
     - +88.7 ps
     - +191.5 ps (+58.1 ps at the new share)
     - top about 547 ps, partition about 253 ps

Both groups are registered at the pin inside the partition and come from the top's central strip, so the top's
side needs well over half the period while the partition's uses about a quarter. The new shares give each side what
it uses with some margin.

The other groups keep the budgets of section 2. ``beat_ready`` misses on both sides at once (flat -37.0 ps at
``u_part3``; the partition -22.9 ps at its own 50%): the top's side takes about 460 ps and the partition's about
467 ps, so no share can hold both, and the path needs a design change (the top's ready register beside each
partition pin, or a register on ``out_ready`` inside the partition with a skid entry more). ``stream_data`` (flat
+169.4 ps, partition +159.1 ps) and the outputs (flat setup +415 ps or more, partition +113.3 ps or more) have room
on both sides. The hold misses of the outputs come from the clock arrival between the levels, which no budget moves.

The new shares stand in ``constraints/nfhd_part.sdc`` and in the ``[[timing.port]]`` entries of the partition's
sign-off configuration from the commit that records this table. The partition built in the first pass (runs S1 and
F2) was made with the old shares; the next partition run is the first on the new ones.

4. The one constraint set
=========================

The partition has one constraint set for all four instances. It is ``constraints/nfhd_part.sdc``, which holds the
clock, uncertainty, derates, port environment and the budget table of the groups above, and the two mode files
``constraints/nfhd_part_func.sdc`` and ``constraints/nfhd_part_shift.sdc``, which set ``scan_en`` by case analysis
and the mode's period and then read it. The last commit that changed these files is 3cab601, the rebudget after
run F2, which changed the ``[[timing.port]]`` entries of the partition's sign-off configuration with them. Neither
these files, the top's constraints nor the flat timing scripts name one instance alone.

Flat timing applies this set to the four instances in one way. ``make flat-timing`` (``scripts/sta.mk``) runs
``scripts/flat_timing.tcl`` once for each corner (SS, FF) and mode (func, shift), each time with one partition
netlist and one partition SPEF, and then judges the four runs together. Each run does the following.

#. It reads the top's netlist and then the partition's and links ``nfhd_top``, so that ``u_part0`` to ``u_part3``
   all link the one ``nfhd_part`` module. It stops when an instance holds no cells of that module or a cell has no
   Liberty view.
#. It reads the top's SPEF, and then the partition's SPEF once for each instance under the instance's path
   (``read_spef -path``). An unannotated or partly annotated driver is a finding.
#. It reads the top's constraints of the mode (``constraints/nfhd_top_func.sdc`` or ``_shift.sdc``) with
   propagated clocks. The partition's input and output delays are not applied. From ``constraints/nfhd_part.sdc``
   the script reads the budget table alone, in a safe interpreter, for the port groups.
#. It adds two settings, both for every instance alike: the bank SRAMs' 10% derate, which the top's constraints
   do not name, and in the func mode a false path to every SI pin, since with the instances flat the paths that
   the top's constraints make false at ``u_part*/scan_in[*]`` end at the SI pins inside each instance.
#. For each instance and group it takes the worst setup and hold slack at the loads on the far side of each pin,
   inside the instance for an input and outside it for an output. Pins whose loads are held constant are left out,
   and so are pins whose loads reach SI pins alone through buffers in the func mode. A negative slack, or a group
   without a timed path, is a finding.

The four instances therefore share the netlist, the parasitics of the partition, the constraints and the two added
settings, and differ only in the top's wires and clock tree around them. Because the partition's budgets are not
applied, a flat slack measures both sides of a boundary path against the whole period. Section 3 reads each side's
use of the period from that slack and the partition's own slack at its share.

5. Final figures of the closed levels
=====================================

The final figures of the closed levels against each budget follow from the closed levels' runs: the partition's
sign-off run on its final layout, the top's sign-off run, and a flat timing run on both. Neither level is closed
yet. The latest figures are those of flat run F3 (fifth pass: the partition of sign-off run S5, the top of the
partial sign-off run TS2 on layout TR8, both read through their sign-off SPEF with every driver annotated;
``runs/flat_timing.rst``, tables in ``runs/flat/f3/``). The partition's own slack on that layout, at these shares,
was +34.3 ps of setup and +5.9 ps of hold over all of its paths (run S5).

.. list-table:: Budgets against flat run F3, worst over the four instances
   :header-rows: 1
   :widths: 16 8 10 22 22 22

   * - Group
     - Dir.
     - Share outside
     - Worst setup, SS func (ps)
     - Worst setup, FF func (ps)
     - Worst hold, any corner and mode (ps)
   * - stream_data
     - in
     - 50%
     - +237.7 (``u_part3``)
     - +535.9 (``u_part3``)
     - +67.8 (``u_part1``, FF)
   * - stream_ready
     - out
     - 50%
     - +334.2 (``u_part0``)
     - +591.7 (``u_part0``)
     - +14.1 (``u_part2``, FF)
   * - beat_data
     - out
     - 50%
     - +265.2 (``u_part2``)
     - +492.3 (``u_part2``)
     - -6.5 (``u_part3``, SS)
   * - beat_ready
     - in
     - 50%
     - +167.7 (``u_part3``)
     - +477.8 (``u_part3``)
     - +114.7 (``u_part1``, FF)
   * - settings
     - out
     - 50%
     - +513.6 (``u_part0``)
     - +701.3 (``u_part2``)
     - +9.6 (``u_part3``, FF)
   * - status_select
     - in
     - 70%
     - +112.1 (``u_part2``)
     - +378.1 (``u_part2``)
     - +108.8 (``u_part1``, FF)
   * - status_count
     - out
     - 50%
     - +509.2 (``u_part0``)
     - +702.3 (``u_part2``)
     - +14.0 (``u_part0``, FF)
   * - reset
     - in
     - 65%
     - +274.5 (``u_part2``)
     - +548.9 (``u_part2``)
     - +164.2 (``u_part1``, FF)
   * - scan_enable
     - in
     - 50%
     - constant (case analysis on ``scan_en``)
     - constant
     - constant
   * - scan_data_in
     - in
     - 50%
     - false in the func mode (``check-scan-paths``); shift +5,217.5 (``u_part3``)
     - false; shift +5,459.6
     - +56.4 (``u_part2``, FF shift)
   * - scan_data_out
     - out
     - 50%
     - -20.1 (``u_part3``)
     - +118.9 (``u_part3``)
     - +93.6 (``u_part0``, FF)

The two misses are ``beat_data`` hold at ``u_part3`` (-6.5 ps at SS, -1.0 ps at FF, and -0.4 ps at ``u_part2`` at
FF), which the top's own sign-off read 4 to 7 ps better through the partition's timing view, and
``scan_data_out`` setup at ``u_part3`` in the func mode (-20.1 ps), the partition's last chain register through
the top to ``scan_out[13]`` on the west edge. No share was changed for them: the hold misses come from the clock
arrival between the levels (boundary skew -57.7 to -165.5 ps in F3), which no budget moves, and both sides of the
scan output path hold half the period each in the func mode, as the top's sign-off configuration states.
