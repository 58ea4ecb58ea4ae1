# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.

<img src="runs/images/slice_place.png" width="420" alt="placed slice: four engines in a row over the staging and output band">

**Status: not signed off.** Both levels are placed with setup met at SS with ideal clocks. A first trial
of the engine's clock tree left setup 14 ps and hold 49 ps short (runs/engine_cts_trial.rst); routing, GDS
and the whole sign-off are not done yet. The figures below come from commit `f953a7b` and the
runs named beside them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| No-match throughput | over 3.2 target bytes a cycle | 3.407 | bench `nomatch` |
| No-match pair from dispatch | at most 5,000 cycles | 4,803 | bench `nomatch` (`PAIR_CYCLES_MAX`) |
| Bucket read to verify decision | at most 6 cycles | 5 (registered stages in the RTL) | RTL, specification Probe pipeline |
| All four engines extending | asserted through the workload window | 416 cycles | bench `workload` |
| Setup at SS, engine | 0.937 ns, 28 ps, 5% OCV | +24.7 ps, ideal clocks | runs/engine_place.rst |
| Setup at SS, slice | 0.937 ns, 28 ps, 5% OCV | +11.2 ps, ideal clocks | runs/slice_place.rst |
| Hold at SS and FF, three modes | no violation | engine `func`: -49 ps after repair (tree trial 1); slice not timed | runs/engine_cts_trial.rst |
| SLVT share | at most 35% per level | 0% engine, 0% top (placed) | runs/engine_place.rst, runs/slice_place.rst |
| Engine utilization | 54% | 49.8% at placement, core sized for 54% after scan, tree and repair | runs/engine_place.rst |
| Engine aspect | at most 1.5 | 1.27 | runs/engine_place.rst |
| Channels between engines | at most 12 um | 10.81 um | runs/slice_place.rst |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | runs/slice_place.rst |
| Idle standard-cell power | at most 15% of full load | not measured (needs final netlists) | open |
| Static IR drop | 3% per rail at 1.25 x peak (engine 0.4%, top 2.0% at peak) | not measured (needs routed grid) | open |
| Engine cells | about 24,000 | 29,775 synthesized at EXTEND_BYTES 8 (placed 30,943) | runs/engine_sizing.rst |
| Top logic cells | about 14,000 | 8,590 synthesized (placed 11,514) | runs/slice_place.rst |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | signoff `mutants` |

The engine is over its cell estimate at every legal `EXTEND_BYTES` (8 to 24); the width was set to 8, the
value nearest the estimate, and nothing was cut (runs/engine_sizing.rst).

## Open

- The slice's trial global route still overflows by 1,904 (from 19,424): the engines block M1 to M6 and M7
  runs north and south, so buses in the north strip and the band must not cross the engine row; the engine
  routes globally with no overflow. Both figures are from the flow at commit `39457e1`.
- Clock trees, routing, GDS, extraction and the whole sign-off at both levels, in `func`, `shift` and
  `capture` at SS and FF; hold repair in shift with `scan_en` free.
- Power and IR in `func` and `shift` with the bumps as sources; the idle ratio; the scan flush through every
  chain on the final netlist; flat timing across the hierarchy; clock-pin slew; handed-over views.
- Coverage, which CI runs from RTL freeze on; the RTL is not frozen.
- Every item still open stands in `signoff/pending` with its figure.

## Using the repository

Tools: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module,
Python 3, and the `signoff` command, which is the project's sign-off; only its SIGNOFF PASS signs a level
off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

Test command, run by CI: `make ci`. It runs the model's self-test, checks that the committed test cases are
what the generator writes, runs `signoff` on the slice for `lock`, `design`, `bench` and `mutants`, builds the
engine through placement, holds it to the floorplan and scan targets (`scripts/check_floorplan.tcl`), and
runs early sign-off on both levels.

| Command | Result |
|---|---|
| `make engine`, `make slice` | a level through synthesis, floorplan, power grid and placement, in `build/flow/LEVEL/` |
| `make engine-cts` | the engine's clock tree with setup and hold repair |
| `make views` | the engine's abstract and timing views for the slice |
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
