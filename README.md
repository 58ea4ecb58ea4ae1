# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.

<img src="runs/images/slice_ninth_run.png" width="640" alt="routed slice of the ninth run: four engines with their nine memories each in a row over the staging and output memories">

**Release 1.0 is commit `3de542e`** (runs/release_1_0.rst: a clean checkout, 8 threads). `denc_engine` is
signed off: its run under the sign-off command's release bars ends SIGNOFF PASS. **`denc_slice` is not signed
off**: its recorded run ends SIGNOFF OPEN and its release run SIGNOFF FAIL (26 checks passed), every miss being an item of
`signoff/pending`: setup at one port path, hold at every corner, slew on two clock-tree pins, clock-pin slew and
`axi_phase` (`clocks`), and the DRC `tool:` row. The release goes out from that run's routed slice with
`signoff/pending` as it stands. The table below holds the ninth run's figures where it measured them (see
below) and the release run's elsewhere, each row naming its run.

**Status.** The engine is signed off at the outline of RTL freeze. The release run rebuilt it from a clean
checkout with the same figures as its sign-off on `39d652e` (28 checks then, 29 under the release bars now,
the lock and the record among them). The slice's release run reproduced the seventh run to the end of global
route. Its routed repair puts chains of buffers on long nets, one per 120 um of routed path (`3de542e`), which
took the pins over the slew limit from 10 to 2. The two left are inputs of the dispatch tree's leaf buffers on a
clock net. Setup, hold and `axi_phase` moved by a few ps against the seventh run, and the worst clock-pin slew
rose from 61.4 to 79.1 ps at TT, on a split driver's net that the repair's reroute left on other layers. RTL is
frozen at `d6aa459`, with one change
since: the eight flops of `u_emit.literal[27]`, which only ever loaded zero, went with the engine's rebuild
(`39d652e`).

**After the release: the ninth run** (runs/slice_ninth_run.rst). The latest full run of the slice rebuilt it
from its floorplan with the flow of `9b52820` (engine and synthesis release 1.0's, unchanged), and its
sign-off was recorded at `f64dede` (flow files identical): **SIGNOFF OPEN, 26 checks passed, open: `slack`,
`clocks` and the DRC `tool:` row**. It is not a release; release 1.0 stays the tagged product. Against
release 1.0:

- setup met in every mode at every corner (release 1.0: -8.5 ps), `func` hold met at SS, TT and FF (-3.0,
  -21.5, -33.1 ps), `shift` and `capture` hold -0.3, -15.0 and -31.1 ps (-25.7, -56.0, -71.4 ps);
- no pin over the slew limit and no load over its own (2 clock-net pins over before): the `electrical`
  row is gone from `signoff/pending`;
- the shift stagger passes on every gap (smallest 1.615 ns at SS), and the clock tree's balance holds (top
  against engines 11.0 ps, branch means 26.5 ps apart at SS);
- but the top's mean insertion is 599.2 ps at SS (550 allowed), 92 port registers stand outside `clk`'s
  window at SS (the fabric data registers, up to 70.2 ps late), and two clock pins read 100.6 ps at TT.

What changed since the release: the 267 fabric input pins stand one by one over the staging span, where the
placer had packed them into 25 um of the edge with their registers and hold cells (`2326504`, design review
C21); the routed repair balances the clock on extracted wires (`1e4d7aa`, C17), repairs clock-pin slew in a
routed step of its own ahead of that balance (`9b8a343`), delays the lockup latches on the engines' scan
clocks (`77d944e`, C19), puts hold cells at the endpoints on the extracted wires (`21ca6b9`, `87ab647`), and
reads the wires before the SDC, as sign-off does (`9b3a1a1`, C20); the tree builder may no longer clone a
branch head (`9b52820`). The eighth run B (runs/slice_eighth_run.rst), from release 1.0's routed database,
had met hold everywhere but took `func` setup to -1,102.7 ps through its hold cells in the packed corner, which
is what the spread pins answer. Two faults of the project's own checks and flow were found and fixed on the
way: the stagger script measured only the registers that no clock gate feeds (C18), and the routed repair
chose the port budgets' reference register before reading any wires (C20). The sessions of the tree and
global-route stages still read the SDC first (C20, open).

Main's flow differs from the ninth run by one change, tried without routing only: the routed repair's
clock-slew repair gives each cluster of pins over the limit a buffer of its own (`aba24f2`), where one buffer
at the centroid of scattered pins left `u_fab_rx/data_q[194]` 98 um from it. `9d91558` and `a3ca7a5` then
simplify that code and the steps' settings without changing what runs. A tenth run, the routed repair and
finish alone on the ninth run's routed database at `aba24f2`, was started and had not ended at this commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| No-match throughput | over 3.2 target bytes a cycle | 3.407 | bench `nomatch`, release 1.0 and ninth run |
| No-match pair from dispatch | at most 5,000 cycles | 4,803 | bench `nomatch` (`PAIR_CYCLES_MAX`), release 1.0 and ninth run |
| All four engines extending | asserted through the workload window | 416 cycles | bench `workload`, release 1.0 and ninth run |
| Cells after synthesis | engine about 30,000, top logic about 8,600 (planned after the first synthesis) | engine 29,733 at `EXTEND_BYTES` 8, top logic 8,596 | synthesis, release 1.0 |
| Engine die | at most 15,455 um2 (outline at RTL freeze) | 110.92 x 139.32 um, 15,453 um2 | signoff `denc_engine`, release 1.0 |
| Engine timing, three modes, SS and FF | no violation | setup +7.8 ps (`func` SS), hold +12.6 ps (`func` and `shift` FF) | signoff `denc_engine`, release 1.0 |
| Engine DRC, LVS trace, routing, equivalence | clean | 0 markers, 0 opens or shorts, 5,403 of 5,403 registers proved | signoff `denc_engine`, release 1.0 |
| Engine slew | 320 ps | worst 280.9 ps (SS) | signoff `denc_engine`, release 1.0 |
| Engine static IR drop | 0.4% | `func` 0.334% VDD, 0.372% VSS; `shift` 0.135%, 0.120% | signoff `denc_engine`, release 1.0 |
| Engine power | | `func` 61.62 mW | signoff `denc_engine`, release 1.0 |
| Engine utilization | 54% at freeze | 56.4% (cells and macros over the core, after the tree and repair; `39d652e`) | signoff `denc_engine`, `39d652e` |
| Slice die | at most 137,750 um2 | 478.33 x 286.20 um, 136,899 um2 | signoff `denc_slice`, ninth run |
| Channels between engines | at most 12 um | 10.81 um | `scripts/level_figures.sh`, ninth run |
| Slice timing, SS and FF | no violation | setup met in every mode and corner; hold `func` met at SS, TT and FF; `shift` and `capture` -0.3 ps SS (1 endpoint), -15.0 ps TT (8), -31.1 ps FF (65 of 6,844, worst `fab_in_data[194]` into `u_fab_rx/data_q[194]`) | signoff `denc_slice`, ninth run |
| Slice slew and load | 320 ps at every pin, the engines' inputs included | every pin within, no load over its limit | signoff `denc_slice`, ninth run |
| Clock-pin slew | 60 ps at TT | 2 pins over (100.6 ps, `u_fab_rx/data_q[194]`, 98 um from its clock buffer) | signoff `denc_slice`, ninth run (`clocks`) |
| Port registers against their clock's mean | 46.85 ps | 92 of 545 over at SS, 80 at TT, 21 at FF, all fabric data registers (worst `u_fab_rx/data_q[85]` 70.2 ps late at SS); `axi_phase` within | signoff `denc_slice`, ninth run (`clocks`) |
| Slice clock tree | insertion at most 550 ps SS, 350 ps FF; top and engines within 25 ps; branches within 40 ps | insertion 599.2 and 362.4 ps (over); top and engines 11.0 and 12.8 ps apart; branches 26.5 and 24.8 ps apart | `scripts/clock_tree.sh`, ninth run |
| Slice routing, LVS trace | clean | 0 router markers, no open or short | signoff `denc_slice`, ninth run |
| Slice DRC | no class beyond a stock block's | 2,430 M4.W.3 markers in the deck's 279 windows, every one on an engine memory's pin stripe (`tool:` row) | signoff `denc_slice`, `scripts/drc_markers.py`, ninth run |
| SLVT share | at most 35% | slice with four engines 0.2% of cells (top logic 1.4%) | `scripts/slvt_share.sh`, ninth run |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | `scripts/scan_flush.sh`, ninth run |
| Scan flush on the final netlists | every chain | engine 24 chains of 225 and 226 flops (release 1.0), slice 24 chains of 987 to 992 (ninth run), lengths and polarity exact | `scripts/scan_flush.sh` |
| Shift stagger at the registers | group edges at least 1.5 ns apart | smallest gap 1.615 ns (SS) and 1.728 ns (FF), both top to eng0, every register counted (release 1.0 measured the same way: 1.454 ns) | `scripts/stagger.sh`, doc/scan_chains.rst, ninth run |
| Four-state reset | no unknown control output | none in the 200 cycles after a reset of 16 cycles | `scripts/xcheck.sh`, release 1.0 and at `f64dede` |
| Idle ratio | at most 15% | 8.40% (release 1.0: 8.10%) | `scripts/idle_ratio.sh`, ninth run |
| Slice static IR drop | 2.0% (its share of the supply at peak) | `func` 1.314% VDD, 1.388% VSS; `shift` 1.313%, 1.388% | signoff `denc_slice`, ninth run |
| Mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 15 of 20 (release 1.0); slice 28 of 30 and 19 of 20 (survivors 8, 20 and 90; 8 proven unobservable; release 1.0 and ninth run) | signoff `mutants` |

The slice's IR maps (runs/images/ir) and doc/scan_chains.rst with its tables come from the ninth run's data;
the engine's IR maps are those of the release run.

## Open

- Slice hold in the test modes (ninth run): `shift` and `capture` -31.1 ps at FF (65 of 6,844 endpoints),
  -15.0 ps at TT (8) and -0.3 ps at SS (1). The worst are fabric input paths (`fab_in_data[194]` into
  `u_fab_rx/data_q[194]`): 58 of the 65 misses at FF are fabric data register pins, whose leaves stand 50 to
  70 ps after `clk`'s mean (see the clocks item) on top of the reference path's derate without common path
  credit (design review C16), and whose setup slack at SS leaves no room for delay cells. `func` hold and
  setup are met everywhere. Five attempts have missed
  this class (signoff/pending): repair after global route, a merged FF step there, a fix step at FF on the
  routed database, hold cells at the endpoints with the fabric pins packed (eighth run B: hold met, setup
  -1,102.7 ps), and the same with the pins spread (ninth run).
- Slice clocks (ninth run): 92 port registers outside `clk`'s window at SS, 80 at TT and 21 at FF, all
  fabric data registers (worst `u_fab_rx/data_q[85]` 70.2 ps late at SS): spread along their pins, they hang
  on the staging branch's leaves, whose nets run 40 to 100 um, and the routed alignment found no leaf in reach
  for 218 of them. Two clock pins read 100.6 ps at TT, 98 um from the buffer that the FF step's clock repair
  put at the centroid of a leaf's far loads. `axi_phase` is within its window.
- Slice clock tree (`scripts/clock_tree.sh`, ninth run): the balance holds (top against engines 11.0 ps at SS
  and 12.8 ps at FF, branch means 26.5 and 24.8 ps apart), but the top's mean insertion is 599.2 ps at SS and
  362.4 ps at FF against 550 and 350 ps. The south free branch, one buffer for 69 loads over 375 by 115 um,
  arrives last, and the routed balance pads every other branch up to it. Splitting that branch by region,
  tried at the tree stage, left the dispatch branch latest and raised the mean (runs/slice_ninth_run.rst), so
  the dispatch branch's 280 ps from gate to registers is what to shorten next.
- DRC, a `tool:` row: 2,430 M4.W.3 markers in the ninth run's 279 windows (3,126 on release 1.0). The
  slice's deck draws the slice's own black-box SRAMs as their LEF pins but not the `fakeram7_128x64` inside
  the engines, and `scripts/drc_markers.py` places every marker on a pin stripe of those memories
  (runs/slice_drc_markers.rst). The engine's own deck passes, but none of its windows so far has lain over a
  memory.
- Flat timing across both levels (`scripts/flat_timing.sh`, ninth run): `func` setup -25 ps at SS (TNS
  -0.75 ns) on `u_merge/inst_ready[0]` into engine 0's `u_emit/inst_data` registers, a boundary path that the
  slice's sign-off, timing the engine by its Liberty view, finds met (+47.2 ps: the view reads that pin 72 ps
  more kindly than the engine's netlist, for a cause not yet traced); `func` hold -8 ps at FF (fabric
  inputs), `shift` -29 ps and `capture` -31 ps at FF, the slice's own test-mode misses. Release 1.0 read -52 ps
  setup, -33 ps `func` hold and -71 ps test-mode hold at FF.
- The flow's sessions of the tree and global-route stages read the SDC before any parasitics, so their
  port-path repairs aim at a reference register that sign-off does not choose (design review C20). The routed
  repair reads the wires first from `9b3a1a1`.
- Slice mutant 8 (bit 2 of `queue_count - 1` in engine 3's `u_index` stuck at 0) survives, and
  `scripts/index_queue_proof.sh` proves it unobservable: the index queue never holds more than three
  entries (runs/slice_mutant8.rst). Mutant 20 (`core_reset_n` stuck in the stage gate's enable) only keeps
  the staging clock running while staging is idle, and no port shows it. Mutant 90 (the merge gate not forced
  on during reset) matters only from a random power-up state, which `scripts/xcheck.sh` covers.
- The `func` false paths to the scan inputs rest on `scan_en` being low, which the bench asserts in
  functional operation (`+scan_en_fault=EDGE` is the assertion's negative test, outside the run list).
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
| `make signoff` | both levels from a clean checkout to GDS, a check that the committed bump file is the routed slice's, the sign-off command at both levels (whole runs recorded, the engine's beside the slice's layout, shift-mode drop beside them), the project's own checks side by side and the hand-off views (about four hours on 8 threads; outside CI); `RELEASE=1` then runs the sign-off command once more at both levels with its release bars, against the record that the whole runs wrote |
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
