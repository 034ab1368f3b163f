==============================
First synthesis of both levels
==============================

.. sectnum::

Cell counts
===========

Both levels were synthesized by ORFS with the flow's settings (``CORNER = WC``, ``SYNTH_ARGS = -noabc``, empty
adder map, LVT, RVT and SLVT, hierarchical). The partition's counts by unit, from
``build/flow/nfhd_part/synth/synth_stat.txt`` of the run at commit 2ef2d67 (``SB_ENTRIES`` 24), are listed below.
Each count holds the unit's own cells, with clock gates and SRAM wrappers as one cell each.

=====================  ======  ==========
Unit                   Cells   Area (um2)
=====================  ======  ==========
``nfhd_scoreboard``    11,463  1,477
``nfhd_hdr_parser``    7,966   1,022
``nfhd_unpacker``      1,297   149
``nfhd_corner_turn``   6,743   846
``nfhd_exp_align``     4,589   524
``nfhd_decompress``    1,902   212
``nfhd_part`` (own)    1,188   171
eight banks            8       5,504
total                  35,210  9,915
=====================  ======  ==========

The planned 25,000 cells are missed by 41%. The front end (parser, unpacker, decompressor and alignment) alone
holds 15,750 cells, where the plan assumed about half the partition for the scoreboard and corner turn together.
The partition stays within the specification's ceiling of 50,000.

Scoreboard size
===============

``SB_ENTRIES`` was set by synthesizing the partition at three values with ``chparam`` in a scratch run (RTL of the
first complete partition, before the group-stage change of commit 2ef2d67). The results are listed below.

==============  ===============  =================
``SB_ENTRIES``  Partition cells  Scoreboard cells
==============  ===============  =================
24              35,188           11,567
32              36,683           13,086
48              40,758           17,066
==============  ===============  =================

An entry costs about 190 cells. No value reaches 25,000, and 24 comes nearest, so the RTL default became 24.
The entry count does not limit throughput, because an entry is freed by its section's last write and the input
stream is serial (see the interface specification, section on the scoreboard).

Top
===

The top's own cells, with the partitions as black boxes, came to 39,562: ``nfhd_aligner`` 9,230, each
``nfhd_align_buffer`` 4,793 (1,476 flops), each ``nfhd_rx_fifo`` 2,397, ``nfhd_settings`` 404 and about 700 of
glue. This misses the planned 16,500 and the specification's ceiling of 33,000. A synthesis of the same RTL with
ABC mapping (Yosys ``synth`` with ABC on the SS RVT libraries, outside the flow) gave 29,053, so most of the excess
comes from ``-noabc``. The storage that the plan itself fixes (four FIFOs of 8 x 75 bits, two capture slots of 286
bits and 24 PRB records of 32 bits for each port, and the output pipeline) is about 11,600 flops. The ceiling is
open and listed in ``signoff/pending``.
