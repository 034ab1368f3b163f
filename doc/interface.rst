======================================
Narbonne-FHD interface specification
======================================

.. sectnum::
   :depth: 2

Design
======

Narbonne-FHD receives eCPRI frames of O-RAN uplink sections from four 25GbE MACs and sends the equalizer one beat
per subcarrier and port, each holding the 16-bit I/Q of eight antenna-carrier streams. The ports of the top
``nfhd_top`` and of the partition ``nfhd_part`` and the in-band registers are described here. Clocks, floorplan and
timing are given in the Narbonne-FHD specification.

All streams use valid/ready handshakes. A transfer happens in a cycle in which valid and ready are both high. A
sender keeps valid high and its payload unchanged until the transfer, and never makes valid wait for ready. A
receiver may raise or drop ready at any time. The partition's output beats are the one exception, described with
the partition ports. Bits are numbered from 0 at the least significant end.

Ports
=====

Partition ports
---------------

The partition ``nfhd_part`` has the ports below. All are in ``clk``. Every one except the scan ports is registered
next to its pin with no logic between pin and flop, and every output comes straight from a flop.

The output beats use a handshake of their own, because ``out_ready`` reaches the output register only through its
pin register. A beat is presented with ``out_valid`` high for exactly one cycle, and only in a cycle n for which
``out_ready`` was high in cycle n - 2. The receiver takes every beat presented, so ``out_ready`` high in cycle n
promises room for one beat in cycle n + 2. A beat that finds ``out_ready`` low waits in the partition with
``out_valid`` low, and its payload at ``out_*`` is not defined while ``out_valid`` is low. Beats leave in order.

==================  ===  =====  =====================================================
Port                Dir  Width  Description
==================  ===  =====  =====================================================
``clk``             in   1      Core clock
``rst_n``           in   1      Synchronous reset, active low, registered at the pin
``scan_en``         in   1      Scan shift enable, test enable of every clock gate
``scan_in``         in   4      Scan chain inputs, unused before scan insertion
``scan_out``        out  4      Scan chain outputs, tied low before scan insertion
``in_valid``        in   1      Input beat valid
``in_ready``        out  1      Input beat accepted
``in_data``         in   64     Frame bytes, byte i in bits 8i+7 to 8i
``in_keep``         in   8      Byte i valid
``in_last``         in   1      Last beat of the frame
``in_error``        in   1      Frame is bad, read only with ``in_last``
``out_valid``       out  1      Output beat valid
``out_ready``       in   1      Room for an output beat two cycles later
``out_data``        out  256    I/Q of streams 0 to 7, stream s in bits 32s+31 to 32s
``out_subcarrier``  out  12     Subcarrier of the beat, 0 to 3,275
``out_symbol``      out  8      Symbol number of the beat
``out_missing``     out  8      Stream s had no data for the beat's PRB
``out_last``        out  1      Last beat of a tile
``cfg_valid``       out  1      One-cycle pulse for each forwarded top-setting write
``cfg_addr``        out  6      Setting address
``cfg_data``        out  16     Setting value
``stat_sel``        in   3      Counter select, quasi-static
``stat_count``      out  16     Selected counter, 2 cycles after ``stat_sel``
==================  ===  =====  =====================================================

Top ports
---------

The top ``nfhd_top`` has the ports below, where p is 0 to 3. MAC port p feeds partition ``u_part``\ p.

=====================  ===  =====  ===========  =========================================================
Port                   Dir  Width  Clock        Description
=====================  ===  =====  ===========  =========================================================
``clk``                in   1      none         Core clock, 1.125 GHz
``rst_n``              in   1      async        Core reset, active low
``mac_clk``            in   1      none         MAC clock, 390.625 MHz
``mac_rst_n``          in   1      async        MAC reset, active low
``test_mode``          in   1      static       Bypasses the reset synchronizers
``scan_en``            in   1      ``clk``      Scan shift enable
``scan_in``            in   20     chain        Chains 0 to 18 in ``clk``, 19 in ``mac_clk``
``scan_out``           out  20     chain        As ``scan_in``
``rx``\ p\ ``_valid``  in   1      ``mac_clk``  MAC beat valid
``rx``\ p\ ``_ready``  out  1      ``mac_clk``  MAC beat accepted
``rx``\ p\ ``_data``   in   64     ``mac_clk``  As ``in_data``
``rx``\ p\ ``_keep``   in   8      ``mac_clk``  As ``in_keep``
``rx``\ p\ ``_last``   in   1      ``mac_clk``  As ``in_last``
``rx``\ p\ ``_error``  in   1      ``mac_clk``  As ``in_error``
``eq_valid``           out  1      ``clk``      Equalizer beat valid
``eq_ready``           in   1      ``clk``      Equalizer beat accepted
``eq_data``            out  256    ``clk``      As ``out_data``
``eq_port``            out  2      ``clk``      Port of the beat
``eq_subcarrier``      out  12     ``clk``      As ``out_subcarrier``
``eq_symbol``          out  8      ``clk``      As ``out_symbol``
``eq_missing``         out  8      ``clk``      As ``out_missing``, all set on a zero beat
``stat_port``          in   2      ``clk``      Port whose counters are read, quasi-static
``stat_sel``           in   4      ``clk``      Counter select, quasi-static
``stat_count``         out  16     ``clk``      Selected counter, valid 5 cycles after a change of select
=====================  ===  =====  ===========  =========================================================

Frames
======

Beats
-----

A frame is an Ethernet frame from the destination address, without preamble and FCS. Byte i of a beat is
``data[8i+7:8i]``. Every beat of a frame except the last has ``keep`` = 0xFF, and the last has ``keep`` = 2\
:sup:`n` - 1 for n = 1 to 8 valid bytes. The sender must keep to this. ``last`` marks the last beat, and ``error``
with ``last`` marks a bad frame. Multi-byte fields are big-endian, and bit 7 of a byte is its first bit.

Headers
-------

The headers are laid out as below, where h is 14, or 18 with one VLAN tag. Fields not named are ignored.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 0 to 11
     - Destination and source address
     - Ignored
   * - 12 to 13
     - Ethertype, or 0x8100 for a VLAN tag
     - A tag is skipped with its 2-byte TCI, once. The ethertype must then be 0xAEFE
   * - h
     - eCPRI revision (bits 7 to 4), C (bit 0)
     - Revision must be 1. C is ignored
   * - h + 1
     - eCPRI message type
     - 0x00 for IQ data, 0x3F for configuration
   * - h + 2 to h + 3
     - Payload size
     - Bytes after the common header. The payload ends at byte h + 4 + size
   * - h + 4 to h + 5
     - ecpriRtcid (IQ data)
     - The eAxC ID
   * - h + 6 to h + 7
     - ecpriSeqid (IQ data)
     - Ignored
   * - h + 8
     - dataDirection (bit 7), payloadVersion (bits 6 to 4), filterIndex (bits 3 to 0)
     - Direction must be 0 (uplink) and version 1
   * - h + 9
     - frameId
     - 0 to 255
   * - h + 10
     - subframeId (bits 7 to 4), slotId bits 5 to 2 (bits 3 to 0)
     - Subframe 0 to 9
   * - h + 11
     - slotId bits 1 to 0 (bits 7 to 6), startSymbolId (bits 5 to 0)
     - Slot 0 to 1, symbol 0 to 13
   * - h + 12 on
     - Sections
     - Until the payload ends

Bytes after the payload's end, such as Ethernet padding, are ignored. A frame whose bytes end before its payload
does is truncated, and it is handled exactly as a frame that ends with ``error`` set.

The symbol number of an IQ packet is its place in the 280 symbols of a radio frame, modulo 256:

    symbol = (280 frameId + 14 (2 subframeId + slotId) + startSymbolId) mod 256

It is used for ``out_symbol``, ``eq_symbol`` and all ordering. Symbol a is newer than symbol b when (a - b) mod 256
is 1 to 127, and older otherwise when they differ.

The packet's stream is the lowest s for which ``EAXC_ID[s]`` equals ecpriRtcid and bit s of ``STREAM_ENABLE`` is
set.

Discarded frames
----------------

A frame that fails a check on its headers is discarded whole. It counts once in ``discarded``, whatever its end, and
nothing of it reaches the scoreboard. The checks are listed below.

==================  ==========================================================================
Check               Discarded when
==================  ==========================================================================
Length              The frame ends within its Ethernet or eCPRI common header
Ethertype           Not 0xAEFE after at most one VLAN tag
eCPRI               Revision not 1, or message type neither 0x00 nor 0x3F
IQ payload          Payload size under 8
Application header  Direction 1, version not 1, subframe over 9, slot over 1 or symbol over 13
Stream              No enabled stream has the packet's eAxC ID
==================  ==========================================================================

Sections
--------

Sections follow the application header until the payload ends. A section header is 4 bytes, as follows.

==========================  ==================  =======================================
Bits                        Field               Rule
==========================  ==================  =======================================
byte 0, byte 1 bits 7 to 4  sectionId, 12 bits  Kept with the section, otherwise unused
byte 1 bit 3                rb                  Must be 0
byte 1 bit 2                symInc              Must be 0
byte 1 bits 1 to 0, byte 2  startPrbu, 10 bits  First PRB
byte 3                      numPrbu             1 to 16 PRBs
==========================  ==================  =======================================

The body holds numPrbu PRBs in ascending order. A PRB is the parameter byte, where the method has one, and 24
samples (12 subcarriers in ascending order, I then Q for each) of w bits each, packed MSB first with no padding. A
group of four subcarriers is eight samples, exactly w bytes, so every field is byte aligned. The stream's ``COMP``
register sets the format, as below.

============================  ========  =======================  ==  =========  ===========
Compression                   ``COMP``  Parameter byte           w   PRB bytes  Group bytes
============================  ========  =======================  ==  =========  ===========
Block floating point, 8-bit   0x0008    exponent in bits 3 to 0  8   25         8
Block floating point, 9-bit   0x0009    exponent in bits 3 to 0  9   28         9
Block floating point, 12-bit  0x000C    exponent in bits 3 to 0  12  37         12
Block floating point, 14-bit  0x000E    exponent in bits 3 to 0  14  43         14
mu-law, 8-bit                 0x0108    shift in bits 3 to 0     8   25         8
Plain 16-bit                  0x0210    none                     16  48         16
============================  ========  =======================  ==  =========  ===========

Sections that break a rule are handled as follows. Each counts once in ``invalid`` unless stated.

.. list-table::
   :header-rows: 1

   * - Case
     - Handling
   * - rb = 1, symInc = 1, numPrbu over 16, or startPrbu + numPrbu over ``CARRIER_PRBS``
     - Section skipped by its length, the rest of the packet is read
   * - numPrbu = 0
     - Rest of the packet ignored
   * - The stream's ``COMP`` is not one of the six codes
     - Rest of the packet ignored, since the PRB size is unknown
   * - Section header or body runs past the payload's end, or 1 to 3 bytes follow the last section
     - Truncated packet, counted in ``error`` and not in ``invalid``, also when the section breaks another rule. The
       section is not matched, so it opens no tile and counts in neither ``duplicate`` nor ``late``

A frame whose bytes end inside a section that breaks a rule counts that section in ``invalid`` and the packet in
``error``.

Configuration
=============

Configuration packet
--------------------

A configuration packet (message type 0x3F) carries N records of 4 bytes, where N is the payload size divided by 4
and a remainder is ignored. Byte 0 of a record is the register address, byte 1 is ignored, and bytes 2 and 3 are the
data, big-endian. Records take effect in packet order, each after the one before, and apply to every packet that
follows their own and to none before it. A record to ``CARRIER_PRBS``, ``STREAM_ENABLE`` or ``EAXC_ID`` waits,
and holds the input, until no tile is open and no readout is pending, also when it leaves the value unchanged or is
ignored. A record is applied as soon as it is parsed, so when the packet later ends with ``error`` or is truncated,
the records before that point stand. There is no read path, and the registers are seen only through their effects.

Register map
------------

Each partition has the registers below, written by its own port's configuration packets. Values in brackets are set
by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Meaning [reset]
   * - 0x00
     - ``CARRIER_PRBS``
     - 8 to 0
     - PRBs of the carrier, 1 to 273 [273]. A write of 0 or over 273 is ignored
   * - 0x01
     - ``STREAM_ENABLE``
     - 7 to 0
     - Streams in use [0xFF]
   * - 0x02
     - ``DEADLINE``
     - 15 to 0
     - Tile deadline in ``clk`` cycles from the tile's opening, 0 for 65,536 [8,192]
   * - 0x08 + s
     - ``EAXC_ID[s]``
     - 15 to 0
     - eAxC ID of stream s [s]
   * - 0x10 + s
     - ``COMP[s]``
     - 9 to 8, 4 to 0
     - Method (0 BFP, 1 mu-law, 2 plain) and width [0x0009]
   * - 0x18 + s
     - ``SCALE[s]``
     - 3 to 0
     - Right shift after the exponent [0]
   * - 0x40 to 0x7F
     - Top settings
     - 15 to 0
     - Forwarded as ``cfg_addr`` = address - 0x40 and ``cfg_data``, one ``cfg_valid`` pulse

Writes to other addresses are ignored. Data bits outside a register's bits are ignored, and the range check of
``CARRIER_PRBS`` applies to bits 8 to 0, so a write of 0x0201 sets 1. ``COMP`` stores any value of its bits (0x0428
is held as 0x0008), and an illegal one shows only in the sections of that stream. A ``DEADLINE`` write applies at
once, to open tiles too.

Top settings
------------

The top holds the settings below in ``nfhd_settings``. They are shared by all ports and reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Name
     - Bits
     - Meaning [reset]
   * - 0x00
     - ``ALIGN_TIMEOUT``
     - 15 to 0
     - Cycles the sequencer waits for an empty enabled port, 0 for 65,536 [16,384]. It must be at least 64 above
       the ``DEADLINE`` of every enabled port, a margin that covers the cycles from a tile's release to its first beat
       at the sequencer. Otherwise a port whose tile waits for its deadline is zero-filled for the rest of the symbol
   * - 0x01
     - ``PORT_ENABLE``
     - 3 to 0
     - Ports the sequencer serves [0xF]
   * - 0x02
     - ``CARRIER_PRBS``
     - 8 to 0
     - PRBs per symbol for the sequencer, 1 to 273 [273]. A write of 0 or over 273 is ignored

Other addresses are ignored, and so are data bits outside a setting's bits. The range check of the sequencer's
``CARRIER_PRBS`` is the same as in section "Register map". Writes from several ports in one cycle are applied in
port order, so for each address the highest port's value stands. The sequencer's ``CARRIER_PRBS`` is separate from
the partitions' and must be written to match them.

Sample arithmetic
=================

Each sample, I and Q alike, is turned into 16 bits exactly as follows.

1. The mantissa m and exponent e are taken from the field. For BFP, m is the w-bit field as two's complement and
   e is bits 3 to 0 of the parameter byte. For mu-law, the code c is inverted (c' = not c), and m = -M when
   bit 7 of c' is 1 and M otherwise, with M = (((c'[3:0] x 2) + 33) x 2^c'[6:4]) - 33, from 0 to 8,031. Its e
   is bits 3 to 0 of the parameter byte. For plain 16-bit, m is the field as two's complement and e is 0.
2. The value is v = m x 2^e, exact, at most 30 bits signed.
3. With sh = ``SCALE[s]``, the aligned value is v when sh is 0 and floor((v + 2^(sh-1)) / 2^sh) otherwise,
   which rounds half up.
4. The result saturates to -32,768 to 32,767.

The I/Q word of a subcarrier is 32 bits, with Q in bits 31 to 16 and I in bits 15 to 0. Worked values are listed
below.

======  ============  ==  =========  ============  =======
Method  Field         e   ``SCALE``  v             Result
======  ============  ==  =========  ============  =======
BFP 9   0x0FF         2   0          1,020         1,020
BFP 9   0x100         7   0          -32,768       -32,768
BFP 9   0x0FF         8   0          65,280        32,767
BFP 12  0x801         4   3          -32,752       -4,094
BFP 14  0x2001        15  15         -268,402,688  -8,191
mu-law  0x00          0   0          -8,031        -8,031
mu-law  0x80          0   0          8,031         8,031
mu-law  0xFF or 0x7F  0   0          0             0
mu-law  0xEA          1   0          106           106
mu-law  0x00          4   0          -128,496      -32,768
plain   0xFFFD        0   1          -3            -1
plain   0xFFFF        0   1          -1            0
plain   0x0003        0   1          3             2
plain   0x8000        0   1          -32,768       -16,384
======  ============  ==  =========  ============  =======

Tiles and scoreboard
====================

Tiles
-----

A tile is one symbol's 16 PRBs (192 subcarriers) of all eight streams. PRB p lies in tile t = p div 16, so the
carrier has ceil(``CARRIER_PRBS`` / 16) tiles, 18 for 273 PRBs, and tile t holds min(16, ``CARRIER_PRBS`` - 16t)
PRBs. The last tile of 273 PRBs holds PRB 272 alone. A tile's key is (symbol, t), ordered by symbol and then by t.
The partition has two tile slots. R is the key of the last released tile, and there is none after reset.

Section header
--------------

A section's PRBs lie in at most two tiles. At its header the scoreboard applies the rules below in order.

1. A PRB whose tile is not newer than R is late and is dropped. If every PRB is late, the section is dropped
   and counts once in ``late``.
2. A tile of the section that is newer than R and not open needs a free slot. While none is free the header
   waits and holds the input. A header that needs two new tiles waits until two slots are free. The packet
   counts once in ``third_tile`` when it first waits while both slots hold open tiles. A wait for a slot whose
   tile is still being read out is ordinary back-pressure and is not counted. When a tile opens, its PRB map is
   cleared and its deadline timer starts. A waiting header opens nothing and is matched again in every cycle, so
   it becomes late if its tile is released meanwhile.
3. A PRB already in its tile's map, or in the PRB mask of a section in flight of the same stream and tile, is a
   duplicate and is dropped. A section is in flight from its header until its last group is written, and its mask
   counts in both of its tiles, so a repeat of PRB 16 right behind a section of PRBs 14 to 17 is a duplicate. A
   section with any duplicate PRB counts once in ``duplicate``.
4. A section with PRBs left takes the lowest free entry until its last group is written or dropped. While no
   entry is free, every header waits and holds the input.

The match against every entry and both maps is made in one cycle, so headers on consecutive beats see each other. No
header is matched in a cycle in which a tile is released, so a tile never opens behind R. The PRBs that survive are
written, and the others are not. A header of a packet is matched only after the previous packet's end has been
applied, so it sees that packet's rollback.

Writes, release and readout
---------------------------

A PRB counts in its tile's map when its last group (subcarriers 8 to 11) is written. Every write carries its tile
key, and a write whose tile has been released is dropped. The oldest open tile is released when its map is full,
that is when every enabled stream has every PRB of the tile, or when its timer reaches ``DEADLINE``. A newer tile
never leaves before an older one, even when it is full or past its deadline first. A release by the deadline counts
once in ``deadline``. A tile that is full when it is released counts as full, also when its deadline has passed. A
PRB whose last group is written in the cycle of its tile's release counts in the released map. The deadline counts
``clk`` cycles, whatever back-pressure holds the data, so two tiles opened a few cycles apart leave by their
deadlines a few cycles apart, also while a header waits for a slot.

A full tile is released in the cycle after its last PRB is written, or after the older tile when that is still open,
and until then its PRBs are in its map. A header matched before the release therefore finds them present and counts
in ``duplicate``, and one matched after it counts in ``late`` when all its PRBs are late. At the ports this gives the
outcomes below. The section's PRBs of the full tile are dropped in every case, so the beats are the same.

.. list-table::
   :header-rows: 1

   * - Header
     - Counted in
   * - Of a later packet, the full tile being the oldest open tile
     - ``late``, because a packet's end is applied only after its writes
   * - Any packet, while the full tile waits behind an older open tile
     - ``duplicate``
   * - Of the same packet, directly after the section that completes the tile, with the beats arriving back to back
       (as after a held input)
     - ``duplicate``
   * - Of the same packet, otherwise
     - ``duplicate`` or ``late``, depending on when its beat arrives

A released tile is read out in pairs k = 0 to 6n - 1, where n is its number of PRBs, and each pair gives two beats.
A read takes all eight banks, so reads and writes cannot share a cycle. A read wins, and it is issued only while the
registers behind the banks are empty, so writes get at least the four cycles after each read. The slot is freed once
its last pair has been read, so a tile in readout is never overwritten. Released tiles are read out in release
order. A tile that was never opened before a newer tile of its port was released produces no beats at all, and its
sections are late from then on.

Errors
------

When a packet ends with ``error`` or is truncated, it counts once in ``error``, and the PRBs that it set are
cleared from the maps of the tiles that stay open. A tile released before the packet's end is applied, or in the
same cycle, leaves as written, whether it is full or has reached its deadline. The packet's samples in it are not
flagged, and the same PRBs in a later packet are late. A tile completed by the bad frame's last beat therefore
leaves with the packet's samples when it is the oldest open tile, because a full tile is released in the cycle
after its last PRB is written and a packet's end is applied no earlier.

Corner-turn buffer
==================

The buffer has eight banks of 256 words of 64 bits. Stream s, pair k (0 to 95) of slot j is held in the bank and
word below, so that a read of one pair finds the eight streams in eight different banks.

=========================  ===========================================================================
Item                       Rule
=========================  ===========================================================================
Bank                       (k + s) mod 8
Address                    128 j + k
Word                       I/Q of subcarrier 2k + 1 in bits 63 to 32, of subcarrier 2k in bits 31 to 0
Write of group g of PRB p  Pairs 6p + 2g and 6p + 2g + 1, in two banks
Read of pair k             All eight banks at 128 j + k, rotated by k mod 8 into two beats
=========================  ===========================================================================

Output beats
============

A partition sends each released tile as 12n beats in subcarrier order, and the top sends the same beats at ``eq_*``
with the port added. The fields are as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``out_data``, ``eq_data``
     - I/Q word of stream s in bits 32s + 31 to 32s, zero where the stream's flag is set
   * - ``out_subcarrier``, ``eq_subcarrier``
     - 192 t + 2k on the first beat of pair k, 192 t + 2k + 1 on the second
   * - ``out_symbol``, ``eq_symbol``
     - The tile's symbol
   * - ``out_missing``, ``eq_missing``
     - Bit s set when PRB k div 6 of the tile is not in the map for stream s. A disabled stream is always flagged
   * - ``out_last``
     - Set on the tile's last beat
   * - ``eq_port``
     - The partition's port

A zero beat of the sequencer has ``eq_data`` = 0 and ``eq_missing`` = 0xFF, with the expected symbol and subcarrier.

Alignment and sequencer
=======================

Alignment buffer
----------------

Each port's beats enter one of five capture slots at the partition's pins and are stored in a ring of 256 beats in
one SRAM. ``out_ready`` is raised only while the slot that the next beat would land in will be free, and the ring
has room. A sequencer read wins the SRAM over a write, and the beats then wait in the capture slots. The flags, symbol and first subcarrier of each PRB are kept
once in 24 records, which is enough for any 256 beats.

Sequencer
---------

The sequencer emits, for each expected symbol E and subcarrier C, one beat of each enabled port in port order 0 to
3, and then goes on to C + 1. After C = 12 ``CARRIER_PRBS`` - 1 it is at a symbol boundary. The head beat h of port
p is the oldest beat in its buffer, and keys (symbol, subcarrier) are ordered by symbol and then by subcarrier. Port
p is served by the rules below.

.. list-table::
   :header-rows: 1

   * - Head of port p
     - Outcome
   * - h equals (E, C)
     - h is emitted
   * - h older than (E, C)
     - h is dropped and counts in ``old``, and the next head is tried
   * - h newer than (E, C)
     - A zero beat is emitted for p at once, and h stays
   * - Buffer empty, another enabled port holds a beat, p not absent
     - The sequencer waits. After ``ALIGN_TIMEOUT`` cycles of waiting it emits a zero beat for p and marks p absent
   * - Buffer empty, p absent
     - A zero beat is emitted at once
   * - No enabled port holds a beat
     - Nothing is emitted and no timer runs

Skew between ports is absorbed up to ``ALIGN_TIMEOUT`` cycles of waiting. A port later than that is zero-filled, and
its beats are dropped as old until it catches up.

Absence ends when the port's head beat is not older than (E, C). At a symbol boundary, and after reset, the
sequencer waits until an enabled port holds a beat. It then drops heads whose symbol is not newer than the last
symbol emitted (counted in ``old``), and starts at E = the oldest head symbol among the enabled ports, C = 0. The
beats of a disabled port are never emitted, and its buffer is drained and discarded. Each zero beat counts in
``zero_filled`` of its port. A beat waits at ``eq_*`` while ``eq_ready`` is low. ``eq_*`` are driven from a two-entry queue through a
multiplexer on its read pointer, and ``eq_ready`` reaches only the queue's pointer, count and valid flops.

MAC FIFO and resets
===================

MAC FIFO
--------

Each port has an 8-entry FIFO from ``mac_clk`` to ``clk``. An entry holds the beat's data, keep, last and error, and
a first flag that the write side sets on each packet's first beat. In normal operation ``rx``\ p\ ``_ready`` is high
while the FIFO has room, and the read side forwards entries to ``in_*`` in order.

Reset handshake
---------------

The FIFO pointers are set only by a handshake between the two sides, through two-flop synchronizers, as follows.

1. A reset of ``mac_clk`` puts the write side in HOLD. In HOLD, and in RELEASE after it, ``rx``\ p\ ``_ready`` is
   low and nothing is written. HOLD raises ``req``.
2. On seeing ``req`` the read side, if it is not in reset, forwards the remaining entries as usual. If the last
   beat forwarded did not end a packet, it then sends a terminator beat (data 0, keep 0xFF, last 1, error 1) and
   waits for it to be accepted. If the read side is in reset, or enters reset meanwhile, it forwards nothing.
   It then sets its read pointer to 0 and raises ``ack``. It raises ``ack`` only after setting its pointer in
   the same handshake, also from a random start state. While ``req`` or ``ack`` is high it reads no entry except
   for this drain.
3. The write side in HOLD, on seeing ``ack`` while its own reset is over, sets its write pointer to 0 and goes to
   RELEASE, dropping ``req``. The read side drops ``ack`` when ``req`` falls, and reads again once its copy of
   the write pointer is 0. On seeing ``ack`` low, the write side goes to normal operation and
   ``rx``\ p\ ``_ready`` rises while the FIFO has room.

With nothing to drain, the handshake takes four synchronizer crossings and ends within 8 ``mac_clk`` and 6 ``clk``
cycles after both resets have ended at the logic. When the partition cannot accept the drain, the handshake waits
for it, and ``rx``\ p\ ``_ready`` stays low until the cut packet has been ended.

Resets
------

The minimum lengths at the pins, and the delays from the pins to the logic, are given in the Narbonne-FHD
specification, section "Resets". No port accepts a transfer while the logic behind it is in reset. During ``rst_n``,
``in_ready``, ``out_valid`` and ``eq_valid`` are low, and the FIFO read sides pop nothing. During ``mac_rst_n``,
``rx``\ p\ ``_ready`` is low. Each case is listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` alone
     - Partitions, their registers and counters, alignment buffers, sequencer, settings and status are reset. Tiles in flight are lost. The FIFOs keep their entries and pointers, and fill while the read sides are in reset. After the reset the read side discards entries up to one with the first flag, which it forwards, so a cut packet is never delivered in part
   * - ``mac_rst_n`` alone
     - The write sides hold and the handshake runs. Entries already written reach the partition, and a cut packet ends with the terminator, counted in ``error`` with its unreleased PRBs cleared. A packet cut inside its headers is judged with the terminator's bytes, so it may count in ``discarded`` instead of ``error``. The ``clk`` side, settings and counters are unchanged
   * - Both together, from the same instant as at power-up
     - Both sides are reset and forward nothing. The handshake sets both pointers to 0, and ``rx``\ p\ ``_ready`` rises after it. This is the power-up case, from any start state
   * - ``rst_n`` during a ``mac_rst_n`` handshake
     - The read side stops the drain, sets its pointer to 0 and raises ``ack``. The cut packet is not ended with a terminator, and the partition's reset clears it
   * - Resets of either domain in any order and spacing, each at least the minimum length
     - Both pointers end at 0, and no entry is forwarded twice
   * - Access in the first cycle after ``rst_n`` ends at the pin
     - Accepted only once the logic behind the port has left reset and raised its ready, 2 to 5 cycles later or more
   * - Access in the first cycle after ``mac_rst_n`` ends
     - Not accepted until the handshake ends

Status counters
===============

Each counter is 16 bits, saturates at 0xFFFF and is cleared by ``rst_n``. At the top, ``stat_count`` shows the
counter chosen by ``stat_port`` and ``stat_sel``, as below, and 0 for other values.

============  ===============  ==================================================================
``stat_sel``  Counter          Counts
============  ===============  ==================================================================
0             ``packets``      IQ and configuration frames that ended good and were not discarded
1             ``discarded``    Frames discarded at their headers
2             ``error``        Packets that ended with ``error`` or were truncated
3             ``duplicate``    Sections with a duplicate PRB
4             ``late``         Sections whose PRBs were all late
5             ``invalid``      Invalid sections
6             ``third_tile``   Packets that waited for a slot while both slots held open tiles
7             ``deadline``     Tiles released by the deadline
8             ``old``          Beats dropped by the sequencer as older than expected
9             ``zero_filled``  Zero beats emitted by the sequencer for the port
============  ===============  ==================================================================

Counters 0 to 7 are the partition's, also seen at its own ``stat_count`` through ``stat_sel``. Counters 8 and 9 are
the sequencer's. A count and a read in the same cycle show either the old or the new value.

Requests that meet
==================

Where two requests meet on one address or resource, the outcome is as listed below, or the order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Bank read and group write in one cycle
     - The read wins and the write waits, holding the input by back-pressure
   * - Sequencer read and buffer write on the alignment SRAM
     - The read wins, and the partition's beats wait in the capture slots
   * - Setting writes from several ports in one cycle
     - Applied in port order, the highest port's value stands for each address
   * - Two sections with the same PRB
     - The later one's PRB is a duplicate, also when the first is still in flight and when the headers are on consecutive beats
   * - Late section
     - Late PRBs are dropped, the rest are written
   * - A section's header and the release of a tile in one cycle
     - The header waits one cycle and is matched against the new R. PRBs of the released tile or older are late
   * - A PRB's last group and its tile's release in one cycle
     - The PRB counts as present in the released tile
   * - A header between a tile's full map and its release
     - A duplicate, as in section "Writes, release and readout"
   * - A packet ending with an error, then the same PRB in the next packet
     - The next packet's PRB is accepted, because its header is matched after the rollback. It is late when its tile was released no later than the rollback
   * - A packet's rollback and a tile's release in one cycle
     - The release comes first, and the tile leaves as written, as in section "Errors"
   * - Deadline during a section
     - The tile leaves with the section's missing PRBs flagged, and the section's later writes to it are dropped. Its writes to another open tile go on
   * - A packet past the second tile
     - The header waits for a slot, counts in ``third_tile`` once, and the oldest tile leaves when full or at its deadline
   * - A header with no free entry
     - The header waits until an entry is freed by a section's last write
   * - A layout record with tiles open
     - The record waits and holds the input, as in section "Configuration packet"
   * - A setting write while beats are in flight
     - The new value applies to later decisions. Which beats in flight it reaches is free
   * - A counter event and a status read
     - Either value is shown
   * - Resets of each domain alone and together
     - As in section "Resets"
