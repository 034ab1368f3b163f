# Narbonne-FHD

Narbonne-FHD is the uplink fronthaul decompression and corner-turn subsystem of an O-RAN distributed-unit SoC, in
ASAP7 at 1.125 GHz. It takes four 25GbE fronthaul ports, each with eight antenna-carrier streams of a 273-PRB, 30 kHz
carrier in eCPRI packets, decompresses block floating point, mu-law or plain 16-bit samples, reorders sections into
tiles, turns them in an eight-bank buffer and hands the equalizer each subcarrier of all 32 streams as 16-bit I/Q.
The partition `nfhd_part` serves one port and is hardened once and placed four times in the top `nfhd_top`.

![Routed top: four partitions around the strip of FIFOs, alignment SRAMs, port fences and aligner (run TR8)](runs/nfhd_top_route.png)

The design is **not signed off**. The partition, built again from an empty build folder in the eleventh pass
(`runs/eleventh_pass.rst`), ends sign-off run S6 with SIGNOFF OPEN: every check passes but its mutant draw, whose
seven survivors no stimulus reaches (setup +18.1 ps at SS, hold +10.2 ps at FF). The top has not been routed in
detail on the current RTL and scripts. Its latest full sign-off run is TS1 (first pass, SIGNOFF FAIL in ten
classes), and its latest partial run is TS2 on layout TR8 of the fifth pass (setup -41.4 ps, hold -4.5 ps, port
skew 113.8 ps against 44.45 ps); flat timing F3 on S5 and TS2 misses two boundary groups. In the twelfth pass the
strip between the partition rows was made taller (120.96 um, die 366.336 x 334.80 um, design review OW-27), after
the eleventh pass's global routes on the old strip (TR18, TR18c) had not converged; the top was placed, treed and
routed globally again on S6's views (T14, TC22, TR19b: setup +6.5 ps and hold +9.4 ps on global-route
parasitics, no overflow). Its detailed routing, run again in the thirteenth pass, ended without router violations after 35
iterations (5 h 37 min) and was taken to GDS; partial sign-off run TS3 on it
reads setup -37.0 ps (15 endpoints), hold -2.7 ps (2), port skew 69.7 ps (2 registers) and 3 slew pins up to 333.6 ps (`runs/twelfth_pass.rst`, `runs/thirteenth_pass.rst`). The passes before are recorded in
`runs/second_pass.rst` to `runs/eleventh_pass.rst`: the top's port fences and SRAM pin bands, its tree stage, and
why its global routes after repair lost timing and its detailed routing did not converge (TR17 and DR17: 80% of
the router's markers in port 2's fence). Every figure below names the run that made it. Every open item stands in
`signoff/pending`, and the weaknesses found so far are listed in the design review (`doc/design_review.rst`,
section 2). The runs are tabled in `runs/runs.rst`.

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
that produced it. Flow figures before sign-off come from the flow's own reports (estimated or global-route
parasitics), not from sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, `func`, partition | WNS >= 0 at 889 ps | +18.1 ps (TT +100.0, FF +137.1), SRAM checks derated | sign-off run S6, 3f6e248 (S4 and S5: +34.3 ps) |
| Hold at SS, TT and FF, both modes, partition | >= 0 | +27.0, +15.3, +10.2 ps | sign-off run S6, 3f6e248 |
| Clock-pin slew and port skew, partition | <= 60 ps at TT, 5% of the period | 58.1 ps; 21.0 ps at SS | sign-off run S6, 3f6e248 |
| Max slew, partition | <= 320 ps at every corner | 268.2 ps at FF | sign-off run S6, 3f6e248 |
| Flat boundary slack, SS and FF, both modes | >= 0 | setup -20.1 ps (`scan_data_out`, `u_part3`, SS func), hold -6.5 ps (`beat_data`, `u_part3`, SS); every other group passes (open) | run F3 on sign-off runs S5 and TS2, 9f1db3b |
| Setup at SS, `func`, top | WNS >= 0 at 889 ps | -41.4 ps, 49 of 16,841 endpoints (port 2's SRAM write data); outputs -35.2 ps on 5 `eq_data` (open) | partial sign-off run TS2 on layout TR8, 56df45b |
| Hold at SS, TT and FF, top | >= 0 | func -1.1 ps at FF on one endpoint; shift -0.6 ps at TT and -4.5 ps at FF on up to 3 SI pins (open) | partial sign-off run TS2 on layout TR8, 56df45b |
| Setup and hold after the tree, top (flow figures, SS and FF together) | >= 0 | setup -62.9 ps, TNS -0.55 ns (28 endpoints, `stat_count[15]` worst); hold +14.2 ps after 4,486 hold buffers | run TC15, 56df45b |
| Setup and hold after the tree, top, sixth pass (flow figures, SS and FF together) | >= 0 | setup -80.2 ps (`scan_out[18]`), TNS -0.12 ns; hold +14.0 ps after 2,019 hold buffers | run TC17, 17bf42a |
| Setup and hold after global routing, top (flow figures, SS and FF together) | >= 0 | setup -29.6 ps, TNS -0.15 ns (`eq_valid`); hold -0.6 ps on one endpoint | run TR8, 56df45b |
| Setup and hold in the repair on global-route parasitics, top, sixth pass | >= 0 | setup -25.6 ps on `scan_out[18]` alone; hold -23.1 ps on a few slot SI pins (before the incremental route) | run TR9, 17bf42a |
| Setup and hold in the repair on global-route parasitics, top, seventh pass (SRAM clock nets at the default rule) | >= 0 | setup -8.1 ps (`scan_out[4]`, 2 endpoints); hold -0.08 ps; the route after it: 147 overflow, setup -688.8 ps (open) | run TR10, 9ef2ca3 |
| Setup and hold after the tree, top, scan chains ending at their pins (flow figures, SS and FF together) | >= 0 | setup -21.5 ps (`scan_out[12]` from `u_part3`), TNS -0.04 ns; hold +13.7 ps | scratch run TC18, 9fb4ff9 with `SCAN_SPLIT=y SCAN_ORDER=branch_return` |
| Setup and hold after the tree, top, with the SRAM pin bands (flow figures, SS and FF together) | >= 0 | setup -29.3 ps, TNS -0.10 ns; hold +12.9 ps, 631 hold buffers | run TC19, 863557a |
| Global routing after repair, top, with the SRAM pin bands | no overflow, slack >= 0 | 0 overflow; setup -269.1 ps, hold -62.6 ps on that route (repair itself reached -33.7 and -24.3 ps) (open) | run TR12, 863557a |
| Setup on the route after repair, after a second repair on it, top (flow figures, SS and FF together) | >= 0 | +7.3 ps on that route (-179.9 ps before it), -149.7 ps and hold -53.5 ps after legalization and the incremental route of the changed nets; its hold repair (2,484 endpoints) did not end (open) | scratch runs TR14b and TR14c, 02a2f3d |
| Global routing after repair, top, resistance-aware routes, every net routed again after repair (flow figures, SS and FF together) | no overflow, slack >= 0 | 0 overflow; setup -110.6 ps, TNS -3.03 ns (`eq_data`, port 0's and port 3's request loops); hold +6.8 ps; repair itself reached +15.0 ps for both (open) | run TR16, 9434741 |
| Global routing after repair, top, resistance-aware routes, incremental route of the changed nets (flow figures, SS and FF together) | slack >= 0 | setup -26.9 ps, TNS -81 ps; hold -12.9 ps, TNS -69.6 ps; 14 slew violators (open) | run TR17 (scratch, taken into the build folder), 07b4d65 |
| Setup and hold after the tree, top, strip of 120.96 um (flow figures, SS and FF together) | >= 0 | setup -0.9 ps, TNS -0.001 ns; hold +12.6 ps after 8,139 hold buffers | run TC22, 1e99819 |
| Global routing after repair, top, strip of 120.96 um, no fence adjustments (flow figures, SS and FF together) | no overflow, slack >= 0 | 0 overflow (first route: 2 extra iterations, 810,150 um); setup +6.5 ps, hold +9.4 ps on the incremental route after repair | run TR19b (scratch, taken into the build folder), f6ea3fa |
| Setup and hold after detailed routing, top (flow figures on RCX parasitics, SS and FF together) | >= 0 | setup -41.4 ps, TNS -0.48 ns (port 2's SRAM write data); hold -4.5 ps; 3 slew violators up to 339.9 ps | run TR8, 56df45b |
| Clock-pin slew and port skew, top | <= 60 ps at TT, 5% of the period | clock-pin slew passes; port skew 113.8 ps at SS, 435 of 603 port registers (open) | partial sign-off run TS2 on layout TR8, 56df45b |
| Routing overflow before detailed routing | 0 | partition 0 (R3, again in the fifth pass's rebuild); top 0 at a derating of 0.15 (TR19b, after 2 extra iterations; TR8 after 11) | runs R3, TR8, TR19b |
| Router markers, DRC, LVS, partition | 0 | 0, DRC clean (stock-rule markers aside), LVS clean | sign-off run S6, 3f6e248 |
| Router markers, DRC, LVS, top | 0 | 0 router violations after 35 iterations of TR19b's detailed routing (run TR19b, f6ea3fa); 0 router markers (TR8); DRC and LVS last run on TS1: LVS clean, DRC 245 markers in the grid's via stacks (open) | run TR8, 56df45b; sign-off run TS1, a5f0b62 |
| Throughput | >= 2.6 samples per cycle | 4.264 | bench `test=workload`, d7f83c9 |
| Latency, last input beat to first `eq_*` beat | <= 20 cycles | 20 on every port, also across a tile edge | `make check-latency`, d7f83c9 |
| Partition outline | about 5:3, 53% start | 175.824 x 104.76 um core (1.678:1), 52.97% | `make check-physical`, 8f473b0 |
| Top outline | 2x2, strip between the rows | 366.336 x 334.80 um, strip 120.96 um | flow (run T14), 1e99819 |
| SLVT share | <= 25% | partition 19.1%, top 18.0%, both routed | `make check-physical`, a5f0b62 |
| Top column channel | <= 12 um | 10.368 um | `make check-physical`, 8f473b0 |
| Partition cells | planned 50,000, size bar 1.5 times | 34,532 after synthesis | sign-off run S4, 95bfdd4 |
| Top own cells | planned 33,000, size bar 1.5 times | 48,518 after synthesis (five capture slots a port, registered slot select, output register on data enables) | top synthesis of the third pass, 736020a |
| Coverage, lines and branches | >= 90% each | partition 100% / 99.3% (S6); top 99.6% / 99.0% | sign-off run S6 (3f6e248); top `make ci` at 51659fc |
| Mutants, top | 85% of 30, 70% of 20 control | 90% (27 of 30), control 90% (18 of 20); survivors 14, 19 and 27 unreachable | `make ci`, d7f83c9 and 51659fc |
| Mutants, partition | 85% of 30, 70% of 20 control | 77% (23 of 30), control 95%; the seven survivors are unreachable (open) | sign-off runs S4 (95bfdd4) and S6 (3f6e248) |
| Four-state outputs after reset | no X or Z on a control output | 0 unknown at both levels | `make check-fourstate`, 4dab6c8 (RTL of d7f83c9) |
| Static IR drop | <= 3% per rail (0.8% partition, 2.2% top) | partition 0.39% VDD, 0.40% VSS (S6); top not measured yet: its first run stopped on OW-12 and its bumps missed the grid (open) | sign-off runs S6 (3f6e248), TS1 |
| Scan chains | every flop on a chain, flush intact | partition 4 chains, top 16 partition and 4 own chains, every flop on a chain; flush passes on both routed netlists | `make scan-flush`, a5f0b62; top again on TR8's netlist (own chains in clock-branch order), 56df45b |
| Power, partition workload | (no limit) | 61.1 mW at TT | sign-off run S6, 3f6e248 |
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
