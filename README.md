# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.

<img src="runs/images/slice_final.png" width="420" alt="routed slice: four engines in a row over the staging and output band">

**Status: not signed off.** Both levels are routed to GDS: the engine with no router or deck marker, the
slice with its four engines and no router marker. The engine's whole sign-off run is OPEN with three misses;
the slice's first whole run passes DRC, the LVS trace, routing, the bench on its final netlist and mutants,
and misses setup, hold, slew, drop and several listed checks. RTL is frozen at commit `d6aa459`. The figures below come from the flow of commit
`fe6079d` and the runs named beside them; later commits change the flow only by removing unused clock
helpers and merging two blocks of the same steps (`b362c19`), so `make` will rebuild from the tree onward.

| Target | Specification | Measured | Run |
|---|---|---|---|
| No-match throughput | over 3.2 target bytes a cycle | 3.407 | bench `nomatch` |
| No-match pair from dispatch | at most 5,000 cycles | 4,803 | bench `nomatch` (`PAIR_CYCLES_MAX`) |
| All four engines extending | asserted through the workload window | 416 cycles | bench `workload` |
| Engine timing, three modes, SS and FF | no violation | setup +13.9 ps, hold +2.5 ps (`func`); shift and capture +1.02 ns, +3.7 ps | signoff `denc_engine`, runs/engine_route.rst |
| Engine DRC, LVS trace, routing | clean | 0 markers, 0 opens or shorts | signoff `denc_engine` |
| Engine slew | 320 ps | 15 pins at up to 321.1 ps (SS), 16 at up to 325.4 ps (FF) | signoff `denc_engine` (open) |
| Engine static IR drop | 0.4% at 1.25 x peak (its share of 3%) | `func` 0.589% VDD, 0.537% VSS at a memory's pins; `shift` within | signoff `denc_engine` (open) |
| Engine power | | `func` 61.4 mW, `shift` 23.8 mW | signoff `denc_engine` |
| SLVT share | at most 35% | engine 2 of 32,658 cells (0.0%), routed | `scripts/slvt_share.sh` |
| Engine utilization | 54% | 51.3% (routed) | signoff `denc_engine` |
| Channels between engines | at most 12 um | 10.80 um (routed slice) | `scripts/level_figures.sh` |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | doc/scan_chains.rst |
| Engine cells | about 24,000 | 29,777 synthesized at EXTEND_BYTES 8 (placed 32,658) | runs/engine_sizing.rst |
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
| Die at 54% engine utilization and 12 um channels | | engine 110.47 x 139.65 um, slice 480.16 x 286.53 um (137,581 um2) | from the engine run's cell and macro area, below |

The engine is over its cell estimate at every legal `EXTEND_BYTES` (8 to 24); the width was set to 8, the
value nearest the estimate, and nothing was cut (runs/engine_sizing.rst).

The die at freeze follows the specification's rule (placed cell and macro area at 54% utilization, the
engine's aspect kept): 4,791.4 um2 of cells and 3,250.4 um2 of macros from the engine's sign-off run give a
14,892 um2 core, 108.31 x 137.49 um. The slice keeps its band and strips, with four such engines and 12 um
channels. The routed engine's own utilization is 51.3% by the same rule (38.3% counting standard cells over
the core less the macros).

## Open

- Engine: slew on 15 nets just over 320 ps, the RTL register comparison (31 registers differ, 73 undecided,
  87 unmatched, while the final netlist is equivalent to the synthesized one and passes every bench run), and
  the `func` drop at the memories' supply pins. Each stands in `signoff/pending` with its figure and next step.
- The SDCs set no clock-path transition limit, so no clock-pin slew script is needed; the sign-off's clocks
  check holds clock pins to 60 ps at typical (engine: 24.3 ps).
- Slice: setup and hold misses on routed wires, because the repair on global-route wires did not finish and
  the flow has no repair on the routed database yet; the scan clocks have no tree (1.4 ns slew at the lockup
  latches); lockup latches, constant and unread AXI bits and the scan clocks' fixed phase are not yet listed in
  the configuration. runs/slice_route.rst gives the causes.
- The slice's drop misses by far (6.29% and 13.3% against 2%, the same in both modes). The maps show 20 mV or
  more everywhere, even beside the bumps, so the path from the M9 straps down is the first suspect; not yet
  diagnosed.
- The project's own checks on the final netlists: both scan flushes, the SLVT share and the idle ratio pass;
  flat timing and the stagger miss (figures above); the IR maps of both levels and modes are in
  runs/images/ir.
- The slice's first whole run ended SIGNOFF FAIL, every failure either a pending row or an open miss; it was
  not run with `--record`, so `runs/signoff.csv` holds only the engine's row.
- `make signoff` has not yet run end to end from a clean checkout. Each of its steps (both flows to GDS, the
  sign-off runs at both levels and in the shift-mode drop variant, and the project's checks) was run here on
  its own, on the build of the flow at commit `fe6079d`.
- Two pending rows start with `tool:`: the sign-off command's `[[inserted]]` table names only top-level
  ports, so the chains stitched into the engines' `scan_in` pins count as differences in `equiv` and `rtl`
  at the slice. The scan flush through every chain on the final netlists (`scripts/scan_flush.sh`) stands in.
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
