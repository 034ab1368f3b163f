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

The first flat run (run F1 of the run records) took the routed partition and the top at global routing. Its
boundary misses come from the clock arrival between the levels: the top's registers are clocked 78 to 237 ps after
the partitions' registers on average. A budget shift cannot recover that, so every budget still stands as first
set, and the rebudget follows the next flat run on the top's rebuilt tree.
