# Narbonne-FHD

Narbonne-FHD is the uplink fronthaul decompression and corner-turn subsystem of an O-RAN distributed-unit SoC, in
ASAP7 at 1.125 GHz. It takes four 25GbE fronthaul ports, each with eight antenna-carrier streams of a 273-PRB, 30 kHz
carrier in eCPRI packets, decompresses block floating point, mu-law or plain 16-bit samples, reorders sections into
tiles, turns them in an eight-bank buffer and hands the equalizer each subcarrier of all 32 streams as 16-bit I/Q.
The partition `nfhd_part` serves one port and is hardened once and placed four times in the top `nfhd_top`.

![Routed top: four partitions around the strip of FIFOs, alignment SRAMs, port fences and aligner (run TR19b)](runs/nfhd_top_tr19b_route.png)

The design is **not signed off**.

- The partition ends sign-off run S6r with SIGNOFF OPEN: every check passes but its mutant draw, whose seven
  survivors no stimulus reaches (setup +18.1 ps at SS, hold +10.2 ps at FF).
- The top, routed without router violations (layout TR19b) and mended by an ECO of threshold-voltage swaps alone
  (TE6), passes DRC, LVS, timing (setup +6.1 ps at SS, hold +1.7 ps at FF), slew, power and gate-level simulation
  in full sign-off run TS5. It misses static IR drop (4.17% against 2.2%, now that each partition's 61.1 mW is
  counted through the top's grid) and port skew (69.7 ps against 44.45 ps on 2 of 610 port registers), and its
  `levels` check carries the partition's open mutant row. With those rows in `signoff/pending`, run TS6 on the
  same layout ends SIGNOFF OPEN (27 checks passed; open: ir, clocks, levels).
- Flat timing F5 on the two layouts misses `status_select` setup at `u_part2` (-31.5 ps) and `beat_data` hold at
  `u_part0` (-7.1 ps), and boundary skew at SS in the func mode (-81.1 ps against 44.45 ps).

Every open item stands in `signoff/pending`, the weaknesses found so far in the design review
(`doc/design_review.rst`, section 2), every run in `runs/runs.rst`, and this pass in `runs/fourteenth_pass.rst`.
Every figure below names the run that made it.

RTL freeze: commit 89d1adc. Later RTL changes, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| 1be7209 | the rx FIFO's reset-less `read_state` keeps its own code | sign-off run TS1: synthesis recoded it with a power-up state that reset does not leave (OW-12) |
| b99b6e7 | the partition registers `out_ready` at its pin; the alignment buffer captures into five slots and drives its ready from a flop; slot, record and overflow gates open on registers | flat run F2: `beat_ready` -37.0 ps with each side near half the period; sign-off run TS1: -174.2 ps at the slot gate enables (OW-7) |
| 279f991 | the scoreboard's header compares run a cycle ahead from the parser's fields | sign-off run S1 and tree run C3: the header match -30.8 and -24.6 ps |
| 295b6de | the map rollback clears each stream's row under a constant base | OW-11: Verilator misread the variable part-select in the netlist that the mutant check simulates |
| f075ba7 | functions declared automatic | the mutant check's netlist shared one function's static local between a clocked and a combinational call |
| 8036d54 | the alignment buffer's one-hot source select is a register, loaded from the slots held in the next cycle; the aligner's output register loads on a data enable instead of through a clock gate | tree trials on the TC3 placement: the SRAM write inputs need about 80 ps of clock lead for hold at FF, which the search ahead of the select left no room for (OW-16); `eq_ready` at the output gate's enable -20.7 ps (TC3) |
| 1daf710 | the aligner's `eq_*` come from a two-entry queue read by a pointer, so that `eq_ready` reaches five flops | tree run TC6: hold delay on `eq_ready`'s enable tree to the 286 output flops cost setup, -49.7 ps (OW-18) |
| d7f83c9 | the rx FIFO's read side also clears its read pointer in `READ_ACK` | bench `test=framing` from random start states (seeds 7 and 19): an acknowledge with a stale pointer forwarded old words after reset (OW-22) |
| 9f1db3b | the aligner's queue read index is held in eight flops, each selecting 36 of the 286 output bits | partial sign-off TS2: `eq_data` missed its output budget by 35.2 ps, 180 ps of the path in the index's fanout, and would miss by about 85 ps with the queue clocked at the mean as port skew asks (OW-25) |
| f5181c8 | a rollback spares the map of the slot that is released in its cycle, so that tile leaves as written | a tile completed by the last beat of a packet ending with `in_error` left with that packet's PRBs flagged missing and zeroed |
| 3f6e248 | `ALIGN_TIMEOUT` resets to 16,384, above the partitions' reset `DEADLINE` of 8,192 | at the reset values one lost section zero-filled the port's whole symbol at `eq_*`, because the sequencer gave up on the port before its tile could leave at its deadline |

## Deviations from the requirements

- The reorder depth does not follow the scoreboard's entry count. Entries are freed at a section's last write, so
  at most two are ever open, and the reorder window is the two tile slots of the corner-turn buffer. `SB_ENTRIES`
  stays at 24, the bottom of the accepted range; entries 2 to 23 are never allocated and cost about 4,000 cells a
  partition (OW-1). Keeping entries until tile release was examined and rejected (review findings RR-1 to RR-3).
- The partition does not take one input beat in every cycle. It loses one cycle after every frame and about six in
  each 60-beat IQ frame of one 16-PRB 9-bit section, and takes about two cycles for each configuration record. The
  bench's run `frames` times back-to-back bursts at port 0 in steady state: 304 beats of 60-byte frames (ethertype
  0x0800) in 342 cycles, 119 beats of configuration frames of eight `SCALE` records in 272 cycles, and 780 beats
  of IQ frames in 871 cycles (figures `input_beats_*` and `input_cycles_*`), or 9, 16 and 67 cycles a frame. Whole
  bursts of 40, 20 and 14 such frames then take 320 beats in about 360 cycles, 140 in about 310 and 840 in about
  936. The carrier needs 0.215 beats a cycle, so the throughput target is met.
- The partition's mutant draw catches 23 of 30 against 85%: no stimulus can reach its seven survivors (OW-1, OW-9,
  OW-14), and the row stands in `signoff/pending`.

## Targets and results

The table gives each target of the requirements against the latest measured figure, with the run and the commit
that produced it. Flow figures (after the tree and global routing) come from the flow's own reports on estimated
or global-route parasitics, not from sign-off. Earlier runs' figures are in `runs/runs.rst` and the run records.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, `func`, partition | WNS >= 0 at 889 ps | +18.1 ps (TT +100.0, FF +137.1), SRAM checks derated | sign-off run S6, 3f6e248 |
| Hold at SS, TT and FF, both modes, partition | >= 0 | +27.0, +15.3, +10.2 ps | sign-off run S6, 3f6e248 |
| Clock-pin slew and port skew, partition | <= 60 ps at TT, 5% of the period | 58.1 ps; 21.0 ps at SS | sign-off run S6, 3f6e248 |
| Max slew, partition | <= 320 ps at every corner | 268.2 ps at FF | sign-off run S6, 3f6e248 |
| Setup at SS, `func`, top | WNS >= 0 at 889 ps | +6.1 ps (TT +115.3, FF +160.3); outputs +16.5 ps | sign-off run TS5 on layout TR19b with ECO TE6, 924f1a3 |
| Hold at SS, TT and FF, both modes, top | >= 0 | +2.0, +5.6, +1.7 ps | sign-off run TS5, 924f1a3 |
| Clock-pin slew and port skew, top | <= 60 ps at TT, 5% of the period | clock-pin slew 29.9 ps; port skew 69.7 ps at SS, 2 of 610 port registers over 44.45 ps (open) | sign-off run TS5, 924f1a3 |
| Max slew, top | <= 320 ps at every corner | 319.5 ps at SS (`output540/A`) | sign-off run TS5, 924f1a3 |
| Flat boundary slack, SS and FF, both modes | >= 0 | setup -31.5 ps (`status_select`, `u_part2`, SS func), hold -7.1 ps (`beat_data`, `u_part0`, SS); every other group passes (open) | run F5 on sign-off runs S6r and TS5, 924f1a3 |
| Boundary skew, top against partition | 5% of the period | -81.1 ps at `u_part0` at SS in the func mode; FF func and both shift tables pass (open) | runs F4 and F5, 924f1a3 |
| Top ECO, threshold-voltage swaps alone (flow figures on its own extraction, SS and FF together) | slack >= 0, no wire changed | 119 cells swapped; setup -37.0 -> +6.1 ps, hold -2.7 -> +1.7 ps, no slew violator | run TE6, 924f1a3 |
| Setup and hold after the tree, top (flow figures, SS and FF together) | >= 0 | setup -0.9 ps, TNS -0.001 ns; hold +12.6 ps after 8,139 hold buffers | run TC22, 1e99819 |
| Global routing after repair, top (flow figures, SS and FF together) | no overflow, slack >= 0 | 0 overflow; setup +6.5 ps, hold +9.4 ps on the incremental route after repair | run TR19b, f6ea3fa |
| Routing overflow before detailed routing | 0 | partition 0 (R3, again in the eleventh pass's rebuild); top 0 at a derating of 0.15 after 2 extra iterations | runs R3, TR19b |
| Router markers, DRC, LVS, partition | 0 | 0, DRC clean (stock-rule markers aside), LVS clean | sign-off run S6, 3f6e248 |
| Router markers, DRC, LVS, top | 0 | 0 router violations after 35 iterations of TR19b; DRC 0 judged markers, LVS clean | run TR19b; sign-off run TS5, 924f1a3 |
| Throughput | >= 2.6 samples per cycle | 4.264 | bench `test=workload`, sign-off run TS4 |
| Latency, last input beat to first `eq_*` beat | <= 20 cycles | 20 on every port, also across a tile edge | bench, sign-off run TS4; `make check-latency`, d7f83c9 |
| Partition outline | about 5:3, 53% start | 175.824 x 104.76 um core (1.678:1), 52.90% | `make check-physical` on S6's layout, 371cc64 |
| Top outline | 2x2, strip between the rows | 366.336 x 334.80 um, strip 120.96 um | flow (run T14), 1e99819 |
| SLVT share | <= 25% | partition 19.1%, top 9.0% after its ECO (TE6), both routed | `make check-physical`, 924f1a3 |
| Top column channel | <= 12 um | 10.368 um | `make check-physical`, 371cc64 |
| Partition cells | planned 50,000, size bar 1.5 times | 34,323 after synthesis | sign-off run S6, 3f6e248 |
| Top own cells | planned 33,000, size bar 1.5 times | 48,234 after synthesis (five capture slots a port, registered slot select, output register on data enables) | sign-off run TS4, 371cc64 |
| Coverage, lines and branches | >= 90% each | partition 100% / 99.3% (S6); top 99.6% / 99.0% (TS4) | sign-off runs S6 (3f6e248) and TS4 (371cc64) |
| Mutants, top | 85% of 30, 70% of 20 control | 90% (27 of 30), control 90%; survivors 14, 19 and 27 unreachable | sign-off run TS4, 371cc64 |
| Mutants, partition | 85% of 30, 70% of 20 control | 77% (23 of 30), control 95%; the seven survivors are unreachable (open) | sign-off runs S4 (95bfdd4) and S6 (3f6e248) |
| Four-state outputs after reset | no X or Z on a control output | 0 unknown at both levels | `make check-fourstate`, 4dab6c8 (RTL of d7f83c9) |
| Static IR drop | <= 3% per rail (0.8% partition, 2.2% top) | partition 0.39% VDD, 0.40% VSS (S6); top 4.13% VDD, 4.17% VSS with the partitions' 61.1 mW each counted (TS5; TS4 without them: 1.25% and 1.33%); both together 4.52% and 4.57% (open) | sign-off runs S6 (3f6e248) and TS5 (924f1a3); `make check-ir` |
| Scan chains | every flop on a chain, flush intact | partition 4 chains, top 16 partition and 4 own chains, every flop on a chain (4,958 a partition, 15,301 own); flush passes on both routed netlists | `make scan-flush` on S6's final netlist and the top's after its ECO TE6, 924f1a3 |
| Power | (no limit) | partition 61.1 mW at TT (S6); top 312.5 mW at TT on its workload, the four partitions' 244.6 mW among it | sign-off runs S6 (3f6e248) and TS5 (924f1a3) |
| Signal layers | M1 to M6 (partition), M1 to M7 (top) | flow settings | flow/*/config.mk |

## Layout

The repository holds one design and what builds it:

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench, the plain-write SRAM models and a clock-gate model; `tb/checks/` holds the benches of the own checks |
| `model/` | the reference model, the case generator and the Murphi models of the scoreboard |
| `tests/cases/` | bench cases, generated by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the OpenROAD stages of each level |
| `scripts/` | the project's own checks (placement, floorplan, physical figures, four-state, FSM recoding, scan paths, bump sources, latency, scan flush, IR, flat timing and boundary skew), the hand-off table, the pin order generator and the views |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface specification, design review, budget history, integration notes, partition pin order |
| `runs/` | the run table, run records and layout pictures |

The top's ECO stage swaps threshold voltages alone (`flow/nfhd_top/eco_vt.tcl`). The wrapper
`flow/nfhd_top/eco_stage.tcl`, which runs the ECO with new cells and detailed routing (`flow/scripts/eco.tcl`)
on the top, stays in the tree outside the build and CI: it runs at commit f4723a6, where `flow/nfhd_top/eco.mk`
names it, and did not converge there (trials TE2 to TE5, `runs/fourteenth_pass.rst`).

## Tools

The project needs the machine's EDA tools where they lie: Yosys, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`)
with the ASAP7 platform, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's
sign-off. `make model` also needs Rumur (Debian package `rumur`). No file of the kit or platform is copied here.

## Use

`build/` may be a link to a cache folder. The main targets are:

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on both levels, `check-fsm`, the partition's flow through global placement with `check_place`, `signoff run --early` on the placed partition and on the top's netlist, and `check_floorplan` on the partition's stitched placement |
| `make signoff` | both levels from the netlist to GDS and their hand-off views, then `signoff run` on each level and the project's own checks; fails where one of them fails (it takes hours) |
| `make views` | the hand-off views of both levels in `build/views/LEVEL/` (listed below) |
| `make part-STAGE`, `make top-STAGE` | a level up to a stage: synth, floorplan, pins, macros, taps, pdn, scan_swap, global_place, place, scan_stitch, cts, global_route, route, eco, final, extract, gds, abstract, image (eco only where `flow/LEVEL/eco.mk` exists) |
| `make check-fourstate`, `check-latency`, `check-fsm`, `check-physical`, `check-scan-paths`, `check-bumps`, `check-ir`, `scan-flush`, `flat-timing`, `flat-handoff`, `boundary-skew` | the project's own checks, each with a self-test that shows it failing on a bad input (`checks-selftest`, `check-latency-bad`, `scan-flush-selftest`, `flat-timing-selftest`) |
| `make part-image`, `make top-image` | the pictures in `runs/` |
| `make pin-order` | `doc/pin_order.rst` from the partition's abstract and the top's layout |
| `make model` | the Murphi models (outside CI; about four minutes) |

`.ci/run` installs what it needs and runs `make ci`.

## Hand-off views

`make views` writes the views of each level into `build/views/LEVEL/` (LEVEL is `nfhd_part` or `nfhd_top`), with a
generated `README.txt` that lists each file with its source and checksum.

| View | File | Corner or mode |
|---|---|---|
| Layout | `LEVEL.gds` | |
| Abstract | `LEVEL.lef` | |
| Timing | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | SS, TT, FF, each written in a session of its own |
| Netlist | `LEVEL.v` | the final netlist |
| Parasitics | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | one extraction, since the platform's RCX rules hold one corner |
| Constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | written by OpenSTA from the mode's SDC, self-contained, read back and checked |
