# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.

<img src="runs/images/slice_final.png" width="420" alt="routed slice: four engines in a row over the staging and output band">

**Status: the engine is signed off, the slice is not.** The engine's whole sign-off run ends SIGNOFF PASS
(27 checks) on the flow of commit `8a2edc1`. The slice is routed to GDS with its four engines; its last
complete sign-off run is the first one, on the flow of commit `fe6079d`, and its figures below come from that
run. The slice flow has since gained scan clock chains, a clock padding pass after global route, a rebuilt
grid and 25 um bumps (doc/flow.rst); those changes have not yet been through a whole slice sign-off run.
RTL is frozen at commit `d6aa459`.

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
| SLVT share | at most 35% | engine 2 of 32,658 cells (0.0%), routed, flow of `fe6079d` | `scripts/slvt_share.sh` |
| Engine utilization | 54% | 51.1% (routed, cells and macros over the core) | signoff `denc_engine` |
| Channels between engines | at most 12 um | 10.80 um (routed slice) | `scripts/level_figures.sh` |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | doc/scan_chains.rst |
| Engine cells | about 24,000 | 29,810 synthesized at EXTEND_BYTES 8 | runs/engine_sizing.rst, signoff `denc_engine` |
| Mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 15 of 20, slice 27 of 30 and 19 of 20 | signoff `mutants` |
| Slice timing, SS and FF | no violation | setup -103.8 ps (`func` SS, 227 endpoints); hold -104.4 ps (`func` SS), -228.5 ps (`shift`, `capture` SS) | signoff `denc_slice`, runs/slice_route.rst |
| Slice routing, DRC, LVS trace | clean | 0 router markers, no global-route overflow, 0 deck markers beyond the stock ones, no open or short | signoff `denc_slice`, runs/slice_route.rst |
| Slice power | | `func` 296.3 mW with four engines | signoff `denc_slice` |
| Slice static IR drop | 2.0% at 1.25 x peak (its share of 3%) | `func` 6.29% VDD, 13.3% VSS; `shift` 6.25%, 13.4% | signoff `denc_slice` (open), maps in runs/images/ir |
| Flat timing across both levels | no violation | `func` setup -122 ps, hold -104 ps (SS); `capture` hold -228 ps | `scripts/flat_timing.sh` |
| Scan flush on the final netlists | every chain | engine 24 chains of 225 and 226 flops, slice 24 chains of 987 to 992 flops, lengths and polarity exact | `scripts/scan_flush.sh` |
| Idle standard-cell power | at most 15% of full load | 7.31% (5.22 mW idle against 71.45 mW in the workload window, TT, final netlists with parasitics) | `scripts/idle_ratio.sh` |
| Shift stagger at the registers | group edges at least 1.5 ns apart | 0.976 ns top to eng0 and 1.317 ns eng3 to top (SS); engine to engine 1.62 to 1.74 ns | `scripts/stagger.sh`, doc/scan_chains.rst |
| SLVT over the slice | at most 35% | 18 of 144,908 cells (0.0%) | `scripts/slvt_share.sh` |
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

- Slice: the first whole run missed setup (-103.8 ps) and hold (-104.4 ps in `func`, -228.5 ps in the test
  modes) on routed wires, slew at the lockup latches' clock pins (no tree on the scan clocks), and drop
  (6.29% VDD, 13.3% VSS against 2%). The flow changes that answer them are committed but not yet signed off:
  buffer chains on the engines' scan clocks and their latches, sized in shift to the top's latency, with the
  top group's latches on the top tree; the clock branches and engines padded again on global-route delays;
  M8 and M9 straps 2.0 um wide at 6.25 um pitch and M7 aligned to the engines' middles, with the bumps as
  25 um landing pads, which an IR trial on the first run's layout put at 1.70% VDD and 1.59% VSS (with 16 um
  pads). runs/slice_route.rst gives the causes.
- Repair of the slice after global route stays out of the flow: each repeater sent the resizer through the
  incremental global router's maze stage, and repair_design had not finished after ten minutes. A repair on
  the routed database was tried as well and sent the detailed router back over every net.
- The slice's structure, crossings, equiv and rtl checks pass with the entries of `signoff/denc_slice.toml`
  (lockup latches, constant and unread AXI bits, the engines' reserved instruction bits, the scan clocks' fixed
  phase, and the engines' `scan_in` pins held low for the functional comparison), run on the first layout.
- The project's own checks on the first slice layout: both scan flushes, the SLVT share and the idle ratio
  pass; flat timing and the stagger miss (figures above); the IR maps are in runs/images/ir.
- `make signoff` (`scripts/signoff.sh`) has not run to its end: its run on this commit was still in the
  slice's detailed route. Each of its steps was run on its own on the flow of commit `fe6079d`, and the
  engine's sign-off on the flow of commit `8a2edc1`.
- The engine's register comparison leaves 16 registers undecided by proof and settles them on 64 random runs
  (runs/engine_route.rst). `u_emit.literal[27]` only ever loads zero, so its eight flops do no work; the RTL
  is frozen and this stands as a note.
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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at both levels and the project's own checks (hours; outside CI) |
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
