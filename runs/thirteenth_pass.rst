.. ============================================================================
.. thirteenth_pass.rst - the top's detailed routing of TR19b, run again
.. ============================================================================

======================================================
Thirteenth pass: the top's detailed routing, run again
======================================================

.. sectnum::

The thirteenth pass began with the build folder of the twelfth: the partition of sign-off run S6 and the top up to
global routing TR19b, whose detailed routing had stopped with the session in its third iteration. No design,
constraint or flow file changed in this pass; it ran the top's detailed routing again from TR19b.

The flow notes on closing were read again for their corrections. The two that touch a hardened block were already
in the flow: ``flow/scripts/abstract.tcl`` writes each of the partition's timing views in a session of its own,
from the constraints without their driving cells. ``signoff/pending`` has no row whose reason is the sign-off
command's own, so there was no such row to try again.

Detailed routing of TR19b
=========================

``make LEVEL=nfhd_top route NUM_CORES=14`` (``flow/scripts/route.tcl``, at most 64 iterations) started at once
on TR19b's global route, whose stamp had not changed. Its first two iterations repeated the twelfth pass's counts
exactly (33,283 and 9,033), as a run at a fixed thread count does. The counts after each iteration, with the
iteration's elapsed time and processor time:

=========  ==========  =======  =========  ====================
Iteration  Violations  Elapsed  CPU time   TR8 (fifth pass)
=========  ==========  =======  =========  ====================
0          33,283      26:22    5:07:02    34,031
1          9,033       37:34    6:59:44    6,268
2          8,666       25:05    4:25:24
3          2,571       20:30    2:44:14
4          1,256       11:43    0:49:37
5          991         12:01    0:33:57
6          786         11:15    0:27:47
7          698         10:06    0:21:56
8          682         8:05     0:20:58
9          560         9:00     0:26:19
10         322         9:51     0:20:53
11         268         10:10    0:19:38
12         220         14:50    0:25:24
13         212         12:02    0:24:22
14         204         14:01    0:24:15
15         167         10:50    0:23:03
16         177         14:08    0:21:09
17         161         12:04    0:27:55
18         115         9:36     0:17:32
19         106         10:46    0:16:39
20         75          9:06     0:16:02
21 (a)     70          4:18     0:05:20
22 (b)     11          12:44    2:16:53
23 (a)     11          1:10     0:01:10
24 (a)     11          0:29     0:00:30
25         11          4:15     0:04:41
26 (a)     11          0:33     0:00:33
27 (b)     7           2:51     0:34:59
28 (a)     7           0:10     0:00:11
29 (b)     18          1:59     0:23:51
30-31 (a)  18          2:24     0:02:26
32 (b)     1           3:41     0:40:12
33-34      1           0:46     0:00:48
35 (b)     0           1:55     0:10:11
=========  ==========  =======  =========  ====================

(a) a guides-tiles iteration and (b) a stubborn-tiles iteration, as the router names them.

TR8, on the fifth pass's narrower strip and without the SRAM clock nets' rule, ended without violations after 14
iterations in 2 h 6 min. From the fifth iteration on, each of TR19b's iterations took 8 to 15 minutes of elapsed
time for only 16 to 28 minutes of processor time, about two busy threads of fourteen on average, so the time goes
to a few clips that the router works on alone, not to the whole top. The last counts were mostly M4 shorts and end-of-line
keep-outs (33 and 49 of 212 after iteration 13), then M2 keep-outs and V3 cut spacing. The router writes where its
markers stand only at its end (``logs/route_drc.rpt``), so where those clips lie has not been read yet; the
candidates are the 43 SRAM clock nets that keep the tree's double spacing and the beats across port 2's fence,
where DR17 found most of TR17's markers.

The first stubborn-tiles iteration (22) took the count from 70 to 11 at full use of the threads. The run then
went on by stubborn-tiles and guides-tiles iterations: 7 after iteration 27, 18 after 29 to 31, 1 after 32 to 34
and 0 after iteration 35, in 5 h 37 min (30 h 36 min of processor time), with 707,417 um of wire and 827,212 vias.
Final and GDS (``make LEVEL=nfhd_top gds``) followed in under a minute, and the picture
``nfhd_top_tr19b_route.png`` is drawn by ``make LEVEL=nfhd_top image`` from that final database.

Partial sign-off run TS3
========================

``signoff run signoff/nfhd_top.toml --only parasitics,slack,clocks,electrical,corners`` (twelve threads, about 9
minutes) on TR19b's final database: SIGNOFF FAIL for this partial run (parasitics and corners pass; slack fails;
clocks and electrical open).

- Setup, func, SS: -37.0 ps, 15 of 16,848 endpoints, 0.217 ns in all (port 1's alignment buffer,
  ``head_next_index[0]`` to ``head_missing[4]``); TS2 on TR8: -41.4 ps on 49. The output budgets pass (TS2:
  -35.2 ps on 5 ``eq_data``), so that pending row is removed.
- Hold: -2.7 ps at SS and -1.7 ps at FF, in both modes, on up to two endpoints (``u_part0/out_data[204]`` to port
  0's slot 3 beat register).
- Port skew at SS: 69.7 ps against 44.45 ps, 2 of 610 port registers over (TS2: 113.8 ps, 435 of 603).
- Slew: 3 pins up to 333.6 ps against 320 ps (two output buffers).

Flat timing on TS3, the top's ECO stage and the rest of the top's sign-off checks were not run in this pass.

Continuous integration
======================

``.ci/run`` from a clean clone with an empty HOME passed at commit 45372e3 (7 passed, 0 failed, about 19
minutes), beside the detailed routing.
