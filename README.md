# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.

<img src="runs/images/slice_eleventh_run.png" width="640" alt="routed slice of the eleventh run: four engines with their nine memories each in a row over the staging and output memories">

**Release 1.0 is commit `3de542e`** (runs/release_1_0.rst: a clean checkout, 8 threads). `denc_engine` is
signed off: its run under the sign-off command's release bars ends SIGNOFF PASS. In release 1.0 **`denc_slice`
is not signed off**: its recorded run ends SIGNOFF OPEN and its release run SIGNOFF FAIL (26 checks passed),
every miss being an item of `signoff/pending` as it then stood: setup at one port path, hold at every corner,
slew on two clock-tree pins, clock-pin slew and `axi_phase` (`clocks`), and the DRC `tool:` row. The release
goes out from that run's routed slice. The table below holds the twelfth run's figures where it measured
them (see below) and the release run's elsewhere, each row naming its run.

**Status.** The engine is signed off at the outline of RTL freeze. The release run rebuilt it from a clean
checkout with the same figures as its sign-off on `39d652e` (28 checks then, 29 under the release bars now,
the lock and the record among them). RTL is frozen at `d6aa459`, with one change since: the eight flops of
`u_emit.literal[27]`, which only ever loaded zero, went with the engine's rebuild (`39d652e`).

**After the release: the twelfth run, `make signoff` from a clean checkout** (runs/slice_twelfth_run.rst).
On a fresh clone of `11998f2` with an empty build folder, `make signoff` at 8 threads ended `20 passed, 0
failed` in 220 minutes. It rebuilt both levels byte for byte as the eleventh run's build had them (the
engine's netlists and DEF as release 1.0's; the slice's DEF and netlist as the eleventh run's), and every
figure of both whole sign-off runs came out as before: **`denc_engine` SIGNOFF PASS** (28 checks passed),
**`denc_slice` SIGNOFF OPEN, 28 checks passed, open only the DRC `tool:` row**; every own check passed. So
the slice is still not signed off: OPEN is not PASS. After it (`1b6719e`), the slice's sign-off reads the
engine's hand-off timing views, whose setup and hold follow the input edge and carry the engine's derates
(design review C23); the slice's whole sign-off, run again on the twelfth run's build with them and
recorded, ended the same way, SIGNOFF OPEN with only the DRC row open, its worst `shift` setup 1.032 ns at
SS against 1.103 ns with the flow's views (flat timing 1.037 ns).

**The eleventh run** (runs/slice_eleventh_run.rst), whose layout the twelfth run rebuilt. It rebuilt the
slice from its clock tree with the flow of `5defee5` (synthesis, floorplan, power grid and placement the
ninth run's, engine release 1.0's), and its whole sign-off was recorded at `a9b94dc` (flow files those of
`5defee5`): **SIGNOFF OPEN, 28 checks passed,
open only the DRC `tool:` row**. Every timing, clock, electrical, power, drop, routing and LVS check passes.
It is not a release; release 1.0 stays the tagged product. Against the ninth run (runs/slice_ninth_run.rst)
and release 1.0:

- setup met in every mode at every corner (release 1.0: -8.5 ps); hold met in every mode at every corner,
  +10.0 ps at FF (ninth run: `shift` and `capture` -31.1 ps at FF, 65 endpoints; release 1.0: -71.4 ps);
- every port register within its clock's window (ninth run: 92 fabric data registers out at SS, up to 70.2
  ps late), the worst clock pin at 43.2 ps at TT (100.6 ps), no pin over the slew limit: `slack` and
  `clocks` pass, and their pending rows are gone;
- the slice's clock tree within every target of the specification (`scripts/clock_tree.sh`): mean insertion
  544.0 ps at SS and 342.1 ps at FF (ninth run 599.2 and 362.4 ps), top against engines 18.0 and 15.9 ps,
  branch means 24.1 and 12.9 ps apart;
- flat timing across both levels passes in every mode at both corners (`scripts/flat_timing.sh`; ninth run:
  `func` setup -25 ps into engine 0, test-mode hold -31 ps at FF);
- the shift stagger's smallest gap is 1.716 ns at SS (ninth run 1.615 ns).

What changed (design review C22, C17, C20): the tree builder had put its buffers on the points of an H-tree
over each branch's box, and legalizing had moved those that landed on a memory to its edge, so buffers drove
their loads from up to 86 um away, the routed clock repair buffered 25 far pins at 40 to 110 ps each, and the
balance padded every branch to the latest. Each buffer now moves to the centroid of its loads, and the first
level to the side of its gate (`5defee5`). The repair after global route reads the SDC after its wires, and
no longer delays the engines on global-route wires, which read the top 72 to 80 ps late; the routed balance
alone sets them. The routed clock-slew repair gives each cluster of pins over its limit a buffer of its own
(`aba24f2`). A tenth run, that last change alone on the ninth run's routed database, was stopped unmeasured
when the eleventh run's route began.

Main's flow is the eleventh run's (`5defee5`); the commits after it add the runs' records, documents,
pending rows, the hand-off's timing views and the slice's sign-off configuration. `make handoff` on the
twelfth run's build at `af4709b` wrote both levels' views and read each back with the tool that consumes it
(the slice: GDS and LEF of 478.332 x 286.200 um, 690 signal pins, Liberty with setup and hold over the input
edge and SPEF at three corners, an SDC for each mode); they are build results, not files of the repository.

| Target | Specification | Measured | Run |
|---|---|---|---|
| No-match throughput | over 3.2 target bytes a cycle | 3.407 | bench `nomatch`, release 1.0 and twelfth run |
| No-match pair from dispatch | at most 5,000 cycles | 4,803 | bench `nomatch` (`PAIR_CYCLES_MAX`), release 1.0 and twelfth run |
| All four engines extending | asserted through the workload window | 416 cycles | bench `workload`, release 1.0 and twelfth run |
| Cells after synthesis | engine about 30,000, top logic about 8,600 (planned after the first synthesis) | engine 29,733 at `EXTEND_BYTES` 8, top logic 8,596 | synthesis, release 1.0 |
| Engine die | at most 15,455 um2 (outline at RTL freeze) | 110.92 x 139.32 um, 15,453 um2 | signoff `denc_engine`, release 1.0 |
| Engine timing, three modes, SS and FF | no violation | setup +7.8 ps (`func` SS), hold +12.6 ps (`func` and `shift` FF) | signoff `denc_engine`, release 1.0 |
| Engine DRC, LVS trace, routing, equivalence | clean | 0 markers, 0 opens or shorts, 5,403 of 5,403 registers proved | signoff `denc_engine`, release 1.0 |
| Engine slew | 320 ps | worst 280.9 ps (SS) | signoff `denc_engine`, release 1.0 |
| Engine static IR drop | 0.4% | `func` 0.334% VDD, 0.372% VSS; `shift` 0.135%, 0.120% | signoff `denc_engine`, release 1.0 |
| Engine power | | `func` 61.62 mW | signoff `denc_engine`, release 1.0 |
| Engine utilization | 54% at freeze | 56.4% (cells and macros over the core, after the tree and repair; `39d652e`) | signoff `denc_engine`, `39d652e` |
| Slice die | at most 137,750 um2 | 478.33 x 286.20 um, 136,899 um2 | signoff `denc_slice`, twelfth run |
| Channels between engines | at most 12 um | 10.81 um | `scripts/level_figures.sh`, twelfth run |
| Slice timing, SS and FF | no violation | setup met in every mode and corner; hold met in every mode and corner: `func` +16.6, +12.4, +10.0 ps at SS, TT, FF; `shift` and `capture` +11.7, +11.1, +10.0 ps | signoff `denc_slice`, twelfth run |
| Slice slew and load | 320 ps at every pin, the engines' inputs included | every pin within, no load over its limit | signoff `denc_slice`, twelfth run |
| Clock-pin slew | 60 ps at TT | none over, worst 43.2 ps (`u_slice_stats/drop_seen`) | signoff `denc_slice`, twelfth run (`clocks`) |
| Port registers against their clock's mean | 46.85 ps | none of 545 over at SS, TT or FF; worst 40.3 ps at SS (`u_stage_ctrl/slot_free[3]`, early), 30.6 ps at TT; `axi_phase` within | signoff `denc_slice`, twelfth run (`clocks`) |
| Slice clock tree | insertion at most 550 ps SS, 350 ps FF; top and engines within 25 ps; branches within 40 ps | insertion 544.0 and 342.1 ps; top and engines 18.0 and 15.9 ps apart; branches 24.1 and 12.9 ps apart | `scripts/clock_tree.sh`, twelfth run |
| Slice routing, LVS trace | clean | 0 router markers, no open or short | signoff `denc_slice`, twelfth run |
| Slice DRC | no class beyond a stock block's | 2,430 M4.W.3 markers in the deck's 279 windows, every one on an engine memory's pin stripe (`tool:` row) | signoff `denc_slice`, `scripts/drc_markers.py`, twelfth run |
| SLVT share | at most 35% | slice with four engines 0.2% of cells (top logic 1.3%) | `scripts/slvt_share.sh`, twelfth run |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | `scripts/scan_flush.sh`, twelfth run |
| Scan flush on the final netlists | every chain | engine 24 chains of 225 and 226 flops (release 1.0), slice 24 chains of 987 to 992 (twelfth run), lengths and polarity exact | `scripts/scan_flush.sh` |
| Shift stagger at the registers | group edges at least 1.5 ns apart | smallest gap 1.716 ns (SS) and 1.768 ns (FF), both top to eng0, every register counted (release 1.0 measured the same way: 1.454 ns) | `scripts/stagger.sh`, doc/scan_chains.rst, twelfth run |
| Four-state reset | no unknown control output | none in the 200 cycles after a reset of 16 cycles | `scripts/xcheck.sh`, release 1.0 and at `5defee5` |
| Idle ratio | at most 15% | 7.62% (release 1.0: 8.10%) | `scripts/idle_ratio.sh`, twelfth run |
| Slice static IR drop | 2.0% (its share of the supply at peak) | `func` 1.314% VDD, 1.388% VSS; `shift` 1.313%, 1.388% | signoff `denc_slice`, twelfth run |
| Mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 15 of 20 (release 1.0); slice 28 of 30 and 19 of 20 (survivors 8, 20 and 90; 8 proven unobservable; release 1.0 and twelfth run) | signoff `mutants` |

The slice's IR maps (runs/images/ir) and doc/scan_chains.rst come from the eleventh run's data, which the
twelfth run reproduced; doc/scan_clocks.csv from the twelfth run; the engine's IR maps are those of the
release run.

## Open

- DRC, a `tool:` row, the only check of the slice's sign-off still open (twelfth run, signoff 1.6d, tried
  again in both of its whole runs): 2,430 M4.W.3 markers in the deck's 279 windows, as on the ninth and
  eleventh runs (3,126 on release 1.0). The slice's deck
  draws the slice's own black-box SRAMs as their LEF pins but not the `fakeram7_128x64` inside the engines,
  and `scripts/drc_markers.py` places every marker on a pin stripe of those memories, none off them
  (runs/slice_drc_markers.rst). The engine's own deck passes, but none of its windows so far has lain over a
  memory. So the slice is not signed off: its whole run ends SIGNOFF OPEN, not PASS.
- The engine's timing views that the slice's flow reads carry each input's setup and hold as one value, at
  an ideal input edge and without the derates that sign-off puts on the engine's paths behind the pin
  (design review C23), so the slice's repair sees the engines' inputs too kindly for setup. The slice's
  sign-off now reads the engine's hand-off views instead, which carry tables over the input edge with the
  derates' difference (`flow/view_edges.py`, `make handoff-blocks`): on the twelfth run's layout
  `u_engine0/inst_ready` reads +34.2 ps at SS with them (flat timing +37.0 ps; the flow's views +101.7 ps;
  `scripts/engine_inputs.sh`). Next: the flow's views by the same method, with the slice rebuilt from its
  floorplan, since the views are an input of every slice stage.
- OpenSTA's model writer does not keep the order of a pin's timing groups from run to run, so the flow's
  engine views can differ in byte order between two builds with the same content (the twelfth run's typical
  view did), and the slice's stamps, which hash them, then differ although no result does. The hand-off's
  views are written in a fixed order; the flow's are not yet, since changing `flow/views.tcl` changes every
  slice stamp of an existing build.
- The global-route stage's own session and the hold sessions, which the engine shares, read the SDC before
  any wires, so their port budgets count from a reference register chosen on arrivals without wires (design
  review C20): in the eleventh run the stage report read -226.4 ps through a reference at 601.7 ps. The tree
  stage and the repair after global route read the wires first from `5defee5`, the routed repair from
  `9b3a1a1`; the sign-off figures are not affected.
- In `shift` and `capture` every input counts from the mean arrival of the top's scan clock, whose path to
  the root mux is not common to the reference register and the capturing one (design review C16, open). The
  eleventh run meets hold there (+10.0 ps at FF).
- Slice mutant 8 (bit 2 of `queue_count - 1` in engine 3's `u_index` stuck at 0) survives, and
  `scripts/index_queue_proof.sh` proves it unobservable: the index queue never holds more than three
  entries (runs/slice_mutant8.rst). Mutant 20 (`core_reset_n` stuck in the stage gate's enable) only keeps
  the staging clock running while staging is idle, and no port shows it. Mutant 90 (the merge gate not forced
  on during reset) matters only from a random power-up state, which `scripts/xcheck.sh` covers.
- The `func` false paths to the scan inputs rest on `scan_en` being low, which the bench asserts in
  functional operation (`+scan_en_fault=EDGE` is the assertion's negative test, outside the run list).
- Every check that still fails stands in `signoff/pending` with its figure: only the slice's DRC row.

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
| `make views` | the engine's abstract and timing views for the slice's flow, from the routed engine |
| `make handoff-blocks` | the engine's hand-off abstract and timing views alone, which the slice's sign-off reads |
| `make handoff` | the views that chip integration receives, for both levels, in `build/handoff/LEVEL/`: GDS, abstract LEF, Liberty at SS, TT and FF (setup and hold over the input edge, with the derates), netlists with and without physical cells, SPEF, an SDC for each mode, each read back by the tool that consumes it (doc/integration.rst) |
| `make signoff` | both levels from a clean checkout to GDS, the engine's hand-off timing views before the slice's sign-off, a check that the committed bump file is the routed slice's, the sign-off command at both levels (whole runs recorded, the engine's beside the slice's layout, shift-mode drop beside them), the project's own checks side by side and the hand-off views (about four hours on 8 threads; outside CI); `RELEASE=1` then runs the sign-off command once more at both levels with its release bars, against the record that the whole runs wrote |
| `make cases` | the testbench's cases from the reference model |
| `make model` | the reference model's self-test |
| `scripts/xcheck.sh` | four-state simulation of the slice after reset with every clock gate closed |
| `scripts/clock_tree.sh` | insertion and branch balance of the slice's routed tree at SS and FF against the specification's targets |
| `scripts/engine_inputs.sh` | worst setup and hold at the engines' inputs in the routed slice, with the flow's or the hand-off's engine views (design review C23) |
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
