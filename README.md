# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.

<img src="runs/images/slice_floorplan.png" width="640" alt="routed slice: four engines with their nine memories each in a row over the staging and output memories">

**No release has been made.** The engine is signed off; the slice is not, so release 1.0 has not been cut.

**Status.** The engine is signed off at the outline of RTL freeze: its sign-off run on the flow of `39d652e`
ends SIGNOFF PASS (28 checks, die goal met). The slice was rebuilt around that engine with a new clock
structure and routed on the flow of `166e6a2`; its sign-off run ends SIGNOFF FAIL on setup, hold, slew and
clock slew, with DRC as a `tool:` row (Open, below). The slice figures below come from that run unless the
row names another. RTL is frozen at `d6aa459`, with one change since, made with the engine's rebuild: the
eight flops of `u_emit.literal[27]`, which only ever loaded zero, are gone (`39d652e`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| No-match throughput | over 3.2 target bytes a cycle | 3.407 | bench `nomatch` |
| No-match pair from dispatch | at most 5,000 cycles | 4,803 | bench `nomatch` (`PAIR_CYCLES_MAX`) |
| All four engines extending | asserted through the workload window | 416 cycles | bench `workload` |
| Cells after synthesis | engine about 30,000, top logic about 8,600 (planned after the first synthesis) | engine 29,733 at `EXTEND_BYTES` 8, top logic 8,596 | synthesis of `39d652e` |
| Engine die | at most 15,455 um2 (outline at RTL freeze) | 110.92 x 139.32 um, 15,453 um2 | signoff `denc_engine`, `39d652e` |
| Engine timing, three modes, SS and FF | no violation | setup +7.8 ps (`func` SS), hold +12.6 ps (`func` and `shift` FF) | signoff `denc_engine`, `39d652e` |
| Engine DRC, LVS trace, routing, equivalence | clean | 0 markers, 0 opens or shorts, 5,403 of 5,403 registers proved | signoff `denc_engine`, `39d652e` |
| Engine slew | 320 ps | worst 280.9 ps (SS) | signoff `denc_engine`, `39d652e` |
| Engine static IR drop | 0.4% | `func` 0.334% VDD, 0.372% VSS; `shift` 0.135%, 0.120% | signoff `denc_engine`, `39d652e` |
| Engine power | | `func` 61.62 mW | signoff `denc_engine`, `39d652e` |
| Engine utilization | 54% at freeze | 56.4% (cells and macros over the core, after the tree and repair) | signoff `denc_engine`, `39d652e` |
| Slice die | at most 137,750 um2 | 478.33 x 286.20 um, 136,899 um2 | `scripts/level_figures.sh`, `166e6a2` |
| Channels between engines | at most 12 um | 10.81 um | `scripts/level_figures.sh`, `166e6a2` |
| Slice timing, SS and FF | no violation | setup -147.8 ps (`func` SS, 47 endpoints); hold -26.0 ps (`func` FF), -62.2 ps (`shift` and `capture` FF) | signoff `denc_slice`, `166e6a2` |
| Slice slew and load | 320 ps | 99 pins over at SS (worst 686.7 ps); one load 49.47 fF against 46.08 fF | signoff `denc_slice`, `166e6a2` |
| Clock-pin slew | 60 ps at TT | 83.5 ps on 17 of 2,127 pins | signoff `denc_slice`, `166e6a2` |
| Port registers against their clock's mean | 46.85 ps | 52.7 ps on 6 of 545 (`axi_phase` within) | signoff `denc_slice`, `166e6a2` |
| Slice clock tree | insertion at most 550 ps SS, 350 ps FF; top and engines within 25 ps; branches within 40 ps | 462.2 and 291.0 ps; 7.2 and 3.6 ps; branches 252.5 ps apart (SS) | `scripts/clock_tree.sh`, `166e6a2` |
| Slice routing, LVS trace | clean | 0 router markers, no open or short | signoff `denc_slice`, `166e6a2` |
| Slice DRC | no class beyond a stock block's | 3,269 M4.W.3 markers, every one on an engine memory's pin stripe (`tool:` row) | signoff `denc_slice`, `scripts/drc_markers.py`, `166e6a2` |
| SLVT share | at most 35% | engine 0.1%, slice top logic 1.4%, slice with four engines 0.2% of cells | `scripts/slvt_share.sh`, `166e6a2` |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | `scripts/scan_flush.sh`, `166e6a2` |
| Scan flush on the final netlists | every chain | engine 24 chains of 225 and 226 flops, slice 24 chains of 987 to 992, lengths and polarity exact | `scripts/scan_flush.sh`, `39d652e` and `166e6a2` |
| Shift stagger at the registers | group edges at least 1.5 ns apart | smallest gap 1.515 ns (SS, eng1 to eng2) and 1.682 ns (FF, top to eng0) | `scripts/stagger.sh`, doc/scan_chains.rst, `166e6a2` |
| Four-state reset | no unknown control output | none in the 200 cycles after a reset of 16 cycles | `scripts/xcheck.sh`, `166e6a2` |
| Slice static IR drop | 2.0% (its share of the supply at peak) | `func` 2.431% VDD, 2.161% VSS; `shift` 2.428%, 2.159% | signoff `denc_slice`, `166e6a2` |
| Mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 15 of 20 (`39d652e`); slice 28 of 30 and 19 of 20 (`166e6a2`, survivors 8, 20 and 90) | signoff `mutants` |

The slice's sign-off of `166e6a2` ends SIGNOFF FAIL with 24 checks passed, the die goal among them; it fails
`ir` and leaves `slack`, `clocks`, `electrical` and `drc` open. The idle ratio was not measured on these
netlists: its simulation of the slice's final netlist had not finished after 25 minutes and was stopped (the
last figure, 7.81%, is of `95a438a`).

## Open

- Slice timing (runs/slice_tree.rst): setup -147.8 ps at SS in `func`, on the fetch-slot select in
  `u_dispatch`, which one BUFx3 drives to 51 loads, and a long mux wire into `load_data`. Hold misses at the
  fabric inputs into `u_fab_rx` (-26.0 ps at FF in `func`, -62.2 ps in the test modes). At global route the
  three repair rounds swing between -54 and -170 ps and end at -114 ps, so the repair after global route does
  not converge, and the routed ECO stage of the closure plan is not written yet.
- Slice slew (99 pins, worst 686.7 ps, the same select net) and one load over its limit.
- Clock-pin slew 83.5 ps at TT on 17 pins and port skew on 6 registers, both at `u_fab_rx`. The clock script
  finds three registers left on the trunk net at 255.8 ps and the south free branch 56 ps behind the merge
  branch (Design review, C3, C6, C8, C10 and C11 are open).
- Slice static drop 2.431% (VDD) against 2.0% in `func` and `shift`, worst inside engines 1 and 2, where
  each engine counts with its own run's 61.62 mW; the larger engine of `95a438a` read 1.238%. Not yet traced;
  the slice's M7 pitch is still the fixed 10.368 um that put a strap pair astride the middle of the earlier,
  wider engine, and no longer does at the new engine pitch of 121.728 um.
- DRC, a `tool:` row: the slice's deck draws the slice's own black-box SRAMs as their LEF pins but not the
  `fakeram7_128x64` inside the engines. `scripts/drc_markers.py` places every one of the 3,269 M4.W.3
  markers of `166e6a2` (3,076 of `95a438a`) inside a pin stripe of those memories (runs/slice_drc_markers.rst). The
  engine's own deck passes, but none of its windows so far has lain over a memory.
- Flat timing across both levels (`scripts/flat_timing.sh`, `166e6a2`): `func` setup -148 ps at SS, hold
  -26 ps at FF, `capture` hold -64 ps at FF, the slice's own misses; at the boundary, instruction data from
  engine 3 into `u_merge` misses setup by 65 ps at SS, and load data into the engines now holds (+24 ps at FF).
- Slice mutant 8 of this draw (bit 2 of `queue_count - 1` in engine 3's `u_index` stuck at 0) survives
  and has no better test yet. Mutant 20 (`core_reset_n` stuck in the stage gate's enable) only keeps the staging
  clock running while staging is idle, and no port shows it; 90 (the merge gate not forced on during reset)
  matters only from a random power-up state, which `scripts/xcheck.sh` covers.
- The `func` false paths to the scan inputs rest on `scan_en` being low, which the bench asserts in
  functional operation (`+scan_en_fault=EDGE` is the assertion's negative test, outside the run list).
- Release 1.0 (`make signoff` from a clean checkout and `signoff run --release`) waits for the slice.
- Every item still open stands in `signoff/pending` with its figure.

## Using the repository

Tools: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module,
Python 3 with matplotlib (for the IR maps), SymbiYosys (for `scripts/index_queue_proof.sh`), and the `signoff` command, which is the project's sign-off; only its SIGNOFF PASS signs a level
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
| `make handoff` | the views that chip integration receives, for both levels, in `build/handoff/LEVEL/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, an SDC for each mode, each read back by the tool that consumes it (doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, a check that the committed bump file is the routed slice's, the sign-off command at both levels (whole runs recorded, shift-mode drop beside them) and the project's own checks (about three hours on 8 threads; outside CI) |
| `make cases` | the testbench's cases from the reference model |
| `make model` | the reference model's self-test |
| `scripts/xcheck.sh` | four-state simulation of the slice after reset with every clock gate closed |
| `scripts/clock_tree.sh` | insertion and branch balance of the slice's routed tree at SS and FF against the specification's targets |
| `scripts/drc_markers.py` | places every M4.W.3 marker of the slice's DRC against the engines' memory pins (the DRC `tool:` row) |
| `scripts/rc_correlation.tcl` | placement estimates of wire RC against extraction of a routed level, by net class |
| `scripts/merged_mode_check.tcl` | the slice's merged repair mode held to `func`, `shift` and `capture` on a tree database |

`build/` holds every result and is rebuilt by make from the committed files.

## Documents

- `doc/specification.rst`: the design, encoder rules, microarchitecture, clocks, floorplan, power and budgets.
- `doc/interface.rst`: ports, framing, instruction words, registers, resets and what happens when requests meet.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `doc/flow.rst`: the implementation flow, stage by stage.
- `doc/integration.rst`: what chip integration receives: views, clocks at the pins, port budgets, power, resets and scan.
- `doc/scan_chains.rst`: every chain and the scan clocks' stagger, generated from the routed levels.
- `runs/`: the run table and a record of each run that decided something.
