# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.

<img src="runs/images/slice_floorplan.png" width="640" alt="routed slice: four engines with their nine memories each in a row over the staging and output memories">

**Release 1.0 is commit `3de542e`** (runs/release_1_0.rst: a clean checkout, 8 threads). `denc_engine` is
signed off: its run under the sign-off command's release bars ends SIGNOFF PASS. **`denc_slice` is not signed
off**: its recorded run ends SIGNOFF OPEN and its release run SIGNOFF FAIL (26 checks passed), every miss being an item of
`signoff/pending`: setup at one port path, hold at every corner, slew on two clock-tree pins, clock-pin slew and
`axi_phase` (`clocks`), and the DRC `tool:` row. The release goes out from that run's routed slice with
`signoff/pending` as it stands. The figures below come from the release run unless the row names another run.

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

**After the release** (runs/slice_eighth_run.rst). The routed repair gained a clock balance on the extracted
wires (`1e4d7aa`, design review C17), a repair of slow clock-tree nets (`a6a5f96`), delay cells ahead of the
lockup latches on the engines' scan clocks (`77d944e`, C19), hold cells at the endpoints on the extracted wires
(`21ca6b9`, `87ab647`), a second clock-pin slew repair after the slow step's reroute (`87ab647`), and sessions
that read the extracted wires before the SDC, as sign-off does (`9b3a1a1`, C20). The eighth run B (`9b3a1a1`,
the slice's routed repair and finish only, from release 1.0's routed database) gives:

- hold met in every mode at every corner (+6.7 ps at FF, against -33.1 and -71.4 ps in release 1.0);
- clock-pin slew within 60 ps at TT at every pin (51.0 ps worst);
- the shift stagger above 1.5 ns on every gap (smallest 1.603 ns at SS, top to eng0);
- but `func` setup at -1,102.7 ps at SS and 54 pins over the slew limit. The hold cells at the 200 fabric data
  registers sit in the slice's densest corner, and the nets through them were routed up to about 300 um long.

Run B is therefore not a release. Release 1.0 stays the product, and its figures stand in the table below.
The flow on main is run B's with two changes made since: the SPEF copy that keeps a padded pin's wire now
names register pins as the SPEF does (run B's hold rounds had timed those nets without that wire), and the
hold at the endpoints leaves the paths that start at an input port to C16 (`d37338d`). A run C at `d37338d`
stopped in its fast step on the copy's new check, which found the names still wrong; the mended copy was tried
on run C's database without routing only (runs/slice_eighth_run.rst). Neither change has been through a
whole run.
The hold cells at the fabric inputs are to be given where the nets have room, or the test modes' input
reference fixed at its cause (C16), before the next run. Two faults in the project's own checks and flow were
found and fixed on the way: the stagger script measured only the registers that no clock gate feeds (C18), and
every session of the routed repair chose the port budgets' reference register before reading any wires, which
made the swap step chase setup misses that were not there (C20). The sessions of the tree and global-route
stages still read the SDC first (C20, open).

| Target | Specification | Measured | Run |
|---|---|---|---|
| No-match throughput | over 3.2 target bytes a cycle | 3.407 | bench `nomatch`, release 1.0 |
| No-match pair from dispatch | at most 5,000 cycles | 4,803 | bench `nomatch` (`PAIR_CYCLES_MAX`), release 1.0 |
| All four engines extending | asserted through the workload window | 416 cycles | bench `workload`, release 1.0 |
| Cells after synthesis | engine about 30,000, top logic about 8,600 (planned after the first synthesis) | engine 29,733 at `EXTEND_BYTES` 8, top logic 8,596 | synthesis, release 1.0 |
| Engine die | at most 15,455 um2 (outline at RTL freeze) | 110.92 x 139.32 um, 15,453 um2 | signoff `denc_engine`, release 1.0 |
| Engine timing, three modes, SS and FF | no violation | setup +7.8 ps (`func` SS), hold +12.6 ps (`func` and `shift` FF) | signoff `denc_engine`, release 1.0 |
| Engine DRC, LVS trace, routing, equivalence | clean | 0 markers, 0 opens or shorts, 5,403 of 5,403 registers proved | signoff `denc_engine`, release 1.0 |
| Engine slew | 320 ps | worst 280.9 ps (SS) | signoff `denc_engine`, release 1.0 |
| Engine static IR drop | 0.4% | `func` 0.334% VDD, 0.372% VSS; `shift` 0.135%, 0.120% | signoff `denc_engine`, release 1.0 |
| Engine power | | `func` 61.62 mW | signoff `denc_engine`, release 1.0 |
| Engine utilization | 54% at freeze | 56.4% (cells and macros over the core, after the tree and repair; `39d652e`) | signoff `denc_engine`, `39d652e` |
| Slice die | at most 137,750 um2 | 478.33 x 286.20 um, 136,899 um2 | signoff `denc_slice`, release 1.0 |
| Channels between engines | at most 12 um | 10.81 um | `scripts/level_figures.sh`, release 1.0 |
| Slice timing, SS and FF | no violation | setup -8.5 ps at one endpoint (`func` SS, `fab_in_data[192]`), met elsewhere; hold `func` -3.0 ps SS, -21.5 ps TT, -33.1 ps FF (126 endpoints); `shift` and `capture` -25.7 ps SS, -56.0 ps TT, -71.4 ps FF (283 endpoints) | signoff `denc_slice`, release 1.0 |
| Slice slew and load | 320 ps at every pin, the engines' inputs included | 2 pins over at every corner, the inputs of two dispatch leaf buffers on a clock net (331.9 ps at SS); every signal pin within; no load over its limit | signoff `denc_slice`, release 1.0 |
| Clock-pin slew | 60 ps at TT | 2 pins over (worst 79.1 ps, `u_stage_ctrl/queue[14]`) | signoff `denc_slice`, release 1.0 (`clocks`) |
| Port registers against their clock's mean | 46.85 ps | `axi_phase` 57.4 ps at SS, 52.0 ps at TT, 47.8 ps at FF; every other within | signoff `denc_slice`, release 1.0 (`clocks`) |
| Slice clock tree | insertion at most 550 ps SS, 350 ps FF; top and engines within 25 ps; branches within 40 ps | 474.4 and 300.4 ps; engines 46.9 ps (SS) and 17.5 ps (FF) after the top; branches 69.7 and 64.5 ps apart | `scripts/clock_tree.sh`, release 1.0 |
| Slice routing, LVS trace | clean | 0 router markers, no open or short | signoff `denc_slice`, release 1.0 |
| Slice DRC | no class beyond a stock block's | 3,126 M4.W.3 markers, every one on an engine memory's pin stripe (`tool:` row) | signoff `denc_slice`, `scripts/drc_markers.py`, release 1.0 |
| SLVT share | at most 35% | slice with four engines 0.2% of cells | `scripts/slvt_share.sh`, release 1.0 |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | `scripts/scan_flush.sh`, release 1.0 |
| Scan flush on the final netlists | every chain | engine 24 chains of 225 and 226 flops, slice 24 chains of 987 to 992, lengths and polarity exact | `scripts/scan_flush.sh`, release 1.0 |
| Shift stagger at the registers | group edges at least 1.5 ns apart | smallest gap 1.454 ns (SS, top to eng0; eng1 to eng2 1.498 ns) and 1.603 ns (FF, top to eng0), with every register counted (`175a7a3`; the release run's check, which left out the registers behind clock gates, read 1.477 ns) | `scripts/stagger.sh`, doc/scan_chains.rst, release 1.0's data |
| Four-state reset | no unknown control output | none in the 200 cycles after a reset of 16 cycles | `scripts/xcheck.sh`, release 1.0 |
| Idle ratio | at most 15% | 8.10% | `scripts/idle_ratio.sh`, release 1.0 |
| Slice static IR drop | 2.0% (its share of the supply at peak) | `func` 1.315% VDD, 1.388% VSS; `shift` 1.313%, 1.388% | signoff `denc_slice`, release 1.0 |
| Mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 15 of 20; slice 28 of 30 and 19 of 20 (survivors 8, 20 and 90; 8 proven unobservable) | signoff `mutants`, release 1.0 |

The IR maps (runs/images/ir) are those of the release run. doc/scan_chains.rst with its tables comes from the
release run's data, measured again by the corrected stagger check (`175a7a3`, design review C18).

## Open

- Slice hold (release 1.0): `func` -33.1 ps at FF (126 endpoints, worst the fabric data registers into the
  staging memories' write data), -21.5 ps at TT and -3.0 ps at SS; `shift` and `capture` -71.4 ps at FF (283
  endpoints), -56.0 ps at TT and -25.7 ps at SS (worst `u_fab_rx/slot_tag[22]` into the scan input of
  `u_dispatch/slot[2]`). The test modes' input holds carry the derate of the top's longer scan clock path
  (design review C16). Four attempts have missed this class: repair after global route, a merged FF step
  there, a fix step at FF on the routed database (109 buffers on the fabric inputs, setup -379 ps), and the
  hold cells at the endpoints of the eighth run B, which met hold everywhere (+6.7 ps at FF) but whose
  rerouted fabric nets took `func` setup at SS to -1,102.7 ps (runs/slice_eighth_run.rst).
- Slice setup: -8.5 ps at SS on one port path (`fab_in_data[192]` into `u_fab_rx/data_q[192]`).
- Slice slew (release 1.0): the inputs of two dispatch leaf buffers on the dispatch tree's first-level net, at
  331.9 ps at SS. Every signal pin is within the limit. The eighth run B repairs that net, but the nets through
  its hold cells at the fabric inputs put 54 pins over the limit (1,593 ps worst) and 11 loads over theirs.
- Slice clocks (release 1.0): `axi_phase` stands 57.4 ps from `clk`'s mean at SS (46.85 ps allowed), on the
  late south free branch. Two clock pins read 79.1 ps at TT, on a split driver's 90 um net.
  `scripts/clock_tree.sh`: the engines' registers arrive 46.9 ps after the top's at SS (25 ps allowed), and the
  branch means spread 69.7 ps at SS and 64.5 ps at FF (40 ps allowed); the cause is global-route parasitics
  against extraction (design review C17), with the split drivers and late lockup latches of C12 and C14. In
  the eighth run B the clock pins are within the limit (51.0 ps worst), but the balance overshot the dispatch
  branch by 67 ps, since it measured that branch with its just-rewired first-level net estimated: top against
  engines 26.7 ps, branch means 65.7 ps apart at SS, and `u_stage_ctrl/slot_free[1]` 72.9 ps early at SS.
- DRC, a `tool:` row: 3,126 M4.W.3 markers on the release run. The slice's deck draws the slice's own
  black-box SRAMs as their LEF pins but not the `fakeram7_128x64` inside the engines, and
  `scripts/drc_markers.py` places every marker inside a pin stripe of those memories
  (runs/slice_drc_markers.rst). The engine's own deck passes, but none of its windows so far has lain over a
  memory. A second run of the deck on release 1.0's slice (2026-12-27, signoff 1.6d) gave the same markers.
- Flat timing across both levels (`scripts/flat_timing.sh`, release 1.0): `func` setup -52 ps at SS on the
  port path that sign-off reads at -8.5 ps, since the flat session takes the port's reference register from
  the mean over the engines' registers too. Every path through the engine ports meets setup (worst +8 ps into
  `u_merge`). The hold misses are the slice's own. Its `shift` sessions then left the registers behind clock
  gates untimed (design review C18); they time them from `b589c2a` on. Run again on release 1.0's data with
  every register timed (at `1160daa`), `shift` hold reads -26 ps at SS and -71 ps at FF, as `capture` does.
- Shift stagger (`scripts/stagger.sh`): with every register counted, the smallest gap at SS on release 1.0's
  data is 1.454 ns (top to eng0), and eng1 to eng2 is 1.498 ns. The lockup latches on the engines' scan
  clocks are their groups' earliest edges (C19); the eighth run B delays them and passes every gap.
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
