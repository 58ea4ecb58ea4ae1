# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.

<img src="runs/images/slice_final.png" width="420" alt="routed slice: four engines in a row over the staging and output band">

**Status: the engine is signed off, the slice is not.** The sign-off figures below come from `make signoff`
run from commit `95a438a` to its end: both levels were built to GDS, the sign-off command ran on both in
`func`, `shift` and `capture` at every corner with the drop in `func` and `shift`, and the project's checks
followed. The engine's whole run ends SIGNOFF PASS (27 checks). The slice's ends SIGNOFF FAIL: it routes
clean, its drop is within 2% in both modes and its scan clocks have trees, but setup, hold, slew, clock slew
and DRC miss (Open, below). RTL is frozen at commit `d6aa459`.

Since then the slice's flow repairs setup, slew and hold after global route (doc/flow.rst, Repair after
global route). Judged at global route on the flow of `8571e40`, the repair takes the slice's `func` setup at
SS from -281.2 ps to -101.1 ps and its hold from -193.0 ps to -22.9 ps, and leaves 61 pins over the slew
limit where there were 344 (runs/slice_route.rst). That layout has not yet been routed in detail or signed
off, so the slice's sign-off figures below are still those of `95a438a`. The engine is unchanged. A later
commit tidies `flow/eco.tcl` and `flow/eco.sh` without changing their steps, so `make` builds the slice
again from global route.

| Target | Specification | Measured | Run |
|---|---|---|---|
| No-match throughput | over 3.2 target bytes a cycle | 3.407 | bench `nomatch` |
| No-match pair from dispatch | at most 5,000 cycles | 4,803 | bench `nomatch` (`PAIR_CYCLES_MAX`) |
| All four engines extending | asserted through the workload window | 416 cycles | bench `workload` |
| Engine timing, three modes, SS and FF | no violation | setup +21.0 ps (`func` SS), hold +1.8 ps (worst mode and corner) | signoff `denc_engine`, runs/engine_route.rst |
| Engine DRC, LVS trace, routing | clean | 0 markers, 0 opens or shorts | signoff `denc_engine` |
| Engine slew | 320 ps | worst 256.6 ps (SS) | signoff `denc_engine` |
| Engine static IR drop | 0.4% at 1.25 x peak (its share of 3%) | `func` 0.291% VDD, 0.261% VSS | signoff `denc_engine` |
| Engine power | | `func` 61.45 mW | signoff `denc_engine` |
| SLVT share | at most 35% | engine 6 of 32,777 cells (0.0%), slice top 11 of 14,265 (0.1%) | `scripts/slvt_share.sh` |
| Engine utilization | 54% | 51.1% (routed, cells and macros over the core) | signoff `denc_engine` |
| Channels between engines | at most 12 um | 10.80 um (routed slice) | `scripts/level_figures.sh` |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | doc/scan_chains.rst |
| Engine cells | about 24,000 | 29,810 synthesized at EXTEND_BYTES 8 | runs/engine_sizing.rst, signoff `denc_engine` |
| Mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 15 of 20, slice 28 of 30 and 19 of 20; slice survivors 20 (`core_reset_n` in the stage gate's enable), 31 and 90 (a clock gate not forced on during reset) | signoff `mutants` (slice: bench of `d38c0c2`, `--only bench,mutants`) |
| Slice timing, SS and FF | no violation | setup -312.7 ps (`func` SS, 236 endpoints); hold -102.9 ps (`func` SS), -180.5 ps (`shift`, `capture` SS) | signoff `denc_slice`, runs/slice_route.rst |
| Slice routing, DRC, LVS trace | clean | 0 router markers, no open or short; 3,076 M4.W.3 markers at the engines' memory columns | signoff `denc_slice`, runs/slice_route.rst |
| Slice power | | `func` 296.5 mW with four engines | signoff `denc_slice` |
| Slice static IR drop | 2.0% at 1.25 x peak (its share of 3%) | `func` 1.238% VDD, 1.369% VSS; `shift` 0.420% VDD, 0.582% VSS | signoff `denc_slice`, bumps as 25 um pads |
| Flat timing across both levels | no violation | `func` setup -313 ps, hold -46 ps (SS), hold -43 ps (FF); `shift` hold -54 ps (SS), -66 ps (FF); `capture` hold -181 ps (SS) | `scripts/flat_timing.sh` |
| Scan flush on the final netlists | every chain | engine 24 chains of 225 and 226 flops, slice 24 chains of 987 to 992 flops, lengths and polarity exact | `scripts/scan_flush.sh` |
| Idle standard-cell power | at most 15% of full load | 7.81% (5.60 mW idle against 71.68 mW in the workload window, TT, final netlists with parasitics) | `scripts/idle_ratio.sh` |
| Shift stagger at the registers | group edges at least 1.5 ns apart | smallest gap 1.702 ns (SS, top to eng0) and 1.710 ns (FF) | `scripts/stagger.sh`, doc/scan_chains.rst |
| SLVT over the slice | at most 35% | 35 of 145,373 cells (0.0%) | `scripts/slvt_share.sh` |
| Die at 54% engine utilization and 12 um channels | | engine 110.57 x 139.77 um, slice 480.54 x 286.65 um (137,749 um2) | from the engine run of `8a2edc1`, below |

The engine is over its cell estimate at every legal `EXTEND_BYTES` (8 to 24); the width was set to 8, the
value nearest the estimate, and nothing was cut (runs/engine_sizing.rst).

The die at freeze follows the specification's rule (placed cell and macro area at 54% utilization, the
engine's aspect kept): 4,805.6 um2 of cells and 3,250.4 um2 of macros from the engine's sign-off run on the
flow of `8a2edc1` give a 14,918 um2 core, 108.41 x 137.61 um, and with the core margins an engine of
110.57 x 139.77 um. The slice keeps its band and strips, with four such engines and 12 um channels. The
routed engine's own utilization is 51.1% by the same rule. The first statement of these figures, from the
engine run of `fe6079d` (4,791.4 um2 of cells), was 110.47 x 139.65 um and 480.16 x 286.53 um.

## Open

- Slice timing, routed at `95a438a`: setup -312.7 ps at SS in `func` (236 endpoints, the worst through
  `u_dispatch` on long wires), hold -102.9 ps in `func` (fabric inputs into `u_fab_rx`) and -180.5 ps in the
  test modes (AXI read data into the statistics counters' scan inputs). The flow now repairs the slice in
  three `func` rounds at SS after global route. On global-route wires in the run of `8571e40` that leaves
  setup -101.1 ps (fabric input registers) and hold -22.9 ps at SS, hold -53.3 ps at FF, -90.1 ps in
  `shift` and -202.1 ps in `capture`. Setup at `u_dispatch/idle[3]`, whose launch and capture registers hang
  under different copies of the root mux, does not settle between rounds, and hold at FF and in the test
  modes is not repaired, since the global route after such a round did not end (runs/slice_route.rst). The
  next layout is to be routed and signed off from this flow.
- Slice slew: 364 pins over 320 ps at SS, the worst (1.33 ns) at the root mux copy's select pins, which the
  test-mode inverter and the scan clock gate drive across the die unbuffered; one dispatch driver at 92.24 fF
  against 92.16 fF. Clock slew 79.6 ps against 60 ps on 26 register pins at TT, and `axi_phase` 71.3 ps from
  the clock's mean against 46.85 ps. The flow of `8571e40` buffers the test select and repairs slew after
  global route, which leaves 61 pins over the limit at SS on global-route wires, the worst still the mux
  copies' scan clock inputs (1.67 ns), whose net is left unbuffered to keep the shift stagger; it splits slow
  clock nets and moves port registers toward the mean again, not yet measured on a routed layout.
- DRC, a `tool:` row: the slice's run found 3,076 M4.W.3 markers (an M4 width that is an even multiple of
  the minimum), all inside the engines' memory columns. The slice's deck draws only the slice's own black-box
  SRAMs as their LEF pins, not the `fakeram7_128x64` inside the engines, so the engine grid's M4 via enclosures
  over those memories stand alone there. The engine's own deck, which draws them, found none in two window
  draws (the whole run and `--seed 7`); that engine-level run stands in. The markers have not been matched
  shape by shape.
- The engine's register comparison leaves 16 registers undecided by proof and settles them on 64 random runs
  (runs/engine_route.rst). `u_emit.literal[27]` only ever loads zero, so its eight flops do no work; the RTL
  is frozen and this stands as a note.
- Three slice mutants survive. 20 (`core_reset_n` stuck in the stage gate's enable) only keeps the staging
  clock running while staging is idle, and the registers it then loads are read only after a take, with the
  same values as in the design; no port shows it, and the equivalence proof ended undecided at its time
  limit. 31 and 90 (a root gate or the merge gate not forced on during reset) matter only from a random
  power-up state, which the bench does not start from; `scripts/xcheck.sh` covers that state. Mutant 22 (an
  engine's test clock stuck at its mux) is now caught by the core reset in capture mode in the `shift` run.
- The `func` false paths to the scan inputs and through the engines' `scan_in` pins (the slice SDC) rest on
  `scan_en` being low. The bench asserts that `scan_en` and `test_mode` stay low in functional operation and
  drives `scan_in` with noise in every functional run; `+scan_en_fault=EDGE` is the assertion's negative
  test, outside the run list.
- `make signoff` itself ended with 4 of its 17 steps failing: the slice's sign-off and its shift-mode drop
  run (pending rows that nothing failed under any more, since removed; the slice's own misses above), flat
  timing (above), and the level figures, whose script broke on a quote in a comment line of that commit and
  passed once fixed (run on its own afterwards).
- Every item still open stands in `signoff/pending` with its figure.

## Using the repository

Tools: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module,
Python 3 with matplotlib (for the IR maps), and the `signoff` command, which is the project's sign-off; only its SIGNOFF PASS signs a level
off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

Test command, run by CI: `make ci`. It runs the model's self-test, checks that the committed test cases are
what the generator writes, runs `signoff` on the slice for `lock`, `design`, `bench`, `coverage` and `mutants`, builds the
engine through placement, holds it to the floorplan and scan targets (`scripts/check_floorplan.tcl`), and
runs early sign-off on both levels.

| Command | Result |
|---|---|
| `make engine`, `make slice` | a level through synthesis, floorplan, power grid and placement, in `build/flow/LEVEL/` |
| `make engine-final`, `make slice-final` | a level through clock tree, routing and the GDS stream |
| `make images` | layout pictures of both levels, placed and routed |
| `make views` | the engine's abstract and timing views for the slice, from the routed engine |
| `make signoff` | both levels from a clean checkout to GDS, a check that the committed bump file is the routed slice's, the sign-off command at both levels (whole runs recorded, shift-mode drop beside them) and the project's own checks (about three hours on 8 threads; outside CI) |
| `make cases` | the testbench's cases from the reference model |
| `make model` | the reference model's self-test |
| `scripts/xcheck.sh` | four-state simulation of the slice after reset with every clock gate closed |

`build/` holds every result and is rebuilt by make from the committed files.

## Documents

- `doc/specification.rst`: the design, encoder rules, microarchitecture, clocks, floorplan, power and budgets.
- `doc/interface.rst`: ports, framing, instruction words, registers, resets and what happens when requests meet.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `doc/flow.rst`: the implementation flow, stage by stage.
- `runs/`: the run table and a record of each run that decided something.
