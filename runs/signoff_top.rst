================================
Top sign-off run TS1
================================

.. sectnum::

Verdict
=======

``signoff run signoff/nfhd_top.toml -j 8`` (signoff 1.6d) ran on the routed top of run TR1 (commit a5f0b62) and the
partition views and GDS of run S1, in 69 minutes beside the partition's next pass. The flow's files were copied to
one folder first and given with ``-D flow=...``, so that the partition's later runs could not change them under
the check. It ended::

    SIGNOFF FAIL nfhd_top (not signed off): 19 passed; failed: gatesim, rtl, macros, power, ir, drc, slack, clocks,
    electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, placement, size, design, structure, equiv, parasitics, corners, grid, crossings, bench (16 items),
routing (0 router violations), coverage, lvs, exceptions (the func mode's scan false paths with the proof of
``check-scan-paths``), constrained, sdc, mutants (29 of 30, control 18 of 20) and goals. ``levels`` is open
because the partition's own run S1b says OPEN.

Failing checks by class
=======================

==========  =====  ==========================================================================================
Check       Items  Figure and cause
==========  =====  ==========================================================================================
rtl         1      4 of 14,777 registers' next states differ from the RTL: ``g_port[0..3].u_rx_fifo.read_state[0]``.
                   Yosys's FSM pass recodes the reset-less ``read_state`` one-hot, and the all-zero code has
                   no way out (OW-12)
gatesim     12     every run on the synthesized netlist, from each random start: port 1 never delivers
                   (``no beat and no MAC transfer``, or missing samples on port 1); the 12 runs on the final
                   netlist pass. Read with the rtl item: a port whose one-hot ``read_state`` starts at zero
power       1      ERROR: the workload hangs on the final netlist from the all-zero start (``rx_ready`` 0 on
                   every port), the same fault
ir          1      ERROR, as power
macros      1      the partition's LEF differs from the one the layout was made with in 13 obstruction
                   layers (LVTN to SLVTP and more): the top was laid out on the early views from the
                   partition's tree, the check reads the routed abstract
drc         2      M6.W.2 (206 markers, M6 wider than 640 nm upright) and V7.M7.EN.1 (39), in the power
                   grid's via stacks from M5 to M8 over the strip (for example at (162.30, 133.60))
slack       11     setup func SS -174.2 ps (108 of 13,126 endpoints, 7.41 ns), from ``u_reset_sync_clk`` into
                   the alignment buffers' slot gate enables (OW-7); hold in every mode and corner (below);
                   output hold -10.1 ps at TT and -16.8 ps at FF from ``u_part2/scan_out[2]`` to ``scan_out[10]``
clocks      5      port skew 222.9 ps at SS against 44.45 ps (288 of 314 port registers, the alignment
                   buffers' slot beats at 576 ps against a mean of 799 ps), 149 ps at TT, 103 ps at FF;
                   clock-pin slew 120.3 ps at TT against 60 ps on 22 pins behind ``u_aligner``'s overflow
                   gates, func and shift
electrical  2      7 pins above the 320 ps slew limit, up to 350 ps (``stat_count_pin[45]``,
                   ``u_align_buffer`` of port 3), func and shift
record      1      ERROR: ``runs/signoff.csv`` has no row for the top yet. ``--only record --record`` cannot
                   write one ("the checks that ran gave no figure"); the next full run records
==========  =====  ==========================================================================================

Timing
======

Slack of each mode and corner, with sign-off's extraction and the 5% derate (TNS over the failing endpoints):

=====  ======  ===========================  =================================
Mode   Corner  Setup (ps)                   Hold (ps)
=====  ======  ===========================  =================================
func   SS      -174.2 (TNS 7.41 ns, 108)    -341.7 (TNS 611.7 ns, 6,476)
func   TT      +74.2                        -244.3 (TNS 493.9 ns, 7,005)
func   FF      +125.6                       -184.8 (TNS 442.8 ns, 7,571)
shift  SS      +283.3                       -397.5 (TNS 769.6 ns, 8,191)
shift  TT      +396.6                       -296.3 (TNS 624.1 ns, 9,199)
shift  FF      +454.6                       -235.3 (TNS 555.9 ns, 10,660)
=====  ======  ===========================  =================================

Hold was left unrepaired in this pass (``HOLD_SLACK_MARGIN = -1000``): the worst func path runs from a slot
beat of port 3's alignment buffer into its record words, both behind gates that the tree clocks apart (OW-6); the
worst shift paths are chain links between gated and free registers. The mean clock arrival is 799 ps at SS, the
skew at the registers 412 ps.

The setup miss at SS is the alignment buffers' gate enables: the enable comes from deep logic (here from the
reset synchronizer) and the gate's clock pin is reached before the registers behind it.

Next steps
==========

- The tree of the next pass (``cts.tcl``: blocks fed from the root, one delay chain, gated branches aligned) gave
  hold -172.2 ps on 7,357 paths at the tree stage on this placement, against -290.1 ps on 13,439 in run TC1,
  and turns the top's hold repair back on.
- ``read_state`` keeps its two-bit code (RTL change with ``check-fsm``), which clears rtl, gatesim, power and ir.
- The top's layout reads a partition LEF equal to the routed one, or the check's LEF difference is removed at
  its source (early and routed abstracts with the same obstruction layers).
- The grid's M5 to M8 via stacks get a via array that keeps M6 within 640 nm.
