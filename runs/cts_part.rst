===================================
Partition scan and clock tree runs
===================================

.. sectnum::

Scan stitching
==============

The stage ``scan_stitch`` (``flow/scripts/scan_stitch.tcl``) orders the 4,778 scan flops of the placed partition
into four chains of equal length by x, each climbing the western half of its band and coming down the eastern half,
so that it starts and ends near the scan pins on the south edge. Its report (``build/flow/nfhd_part/scan_chains.rpt``)
gave::

    chain  clock    scan_in        scan_out         flops
    0      clk      scan_in[0]     scan_out[0]       1194
    1      clk      scan_in[1]     scan_out[1]       1195
    2      clk      scan_in[2]     scan_out[2]       1194
    3      clk      scan_in[3]     scan_out[3]       1195
    total  4778 of 4778 scan flops

The scan flush (``make scan-flush LEVEL=nfhd_part``) passed on the stitched netlist with these lengths, and failed on
the placed netlist (no chain) and on three broken copies (a cut SI, a skipped flop and two crossed outputs).

Run C1: the first tree
======================

The first tree, built by ``clock_tree_synthesis`` with a BUFx12 root and BUFx4 to BUFx12 buffers, placed the
registers at 366 to 443 ps of insertion at SS and the 27 clock gates at about 230 ps. Setup then failed at the gates'
enables (``report_checks`` before repair)::

    u_scoreboard/gen_entry[15].u_gate/u_icg/ENA   slack -186.5 (VIOLATED)

The enable of each scoreboard entry's gate was ``allocate & (free_entry == g)``, and ``allocate`` holds the match
of the new header against all 24 entries. That path had fit with ideal clocks, but the gate's clock pin is reached
about 165 ps before the registers behind it, and the gate's setup is 54 ps. Repair had not finished its first pass
after ten minutes, and the run was stopped.

Fix and run C2
==============

The gate now opens for the lowest free entry whenever a header is presented (``sec_valid & (free_entry == g)``).
The registers of a free entry are read only once ``entry_valid`` is set, so writing them on a header that is later
dropped changes nothing. All eleven bench runs passed after the change. With the new netlist placed again (WNS
+0.6 ps at SS with ideal clocks), the tree stage reported:

===============================================  ===========  ============
Figure                                           Run C1       Run C2
===============================================  ===========  ============
Setup WNS before repair, func mode               -186.5 ps    -56.0 ps
Setup endpoints failing before repair            487          379
Setup WNS after setup repair                     (stopped)    +0.7 ps
Hold endpoints failing before hold repair        (stopped)    2,066
Hold WNS before hold repair (SS and FF)          (stopped)    -155.3 ps
Hold buffers inserted                            \-           3,146 (+2.2% area)
Hold WNS after repair, flow constraints          \-           +2.5 ps
Setup WNS after hold repair, func mode           \-           -25.6 ps
Setup TNS after hold repair, func mode           \-           -3.84 ns
Utilization                                      57.1%        59%
===============================================  ===========  ============

The registers without a clock gate arrive at 341 to 493 ps at SS, median 390.6 ps, and each gate's registers have a
mean within 20 ps of that median, so the tree builder balanced gated and free branches. The SRAM clock pins hang on
the nearest leaf of the register tree (6 to 52 um from its buffer). The worst setup path after hold repair starts at
``out_ready``, whose input budget leaves 444.5 ps after the mean arrival, and passes a hold buffer that repair put on
the same pin before it fans out to the 256 enables of ``out_data``. This port is the first candidate for the rebudget
after flat timing.

Two earlier attempts of run C2 were lost after the database had been written, because the stage's figures called
``report_worst_slack -corner``, which this OpenROAD does not accept; make removed the half-made target. The figures
now report the worst over the loaded corners.
