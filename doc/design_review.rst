===========================
Narbonne-FHD design review
===========================

.. sectnum::

Findings
========

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding below
is a concrete case worked through the plan, with the change that closed it and the test or run that must show it
closed. Rows DR-1 to DR-12 come from that review. Rows SR-1 to SR-6 come from a second reading of the corrected
plan, in which the cases were worked by hand and none was run. DR-13 was found while the port lists were written.
Severity is high where data is lost or corrupted without a flag, or where the plan misses a target, and medium
otherwise.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A 1,500-byte packet of 9-bit BFP holds three 16-PRB sections of one stream and so reaches a third tile. The input stalls behind the oldest tile, whose other streams wait behind the stall, and that tile leaves at its deadline with every stream flagged.
     - high
     - The radio unit interleaves streams tile by tile, so that a packet's sections lie in two consecutive tiles. A packet that breaks this waits for a slot, is counted in ``third_tile``, and the deadline resolves it.
     - bench run test=tiles (third tile: count, flagged deadline tile, no deadlock); passes
   * - DR-2
     - Tile n is read at one pair every few cycles while stream 0, a tile ahead, opens tile n + 2 in the same slot and overwrites pairs not yet read. The output then carries the new tile's samples without a flag.
     - high
     - A slot is freed only after its last pair has been read.
     - bench run test=tiles, stream 0 a tile ahead with ``eq_ready`` held low during readout; passes
   * - DR-3
     - The platform's SRAM models OR each write into the old word, so a reused slot, or an alignment buffer past 256 beats, reads back the OR of old and new.
     - medium
     - The bench uses the project's own models with plain writes.
     - every bench run past the second tile and past 256 beats of a buffer
   * - DR-4
     - Plain 16-bit at 25 Gb/s with framing gaps delivers 728 M samples/s per port against the carrier's 733.8 M, so a 16-bit workload cannot show 2.6 samples per cycle.
     - medium
     - The workload sends the full carrier in 9-bit BFP at the MAC's rate, measured over whole tiles. The specification states that 16-bit fits only below full load.
     - bench run test=workload, ``FIGURE samples_per_cycle`` 4.264 against at least 2.6; passes
   * - DR-5
     - An enabled port stops. Every subcarrier then waits the whole alignment timeout, the output falls to a few percent of the carrier, and the other ports back up to their MACs.
     - high
     - After one timeout the port is marked absent and zero-filled at once until a beat reaches its buffer.
     - bench run test=ports, port 2 stopped and restarted, output rate 2.986 samples per cycle (sign-off run S6), the first wait now being the reset ``ALIGN_TIMEOUT`` of 16,384 cycles; passes
   * - DR-6
     - With 2-PRB sections a tile needs 64 sections. Entries held until tile release fill all 32 halfway through tile 0, the next header stalls, and every tile leaves at its deadline, so throughput depended on ``SB_ENTRIES``.
     - high
     - PRB presence is kept in a map for each open tile, and an entry lives only until its section's last write.
     - bench run test=reorder (1-PRB and 2-PRB sections, a 40-section packet), and the Murphi models; pass
   * - DR-7
     - A register behind a clock gate whose enable is low during reset never sees the reset, so from an all-ones start the scoreboard is full at the first header.
     - medium
     - Every clock gate is held open while its domain's reset is asserted.
     - gate-level runs from all ones and the four-state reset simulation, not run yet
   * - DR-8
     - ``mac_rst_n`` alone clears the write pointer from 6 to 0. The read side sees 10 entries in an 8-entry FIFO and forwards stale words, one of which can end the packet as good. ``rst_n`` alone replays entries the same way.
     - high
     - The pointers are set only by a reset handshake. ``mac_rst_n`` alone makes the read side drain and end a cut packet with an error beat, and after ``rst_n`` alone the read side discards up to the next packet's first beat.
     - bench runs test=reset_clk, reset_mac and reset_both, each reset alone in mid-traffic and over twelve offsets of a transfer, and both together, at the minimum lengths; pass
   * - DR-9
     - A packet's PRBs for tile A are committed at its last beat, after A has left at its deadline and tile C has taken A's slot. Commits by slot then mark C's PRBs present, and C leaves with A's samples unflagged.
     - medium
     - Every write carries its tile key, and one whose tile has left is dropped.
     - bench run test=tiles, with the deadline inside a slow section; passes
   * - DR-10
     - Flags kept for each of 256 beats cost 7,424 flops and a 256-to-1 multiplexer per alignment buffer, about 59,000 cells for four, against 16,500 planned for the top.
     - high
     - Flags are kept once per PRB, in 24 records per buffer, about 700 flops.
     - cell count of ``nfhd_top`` at its first synthesis
   * - DR-11
     - A section of PRBs 8 to 23 completes tile 0 at PRB 15, but a commit at the packet's last beat waits about 81 more cycles, so the latency is near 98 cycles.
     - high
     - A PRB counts as soon as its last group is written, so a tile can leave in the middle of a packet. An error at the packet's end clears only PRBs of tiles not yet released.
     - bench run test=latency and ``make check-latency``, with a section across a tile edge, 20 cycles; pass
   * - DR-12
     - The latency was undefined when lower ports' beats for the subcarrier arrive later, and the single-port alignment SRAM can be busy with a write burst when the first beat is read.
     - medium
     - No contention is defined as the lower ports' beats gone or masked and the buffer not being written, and a sequencer read wins the SRAM over a write.
     - bench run test=latency and ``make check-latency``, each of the four ports, 20 cycles; pass
   * - DR-13
     - The counters had no output, so synthesis would remove them and no bench could check a count.
     - medium
     - ``stat_sel`` and ``stat_count`` were added at the partition, and ``stat_port``, ``stat_sel`` and ``stat_count`` at the top.
     - counter checks through ``stat_count`` in the config, reorder, tiles and reset runs; pass
   * - SR-1
     - With every port idle the sequencer went on counting subcarriers and timing out, so when traffic resumed the live beats were older than expected and were dropped.
     - high
     - The sequencer idles while no enabled port holds a beat, and at a symbol boundary it restarts from the oldest head symbol.
     - bench run test=ports, all ports idle and resuming; passes
   * - SR-2
     - The 8-bit symbol number was undefined, and a radio frame has 280 symbols, so ordering failed at the frame boundary.
     - medium
     - The symbol number is (280 frameId + 14 (2 subframeId + slotId) + startSymbolId) mod 256, compared modulo 256.
     - bench run test=ports, across a frame wrap; passes
   * - SR-3
     - After ``mac_rst_n`` alone, with the partition stalled so that the FIFO cannot drain, a new packet could be joined to the cut one without an error.
     - high
     - The FIFO reset is a handshake, and ``rx``\ p\ ``_ready`` stays low until the read side has drained and ended the cut packet.
     - bench run test=reset_mac, with the FIFO unable to drain; passes
   * - SR-4
     - Legal packets of small sections lost data depending on ``SB_ENTRIES``, because an entry was held until its tile left.
     - high
     - An entry is freed at its section's last write, a header waits while no entry is free, and an error is rolled back from a map of the packet's own PRBs.
     - bench run test=reorder, and the Murphi models; pass
   * - SR-5
     - One tile lost on one port cost a full alignment timeout for each of its subcarriers, since that port's buffer held only newer beats.
     - high
     - A port whose head beat is newer than expected is zero-filled at once, and the timeout applies only to an empty buffer.
     - bench run test=ports, a port whose head beat is newer than expected; passes
   * - SR-6
     - Resets that follow each other closely cleared only one of the two FIFO pointers.
     - high
     - Only the handshake sets the pointers, and it ends with both at 0 whatever resets come between.
     - bench run test=reset_both, resets back to back at the minimum lengths; passes

Open weaknesses
===============

The weaknesses below were found after the review, by bench runs, an instrumented simulation and synthesis. Each is
listed with what was seen and what has been done since.

.. list-table::
   :header-rows: 1

   * - No.
     - Case
     - Severity
     - Status
     - Seen in
   * - OW-1
     - An entry is freed when its section's last group passes the group stage, and every section has at least three
       groups, so at most two entries are ever valid. Entries 2 to 23 of the 24 are never allocated, and their
       clock-gate mutants survive: the keep bit of entry 20 and the gate enable of entry 9 in the partition, and the
       gates of entries 10 and 13 at the top. So do the new header's compares against entries 6 (tile, partition
       survivor 1) and 17 (stream and symbol, partition survivor 9). They cost about 4,000 cells.
     - low
     - Open. The plan's range for ``SB_ENTRIES`` is 24 to 48, so a smaller count needs a change of the plan.
     - an instrumented copy of the RTL over all twelve bench runs (not committed); mutant checks of ``nfhd_part``
       and ``nfhd_top``
   * - OW-2
     - A header that arrives between the cycle in which a tile's map becomes full and the tile's release was once
       counted as a duplicate where the reference model counts it late. The beats were correct, and only counters
       3 and 4 differed by one.
     - low
     - Closed. The interface specification (section "Writes, release and readout") now states the RTL's rule: the
       full tile's PRBs stay in its map until the release, so a header matched before it counts as a duplicate and
       one matched after it as late, with the beats the same. At the ports a header of a later packet is late, one
       behind an older open tile or directly behind the completing section in held beats is a duplicate, and other
       headers of the same packet may go either way. The model follows this and checks the undecided case as
       either count. The reproduction (held beats) failed on the earlier model with counters 3 and 4 off by one.
     - bench run test=reorder: a packet held behind a readout stall, a full tile 1 behind tile 0, and a later
       packet after the release, with counters 3 and 4 checked after them; passes
   * - OW-3
     - In a scenario of headers waiting behind a deadline release, ``third_tile`` counted 2 stalls where the model
       counted 4.
     - low
     - Closed, the RTL is right. Tiles 0 and 1 opened together leave at their deadlines a cycle apart while the
       third tile's header waits, so the next header waits only for a slot in readout, which the RTL does not count.
       The model released a tile by its deadline only when a header stalled and so counted that header too (3
       against the RTL's 2 in the rebuilt scenario). The interface specification now counts only waits while both
       slots hold open tiles, the case tells the model where a deadline has passed, and ``third_tile`` is checked
       exactly in every run, where it was checked from the model's figure up to 200 above.
     - bench run test=tiles, last scenario; passes
   * - OW-4
     - The latency from a tile's last input beat to its first ``eq_*`` beat is exactly 20 cycles, so the budget's
       3 cycles of margin are used up.
     - medium
     - Open. The bound is met.
     - bench run test=latency
   * - OW-5
     - The top's own cells come to 39,562 after synthesis, over the planned 33,000.
     - medium
     - Closed. Sign-off's size check holds the ceiling (1.5 times the planned figure) and passes; the planned sizes
       in the specification now follow the first synthesis.
     - first synthesis of ``nfhd_top``
   * - OW-6
     - The top's tree hangs the alignment buffers' clock gates on the macro tree with the partitions and clocks
       their registers from 728 ps at SS, while the free registers arrive at 824 to 1,031 ps. Hold fails on 13,439
       endpoints, down to -290 ps before routing.
     - high
     - Open. Hold repair is left out of the top's first pass; sign-off run TS1 read hold down to -397.5 ps. The
       next pass feeds the partitions from the clock root and aligns the register tree to them by one delay chain
       (run TC2 at the tree stage: -172.2 ps on 7,357 paths), and repairs hold.
     - run TC1 (``runs/layout_top.rst``); sign-off run TS1
   * - OW-7
     - The enables of the alignment buffers' slot gates come from deep logic, and the gate's clock pin is reached
       about 165 ps before the registers behind it. Setup at the gates' enables fails by up to 378 ps after the
       tree.
     - high
     - Open. The partition's scoreboard gates had the same fault and now open on a shallow enable (run C2).
     - run TC1
   * - OW-8
     - The partition's timing view holds the scan path from ``scan_in`` even in the func mode, where ``scan_en`` is
       0, so the top times ``scan_in`` to each partition at a func-mode budget and fails by up to 465 ps.
     - medium
     - Closed in the func mode's constraints: every path into a scan input (the partitions' ``scan_in`` pins and
       the SI pins of the top's flops) is false there, since the flop's Liberty checks SI without a condition.
       ``make check-scan-paths`` holds the proof on both levels' netlists (``scan_en`` reaches every SE pin through
       buffers and inverters of even parity; each ``scan_in`` reaches SI pins alone), and fails on the fixture
       ``tests/cases/scan_paths_bad.v``. On the top's global-route netlist the exceptions remove exactly the 16
       ``scan_in`` and 11,591 SI endpoints, and no other endpoint's slack moves. The views still carry the arc.
     - run TR1; ``check-scan-paths``
   * - OW-9
     - Holding an entry's clock gate open during ``rst_n`` changes nothing that the ports can see: the entry
       registers have no reset, are read only while the entry is valid, and are written in the cycle that
       allocates the entry. The mutants that drop the reset term of the gate (entry 1 in the partition, entry 0
       at the top) behave as the design; the mutant check's proof of them did not finish within its time limit.
     - low
     - Open. No bench can fail on them.
     - mutant checks of ``nfhd_part`` (survivor 23) and ``nfhd_top`` (survivor 104)
   * - OW-10
     - The ``late`` counter saturates only after 65,535 late sections, at least 1.9 MB of traffic or about
       680,000 ``clk`` cycles, against the mutant check's 16 s of CPU a run and the bench's 40 s for all runs.
       The saturation is not covered by a test, and the mutant that removes it survives.
     - low
     - Open. The bench may not reach inside the design, so the counter cannot be preloaded. Even with
       ``mac_clk`` faster than the partition, 65,536 late sections of 29 bytes need about 237,600 ``clk`` cycles,
       about 12 s at the bench's 20,000 cycles a second, and the twelve runs already take 24 to 32 s of the 40 s.
     - mutant check of ``nfhd_part`` (survivor 94)
   * - OW-11
     - In the netlist that the mutant check simulates, Yosys writes the stream-row select of the packet map's
       rollback as a part-select with a negative base, and Verilator reads it wrongly: a rollback there clears the
       stream's whole row for streams 1 to 7, not only the packet's PRBs. Icarus reads the same select as the RTL
       means. The unmutated harness passes every run; the bench's rollback test uses stream 0, where both agree.
     - low
     - Closed. Bench run test=reorder now rolls back packets of streams 3 and 5, the second over PRBs of an
       earlier packet in both tiles, and the RTL passes. The partition's netlist, read and written by Yosys as the
       mutant check does and simulated by Verilator with no mutant, failed that run with 386 of 11,520 beats wrong
       (stream 5's PRBs 0 to 7 flagged). The rollback is now written as a loop over the eight streams with
       constant bases, the same logic, which the same flow passes; the mutant check then judges rollbacks on every
       stream.
     - a small Verilator and Icarus test of the select (not committed); bench run test=reorder; the netlist runs
       of test=reorder, as built and with the loop (not committed)
   * - OW-12
     - ``read_state`` of the rx FIFO has no reset, and Yosys's FSM pass recodes it one-hot. The all-zero code of
       the recoded register maps to no RTL state and has no way out, so a port can power up never accepting data,
       however it is reset. The RTL, from any of its four values, recovers.
     - high
     - Fixed in the RTL after the freeze: ``(* fsm_encoding = "none" *)`` keeps the two-bit code. ``make
       check-fsm`` fails where Yosys would recode any register (it named this one) and on
       ``tests/cases/fsm_recoded.v``. Takes effect with the next synthesis of the top.
     - sign-off run TS1: ``rtl`` (4 registers), ``gatesim`` on the synthesized netlist, ``power`` and ``ir``
       (workload hangs from an all-zero start)
   * - OW-13
     - The match of a new header against the second tile of a section still in flight was reached by no run. A
       copy of the RTL with that match removed for every entry passed test=frames, test=reorder and test=framing,
       the runs that send repeats while the first copy is in flight.
     - medium
     - Closed. Bench run test=reorder now repeats PRBs 16 and 17 right behind a section of PRBs 14 to 17, and
       PRB 20 right behind a section of PRBs 18 to 20, in one packet. The copy fails it with 24 beats wrong (PRB
       17 of both active ports carries the repeat's samples).
     - scratch copies of the RTL (not committed); bench run test=reorder
   * - OW-14
     - Three terms of the partition can change no output. The scoreboard's bypass terms serve a header matched in
       the cycle after another header was accepted. The parser takes no item while ``sec_valid`` or its decode
       register is set, so a section taken in cycle t raises ``sec_valid`` in t + 2 at the earliest, and after an
       accept in cycle a the next header is valid in a + 3 at the earliest, whatever the frames hold (VLAN tags,
       1-PRB sections, back-to-back packets or configuration packets between). Every use of the bypass terms is
       gated by ``sec_valid`` in that cycle. In the corner turn, ``first_waiting`` is set only together with
       ``second_valid``, and ``second_valid`` is cleared only while ``first_waiting`` is low, so the read
       request's ``~first_waiting`` term is implied by its ``~second_valid`` term.
     - low
     - Open. No bench can fail on them. Both invariants (no ``sec_valid`` in the cycle after an accept, and
       ``first_waiting`` implies ``second_valid``) pass k-induction in SymbiYosys with z3 from a reset start.
     - SymbiYosys proofs on copies of the parser and the corner turn (not committed); mutant check of
       ``nfhd_part`` (survivors 13, 27 and 20)
   * - OW-15
     - The top's tree takes the partition's insertion delay as the midpoint of the shortest and longest clock path
       of its timing view. Since the partition's banks lead on an early branch, the shortest path is theirs
       (173.8 ps at SS), the midpoint is 260.0 ps against the registers' mean of 345.0 ps, and the partitions'
       registers would be clocked about 85 ps after the top's boundary registers.
     - high
     - Fixed in the flow (commits 8036d54 and 736020a). The feed takes the view's latest clock arc (346.2 ps at
       SS), which is the registers' arrival, and after the gated branches are aligned the feed follows the mean
       arrival of the top's registers on the block pins' paths (TC6: 670.0 against 672.0 ps, nominal).
     - run TC4 (stopped in hold repair: 16,094 hold endpoints before repair); trial TC5; run TC6
   * - OW-16
     - At the top, the alignment SRAMs' write inputs need about 80 ps of clock lead for hold at FF, while setup at
       SS on the same inputs, through the oldest-slot search and the one-hot slot select, allows about 63 ps.
     - high
     - Fixed in the RTL (commit 8036d54). The one-hot select is a register, loaded from the slots held in the
       next cycle, so that the write inputs see only the AND-OR behind it. An assertion in the alignment buffer
       checks in every bench cycle that the register equals the first held slot from the arm pointer.
     - tree-only trials on the placement of run TC3; trial TC5
   * - OW-17
     - The top's global placement diverges near an overflow of 0.2 in every run (T1, T5: reverted to a snapshot
       at 0.21; T6: stopped with GPL-0305), also without the routability mode, while the four FIFO regions
       converge. The cause was not found.
     - medium
     - Worked around. The top's global placement stops at an overflow of 0.25 and detailed placement legalizes
       from there, as it did after the reverts.
     - runs T1, T5, T6 and T7 (``runs/third_pass.rst``)
   * - OW-18
     - ``eq_ready`` (480 ps outside of 889) reaches the 286 data enables of the aligner's output register. Hold
       at FF needs about 30 ps on those paths, because the port-register step clocked the output registers 51 ps
       after the budgets' reference, and hold repair then put a BUFx2 on an eleven-load branch of the enable
       tree. Setup missed by up to 63.1 ps after the tree.
     - high
     - Fixed in the RTL (fourth pass). The output register and its skid became a two-entry queue read by a
       pointer: ``eq_*`` are the entry at the read index, the entries load on clock gates enabled from registers,
       and ``eq_ready`` reaches only the queue's count, full and valid flops and the read index. The latency
       stays at 20 cycles (``make check-latency``) and the workload at 4.264 samples per cycle (bench 16 of
       16). With the port-register leaves aimed at the free registers' median (commit 0b80841, trial TC7) the
       worst setup had stayed at -49.6 ps.
     - runs TC6 and TC7; bench and check-latency on the fourth pass's RTL
   * - OW-19
     - One net of the partition (``u_corner_turn/net4944``, a BUFx10 placed by repair with 90 loads) reaches
       325.1 ps of slew at FF against 320 ps. The flow repairs slew with no margin in the partition.
     - medium
     - Open. The ECO stage repairs it (5 buffers). In trial E2 its router started over on every net, because RCX
       extraction in the editing session rewrites every net's wiring; the stage now extracts in a child session
       and trial E3 routed clean in 1 h 0 min at eight threads with no slew violator left (setup +34.6 ps, hold
       +8.4 ps); it is not yet in the flow's chain.
     - sign-off run S3; trials E2 and E3
   * - OW-20
     - The first hold repair call at the top stops once the shared ``scan_en`` tree is buffered, with thousands of
       endpoints left (TC5: 10 buffers, TNS -18.5 ns; TC6: 2,134 buffers, -89.6 ps).
     - medium
     - Worked around. The top's wrapper calls hold repair twice; the second call reached the margin in TC5 and
       TC6.
     - trials TC5, run TC6
   * - OW-21
     - The plan's facing pairs of alignment SRAMs put the 1,048 signal pins of a pair into one channel of 8 um,
       which could not hold their logic: the placer put each port's capture slots and read registers on the
       outer sides of the pair, so every pin net crossed an SRAM on M6, the only free horizontal layer over it.
       The top's global routing overflowed over and beside the SRAMs (TC7: 590 after three iterations, on M2,
       M4 and M6 at x 80 to 130 and 250 to 300 um; TR2: GRT-0116 with 106 after 100 iterations).
     - high
     - Changed in the floorplan (fourth pass, ``flow/nfhd_top/srams.tcl``). Each pair stands back to back with
       its pins facing out (north port R0, pins west; south port MY, pins east), 66 um from its column's west
       edge, so that each SRAM's pins face its own port's logic. A deviation from the plan's facing pairs. The
       placer still put port 0's logic east of the pair, with its partition's output pins, so that SRAM's pin
       nets crossed the pair (TR6: -236.9 ps on its write data). Three other arrangements gave more overflow
       before the tree (fpA to fpC). In the fifth pass each pair stands midway between its column's FIFO fence
       and its east edge, each port's alignment buffer is fenced on its SRAM's pin side, the aligner is fenced
       between the east column's FIFO fences, and a 6 um band along the east edge stays free for the
       equalizer port buffers. The write data no longer fail (T10, TR7).
     - runs TC7, TR2, T8, TR3, TR6, floorplan trials fpA to fpC, fpD and fpE, runs T10, TR7 and T11
   * - OW-22
     - The rx FIFO's read side has no reset on ``read_state``. From a random power-up state in ``READ_ACK`` with
       the write side's request present, it raised its acknowledge without clearing its read pointer, and after
       the power-up reset it forwarded the stale words behind that pointer. The bench's framing run failed so from
       2 of 25 random start states (seeds 7 and 19 with ``+verilator+rand+reset+2``: port 2's first packet lost,
       or port 1 with 25 packets of 26 and 5 frames discarded), which breaks the interface specification's rule
       that the acknowledge follows the pointer's reset, also from a random start state.
     - high
     - Fixed in the RTL (fourth pass). The read pointer is also cleared in ``READ_ACK``, where nothing is popped.
       Seeds 7 and 19 pass the framing run on the fixed RTL and fail it on the old one.
     - bench ``test=framing`` at seeds 7 and 19 from random start states
   * - OW-23
     - The tree builder gives some gated slot trees at the top only two levels over their 285 registers, which
       follow the partition's output pins over about 120 um: one BUFx12 then drives 13 leaf buffers over long
       wires (218 to 231 ps of estimated slew at the leaf inputs), and the slots of port 1 spread by up to 133
       ps at SS against 35 to 45 ps for the best trees. With the SRAM pairs back to back, hold repair after the
       tree found 19,349 failing endpoints (-151 ps at FF, mostly the slot beats' SI and D pins) and stopped at
       its buffer budget (RSZ-0060 after 11,236 buffers). A trial that put a repeater halfway along each slow
       tree wire widened the spread to 210 ps, since the trees were not balanced again.
     - high
     - Reduced. The top's tree stage builds leaf clusters of 10 sinks within 25 um (worst slot spread 85 ps
       against 111 ps on the same placement; seven other settings gave no gain), and its hold repair has a
       budget of 40% of the instances. Tree run TC10 then needed 5,931 hold buffers against 11,200 in TC9.
       Slot trees as tight as the best (35 to 45 ps) still need trees built per region. With the port fences
       of the fifth pass, the location-ordered chains ran between neighbours on different clock gates, and hold
       repair needed 22,640 buffers (TC13), most on SI pins. The top's chains now run through one clock branch
       after another (``SCAN_ORDER = branch``), and TC14 needed 6,002.
     - tree runs TC8 (stopped with RSZ-0060), TC9, TC10, TC13 and TC14; tree-builder trials on placement T9
   * - OW-24
     - After repair on global-route parasitics, the top's incremental global route and legalization move the
       figures far from those that repair reached: TR6 from -0.35 to -236.9 ps of setup, TR7 from +0.1 to
       -252.4 ps of setup and from +6.5 to -58.5 ps of hold. In TR7 one hold buffer in front of an aligner
       queue register came out with 241 ps of delay.
     - high
     - Open. The cause was not found in the fifth pass. With the aligner fenced (TR8) the incremental route
       kept the figures that repair reached (-29.6 ps of setup, -0.6 ps of hold), so the shift went with the
       aligner's spread placement. Repair on the routed database, as the partition's ECO stage does, was tried
       at the top in the sixth pass (TE1) and routed over the whole top at 30 minutes an iteration. In TR9 the
       incremental route itself did not end in 75 minutes, against 3 minutes for the whole first route; the
       top's wrapper now routes every net again after repair instead (``flow/nfhd_top/grt_stage.tcl``).
       In the seventh pass the incremental route sat in its maze routing again with the parasitics on
       placement estimates (TR10i), and the full route after repair did not converge in 30 or 52 overflow
       iterations (TR10a, TR10f), nor in 71 in a session of its own (TR10r, stopped), where the first route of
       the same stage ends without overflow after 19 to 22. With the SRAM clock nets at the default rule (TR10)
       it ended at 147 overflow, 141 of it at the east edge of port 1's fence, between port 1's SRAM pair and
       ``u_part1``'s pin edge, and read -688.8 ps of setup. With a third of TR10's added cells (TR11c: slew
       margin 15%, hold margin 5 ps) it failed the same way, the router taking the rule off the SRAM group nets
       of ports 1 and 3 in turn. The cause is neither the router's state in one session nor the count of
       repair's buffers; it lies at the SRAM pairs' pin edges of ports 1 and 3, which the next pass examines.
       With the layer adjustment at 0.10 or 0.05 the route of the repaired database converged in 14 minutes
       but read -417.5 and -391.2 ps of setup and -184.0 and -152.8 ps of hold (TR10r2, TR10r3), so the routes
       of some nets change for the worse whenever the repaired database is routed; which ones is not yet read.
       In the eighth pass the guides were read: a net of 83 um HPWL with a pin at port 1's SRAM corner had 24
       guides on the first route and 153 on TR10r2's, round the SRAM. A band of 3 um beside each SRAM's pin
       edge now holds no cells (``flow/nfhd_top/stage.tcl``), and with it the full route after repair ended
       without overflow (TR12), but still read -269.1 ps of setup against -33.7 ps after repair, with routing
       of the critical nets first (TR12c) -270.9 ps, and the incremental route, which ended this time (TR12i),
       -477.8 ps: every route after repair so far gives some nets that repair timed far longer routes. In the
       ninth pass TR12's routes were compared net by net with those that repair timed: 5% more guide length in
       all, but 200 to 280 um more on single nets, such as port 2's slot registers into the SRAM write path (22
       to 27 um HPWL) that went round the fence, whose width carries 802 nets of two ports' read data. Repair's
       buffers over the SRAMs and partitions are moved out by legalization (750, up to 23 um). A second repair
       on the route after repair, in the same session, met setup on it (scratch TR14b: -179.9 to +7.3 ps with
       366 buffers), but its legalization moved 262 of its cells off the SRAMs and partitions, by up to
       19.3 um, and the incremental route after it read -149.7 ps (TR14c); its hold repair did not end in
       almost three hours (TR14b), and a full route after it did not converge (TR14d). The setting stays off.
       In the tenth pass the same repaired database, routed again with layers assigned by resistance as well
       as by congestion (``-resistance_aware``), read -91.6 ps of setup (TNS -0.47 ns) and -15.4 ps of hold
       (TR15a), so the router's layer assignment, not the route lengths alone, had cost most of the setup. With
       every route of the stage resistance-aware, repair began at -41.5 ps on the first route (TR12: -147.1)
       and the full route after it read -110.6 ps (TR16), an output net of 124 um HPWL still going from 136
       to 347 um of guides; the incremental route of the changed nets instead kept repair's figures within
       -26.9 ps of setup (TNS -81 ps) and -12.9 ps of hold (TR17), and the stage uses it. Detailed routing of
       TR17 did not converge (51,898 violations after three iterations, stopped); 80% of its markers lie in
       port 2's fence and 11% in port 1's (DR17). Open until the routed and extracted top meets timing at
       sign-off.
     - runs TR6, TR7 and TR8; trial TE1; runs TR9, TR10 and TR11a to TR11c (``runs/seventh_pass.rst``); runs
       TR12, TR12c and TR12i (``runs/eighth_pass.rst``); scratch runs TR14, TR14b to TR14d and TR15
       (``runs/ninth_pass.rst``); scratch runs TR15a and TR15b, runs TR16 and TR17, scratch run DR17 (``runs/tenth_pass.rst``)
   * - OW-25
     - Sign-off's port registers of ``clk`` at the top are the aligner's output queue and its read index,
       ``eq_valid``, the status and select registers and the scan-out registers. In TS2 432 of the queue's 572
       registers lay 35 to 58 ps ahead of the mean arrival of all of the clock's registers (610 to 633 against
       667.5 ps at SS). The mean was late because port 2's alignment buffer, a fifth of the clock's registers,
       was clocked 140 ps after port 1's. The tree builder put that branch's buffers at the centres of their
       sinks, over the SRAM pair and inside port 2's fence; the tree stage aligned the gated branches on that
       tree (TC15: port 2's slots at 731 ps against a median of 708 ps) and legalized it only afterwards, which
       moved those buffers by up to 40 um (812 ps on the stage's output, same estimate). On the same queue, the
       read index fanned out to 286 output selects in 180 ps, and ``eq_data`` missed its output budget by
       35.2 ps with the queue 50 ps early; clocked at the mean it would miss by about 85 ps.
     - high
     - Changed in the sixth pass. The RTL holds the read index in eight flops, each selecting a slice of 36
       output bits; each toggles on its own output, so that synthesis keeps them apart (eight in the netlist),
       and the bench passes unchanged (16 of 16, latency 20 cycles). The top's tree stage legalizes the tree
       before it measures any branch, and a branch later than its clock's free-register median by more than
       the alignment tolerance takes its clock from the net one level up, up to four levels
       (``flow/scripts/cts_retap.tcl``); the early branches then get delay buffers as before. Each SRAM group is
       then also timed against the latest register that drives its SRAMs. On the tree TC17 one of the 603 port
       registers stays over the limit on placement estimates (port 2's scan-out register, among its records,
       whose gates came later from every net up and stayed), and global routing TR9's repair left port 2's SRAM
       write data without a miss. Open until a routed layout is signed off.
     - partial sign-off TS2 on layout TR8; tree runs TC15, TC16 and TC17; global routing TR9a and TR9
   * - OW-26
     - Tree nets that cross an alignment SRAM pair are timed on placement estimates far shorter than their
       global routes. In TC19 the leaf net ``clknet_leaf_24_clk`` runs from x = 263.4 um, west of the east
       column's pair, to port 3's slot 3 gate at x = 349.5 um (101.5 um HPWL); on the first global route
       (scratch run TR12h) that branch's registers came 92.7 ps later at FF, and a shift path into them from
       port 3's record 8 (retapped across the same pair, 19.7 ps later) went from +24.5 to -45.6 ps of hold.
       Repair at global routing then met 2,421 hold endpoints under its margin, down to -71.5 ps on a slot
       register's SI pin of port 3, where the tree stage had left +12.9 ps. On that first route without repair
       465 endpoints missed hold (ninth pass): 398 D pins, of the aligner's overflow and queue registers and the
       ports' slot and record registers, and 23 SI pins.
     - high
     - Open. A retapped gate can be kept from a driver more than ``CTS_RETAP_REACH`` um away (scratch tree TC20
       at 50 um: 34 gates held, setup -19.8 ps against TC19's -29.3 ps; the top leaves it unset); leaf nets that the tree
       builder draws across a pair are not yet handled. On TC20 the first global route (TR13, scratch) needed 45
       overflow iterations against TC19's 20 and setup repair began at -637.1 ps against -147.1 ps, so the
       reach is not yet shown to help after global routing; its hold repair began at -143.5 ps on 5,482
       endpoints against TC19's -71.5 ps on 2,421.
     - tree runs TC19 and TC20; scratch run TR12h (``runs/eighth_pass.rst``)
   * - OW-27
     - The strip of 101.52 um left 8.8 um above and below the 84 um alignment SRAMs. The read data of the outer
       ports (0 and 3) cross their pair over the SRAMs and then the inner ports' fences (2 and 1), whose own SRAM
       pins and slot registers fill M2 to M5 there. Detailed routing of TR17 left 80% of its markers in port 2's
       fence and 11% in port 1's (DR17, 52,385 after two iterations), and the first global routes of tree TC21
       did not converge in 45 and 64 overflow iterations (TR18 with part of M2 to M5 kept free over those
       fences, TR18c without).
     - high
     - Changed in the floorplan (twelfth pass, ``STRIP_HEIGHT`` in ``flow/nfhd_top/config.mk``). The strip is
       120.96 um, with about 18.5 um above and below the SRAMs, and the die 366.336 x 334.80 um; the port fences
       grow with it (36 to 41% used by the synthesized cells, from 43 to 49%). A deviation from the plan's strip
       of about 100 um. On that strip TR19b was routed without router violations (35 iterations), and with
       the ECO TE6 the top passes DRC, LVS, timing and slew in sign-off run TS5.
     - runs DR17, TR18 and TR18c; placement T14, tree TC22 and global routing TR19 (``runs/twelfth_pass.rst``);
       TR19b, TE6 and TS5 (``runs/thirteenth_pass.rst``, ``runs/fourteenth_pass.rst``)
   * - OW-28
     - With the partition's sign-off run found, the top's sign-off counts each partition's 61.1 mW through the
       top's grid, and the static IR drop reads 4.17% on VSS and 4.13% on VDD against the top's 2.2% (TS5),
       where it read 1.33% with the partitions drawing nothing (TS4). The grid (M8 and M9 pairs on the bump rows
       and columns, M7 straps continuing the partitions' pins) was drawn while no check counted that current.
     - high
     - Open. Where along the grid the drop builds up has not been read; the grid change that answers it takes
       the top through placement and routing again.
     - sign-off runs TS4 and TS5 (``runs/fourteenth_pass.rst``)
   * - OW-29
     - An ECO that adds cells on the routed top does not converge in the detailed router: it stopped with
       DRT-1231 on an unchanged flop's pin with no new cell near it (TE2 to TE4), and where it ran it kept
       856 M1 and about 980 M2 spacing violations through its iterations (TE5; TE1 on TR8 alike).
     - medium
     - Worked round for this layout: the top's ECO swaps threshold voltages alone, which changes no wire (TE6:
       setup -37.0 to +6.1 ps, hold -2.7 to +1.7 ps, the three slew pins mended). A miss that needs a new cell
       still has no ECO at the top; the markers of TE5 have not been read.
     - ECO trials TE2 to TE6 (``runs/fourteenth_pass.rst``)

Revised entry rule
==================

A revision that kept each entry until its tiles were released was reviewed after the first full pass and withdrawn.
The cases of that review were run on the built design, as listed below.

.. list-table::
   :header-rows: 1

   * - No.
     - Case
     - Outcome on the built design
     - Run
   * - RR-1
     - Stream 3 sends PRBs 0 to 15 of tile 0 in a packet that ends with ``in_error``, then its good copy.
     - The good copy is accepted and the tile leaves full. Stream 5 does the same over PRBs of an earlier packet.
     - bench run test=reorder; passes
   * - RR-2
     - Shuffled 1-PRB and 2-PRB sections of tiles 0 and 1, at 24 and at 48 entries.
     - The same beats in the same cycles: test=reorder 56,488 cycles and test=tiles 43,033 at both sizes, and
       test=workload 50,899 cycles and 4.264 samples per cycle at both. Reorder depth is the two tile slots.
     - scratch runs with ``SB_ENTRIES`` set to 48 in a copy of the RTL (not committed)
   * - RR-3
     - One section ID over two adjacent PRB ranges (0 to 15, then 16 to 31) in one packet.
     - Both sections are accepted, since duplicates are found by stream, tile key and PRB mask.
     - bench run test=reorder; passes
