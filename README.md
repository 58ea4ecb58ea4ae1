# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.

<img src="runs/images/slice_floorplan.png" width="640" alt="routed slice: four engines with their nine memories each in a row over the staging and output memories">

**No release has been made.** The engine is signed off; the slice is not, so release 1.0 has not been cut.

**Status.** The engine is signed off at the outline of RTL freeze: its sign-off run on the flow of `39d652e`
ends SIGNOFF PASS (28 checks, die goal met), and its rebuild on the flow of `2c5e383` signed off again with
the same figures. The slice's sixth routed run, on the flow of `2c5e383`, repairs the routed database with
new cells at SS before the flavor swaps: 23 buffers for the far loads of the clock nets, slew and load
repair, and hold. Its sign-off meets setup in every mode at every corner and meets every item of `clocks` (clock-pin
slew and port registers); it ends SIGNOFF FAIL (not signed off): hold at FF (-18.9 ps `func`, -30.3 ps test
modes) and at SS and TT in the test modes, slew on 23 pins stay open, DRC stays a `tool:` row, and the
`clocks` row of the pending list, written before the run, had nothing left to cover (Open, below). Routing,
the LVS trace, the static drop and the die goal pass. The slice figures below come from that run unless the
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
| Slice die | at most 137,750 um2 | 478.33 x 286.20 um, 136,899 um2 | signoff `denc_slice`, `2c5e383` |
| Channels between engines | at most 12 um | 10.81 um | `scripts/level_figures.sh`, `2c5e383` |
| Slice timing, SS and FF | no violation | setup met in every mode at every corner; hold -18.9 ps (`func` FF, 117 endpoints), -30.3 ps (`shift` and `capture` FF, 340 endpoints), -25.5 ps (test modes SS, 15) and -27.2 ps (TT, 89), `func` -0.9 ps SS and -7.2 ps TT | signoff `denc_slice`, `2c5e383` |
| Slice slew and load | 320 ps | 23 pins over at SS (worst 558.6 ps), 14 at TT and FF; no load over its limit | signoff `denc_slice`, `2c5e383` |
| Clock-pin slew | 60 ps at TT | every clock pin within | signoff `denc_slice`, `2c5e383` (`clocks`) |
| Port registers against their clock's mean | 46.85 ps | every port register within (`axi_phase` included) | signoff `denc_slice`, `2c5e383` |
| Slice clock tree | insertion at most 550 ps SS, 350 ps FF; top and engines within 25 ps; branches within 40 ps | 443.4 and 280.8 ps; engines 28.9 and 7.5 ps after the top; branches 51.4 and 52.5 ps apart | `scripts/clock_tree.sh`, `2c5e383` |
| Slice routing, LVS trace | clean | 0 router markers, no open or short | signoff `denc_slice`, `2c5e383` |
| Slice DRC | no class beyond a stock block's | 3,126 M4.W.3 markers, every one on an engine memory's pin stripe (`tool:` row) | signoff `denc_slice`, `scripts/drc_markers.py`, `2c5e383` |
| SLVT share | at most 35% | slice with four engines 0.3% of cells (top logic 2.8%) | `scripts/slvt_share.sh`, `2c5e383` |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | `scripts/scan_flush.sh`, `2c5e383` |
| Scan flush on the final netlists | every chain | engine 24 chains of 225 and 226 flops, slice 24 chains of 987 to 992, lengths and polarity exact | `scripts/scan_flush.sh`, `39d652e` and `2c5e383` |
| Shift stagger at the registers | group edges at least 1.5 ns apart | smallest gap 1.497 ns (SS, eng1 to eng2, 3 ps short) and 1.681 ns (FF, top to eng0) | `scripts/stagger.sh`, doc/scan_chains.rst, `2c5e383` |
| Four-state reset | no unknown control output | none in the 200 cycles after a reset of 16 cycles | `scripts/xcheck.sh`, `166e6a2` |
| Idle ratio | at most 15% | 8.09% | `scripts/idle_ratio.sh`, `2c5e383` |
| Slice static IR drop | 2.0% (its share of the supply at peak) | `func` 1.315% VDD, 1.388% VSS (`2c5e383`); `shift` 1.313%, 1.388% (`c6201f2`, not run again) | signoff `denc_slice` |
| Mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 15 of 20 (`39d652e`); slice 28 of 30 and 19 of 20 (`2c5e383`, survivors 8, 20 and 90; 8 proven unobservable) | signoff `mutants` |

The slice's sign-off of `2c5e383` ends SIGNOFF FAIL with 25 checks passed, the die goal among them. Every
check that fails stands under a pending row except `clocks`, whose only failing item is that its pending
row, written before the run, no longer covers a miss; with the row removed, `signoff run --only clocks`
passes all 18 items. `slack`, `electrical` and `drc` stay open. The IR maps (runs/images/ir) and the
shift-mode drop are those of `c6201f2` and were not drawn again for this run.

## Open

- Slice hold (runs/slice_route_eco.rst, sixth run): -18.9 ps in `func` at FF (117 endpoints, worst the fabric
  data registers into the staging memories' write data), -30.3 ps in
  the test modes at FF (340, worst `clk_axi_en` into `axi_phase`, and the fabric inputs), -25.5 and -27.2 ps
  in the test modes at SS and TT (worst into `u_stage_ctrl/queue[13]`, SI, whose clock the fix step
  buffered), and `func` -0.9 ps at SS. A fix step at FF on the routed database added 998 hold buffers, mostly
  on the fabric inputs, and its incremental global route ended congested; with congestion allowed, its first
  detailed pass left 20,192 violations. Three attempts have now missed this class; the next is fewer and
  slower delay cells spread along each input path.
- Slice slew on 23 pins (worst 558.6 ps at `wire7956/A`), from 35: the long-wire repeaters' nets, whose
  extraction gives about 3.7 times the RC that the resizer's estimate gives (`net12588`: 7.44 kOhm and 44.0 fF
  for 124 um), so `repair_design`, after global route and on the routed database alike, leaves them. The
  next step is a buffer at the middle of each net that extraction puts over the limit.
- Slice clock tree (`scripts/clock_tree.sh`): the engines now meet the top 28.9 ps late at SS (target 25 ps):
  the balance after global route counts them at their mean tree path, read 38.7 ps, and judged its chains
  at the engines' clock pins on placement estimates, which put those pins about 65 ps later than in the fifth
  run. The branches spread 51.4 ps at SS and 52.5 ps at FF (target 40 ps), the free branch `clkcore_free0`
  late after the fix step buffered 23 of its far clock nets. Those
  long clock nets are made after global route, where the split drivers stay beside the first driver
  (`flow/eco.tcl`); the routed fix treats them where they show, and their cause lies in that split. The shift stagger's smallest gap is 1.497 ns at
  SS, 3 ps short of 1.5 ns, with the engine groups' edges later with their pins. Design review C3, C6, C8,
  C10 and C11 are open.
- DRC, a `tool:` row, tried again with signoff 1.6d on the sixth run: the slice's deck draws the slice's own black-box SRAMs as their LEF pins but not the `fakeram7_128x64` inside the engines, and `scripts/drc_markers.py` places every one of its 3,126 M4.W.3 markers (1,544 on VDD, 1,582 on VSS) inside a pin stripe of those memories (runs/slice_drc_markers.rst). The engine's own deck passes, but none of its windows so far has lain over a memory.
- Flat timing across both levels (`scripts/flat_timing.sh`, `2c5e383`): `func` setup -58 ps at SS (TNS
  -7.6 ns), at the boundary from the engines' instruction data into `u_merge/high_word` (-46 ps, from +35 ps),
  since the engines' clock pins arrive later, while the slice's own sign-off on the engines' Liberty views
  reads setup met there; hold -4 ps at SS (load data into engine 0) and the slice's own misses at FF.
- Slice mutant 8 (bit 2 of `queue_count - 1` in engine 3's `u_index` stuck at 0) survives, and
  `scripts/index_queue_proof.sh` proves it unobservable: the index queue never holds more than three
  entries (runs/slice_mutant8.rst). Mutant 20 (`core_reset_n` stuck in the stage gate's enable) only keeps
  the staging clock running while staging is idle, and no port shows it; 90 (the merge gate not forced on
  during reset) matters only from a random power-up state, which `scripts/xcheck.sh` covers.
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
