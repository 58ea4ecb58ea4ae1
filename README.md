# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.


<img src="runs/images/slice_fourteenth_run.png" width="640" alt="routed slice of the fourteenth run: four engines with their nine memories each in a row over the staging and output memories">

**Release 1.0 is commit `3de542e`** (runs/release_1_0.rst: a clean checkout, 8 threads). `denc_engine` is
signed off: its run under the sign-off command's release bars ends SIGNOFF PASS. In release 1.0 **`denc_slice`
is not signed off**: its recorded run ends SIGNOFF OPEN and its release run SIGNOFF FAIL (26 checks passed),
every miss being an item of `signoff/pending` as it then stood. The release goes out from that run's routed
slice. The table below holds the fourteenth run's figures, each row naming its run.

**Status.** RTL is frozen at `d6aa459`, with two changes since: the eight flops of `u_emit.literal[27]`,
which only ever loaded zero, went with the engine's rebuild (`39d652e`); and `merge`'s room rule leaves the
word in flight out of its count, so that behind a slow consumer a second word joins the first in its beat
(`03c8969`; the bench's `packing` run fails without it). The engine is signed off at the outline of RTL
freeze. **The slice is not signed off.**

**The fourteenth run** (runs/slice_fourteenth_run.rst): `make signoff` at `4b72756`, 8 threads, in the
thirteenth run's build folder. Its one change is to the flow: the routed repair of both levels ends with
closing rounds that time every mode at SS, TT and FF after the last route, as sign-off does, and repair hold
endpoints under 5 ps and an engine-to-top clock balance over 20 ps; the engines' balance counts their clock
pins midway between early and late; the slice's routed repair reads the engine's hand-off views. The engine
came out byte for byte as before and the slice's routed repair and finish ran again on the thirteenth run's
route. **`denc_engine` SIGNOFF PASS**, 28 checks passed, with release 1.0's figures. The slice's sign-off
inside `make signoff` failed only on the six hold rows of `signoff/pending` under which nothing failed any
more; with them removed, the slice's whole sign-off on the same build gave **`denc_slice` SIGNOFF OPEN**, 28
checks passed, open only on the DRC `tool:` row (M4.W.3; no other judged rule fails). Hold is met in every
mode at SS, TT and FF, the worst +5.1 ps at FF. Every one of the project's own checks passes, `clock_tree`
and `flat_timing` among them.

Main's flow is the fourteenth run's (`4b72756`); the commits after it add the run's record, documents and
pending rows. No ECO script or metal-change patch stands in the tree: the closing rounds are a stage of the
flow, and the thirteenth run's layout is not patched.

| Target | Specification | Measured | Run |
|---|---|---|---|
| No-match throughput | over 3.2 target bytes a cycle | 3.407 | bench `nomatch`, release 1.0 and fourteenth run |
| No-match pair from dispatch | at most 5,000 cycles | 4,803 | bench `nomatch` (`PAIR_CYCLES_MAX`), release 1.0 and fourteenth run |
| All four engines extending | asserted through the workload window | 416 cycles | bench `workload`, release 1.0 and fourteenth run |
| Two words a beat behind a slow consumer | a NOP only when one word is ready | 0 of 349 beats with one word while all four engines wait (699 of 699 before `03c8969`) | bench `packing`, fourteenth run |
| Cells after synthesis | engine about 30,000, top logic about 8,600 (planned after the first synthesis) | engine 29,733 at `EXTEND_BYTES` 8, top logic 8,598 | synthesis, thirteenth run (not repeated in the fourteenth) |
| Engine die | at most 15,455 um2 (outline at RTL freeze) | 110.92 x 139.32 um, 15,453 um2 | signoff `denc_engine`, release 1.0 and fourteenth run |
| Engine timing, three modes, SS and FF | no violation | setup +7.8 ps (`func` SS), hold +12.6 ps (`func` and `shift` FF) | signoff `denc_engine`, release 1.0 and fourteenth run |
| Engine DRC, LVS trace, routing, equivalence | clean | 0 markers, 0 opens or shorts, 5,403 of 5,403 registers proved | signoff `denc_engine`, release 1.0 and fourteenth run |
| Engine slew | 320 ps | worst 280.9 ps (SS) | signoff `denc_engine`, release 1.0 and fourteenth run |
| Engine static IR drop | 0.4% | `func` 0.334% VDD, 0.372% VSS; `shift` 0.135%, 0.120% | signoff `denc_engine`, release 1.0 and fourteenth run |
| Engine power | | `func` 61.62 mW | signoff `denc_engine`, release 1.0 and fourteenth run |
| Engine utilization | 54% at freeze | 56.4% (cells and macros over the core, after the tree and repair; `39d652e`) | signoff `denc_engine`, `39d652e` |
| Slice die | at most 137,750 um2 | 478.33 x 286.20 um, 136,899 um2 | signoff `denc_slice`, fourteenth run |
| Channels between engines | at most 12 um | 10.81 um | `scripts/level_figures.sh`, fourteenth run |
| Slice timing, SS and FF | no violation | setup met in every mode and corner (+24.9 ps `func` FF); hold +5.1 ps at FF (`shift`, `capture`; +10.3 ps `func`), +14.6 ps at TT, +18.5 ps at SS | signoff `denc_slice`, fourteenth run |
| Slice slew and load | 320 ps at every pin, the engines' inputs included | every pin within, worst 308.6 ps (SS, `u_merge/_1430_/A2`; 297.4 ps in the thirteenth run), no load over its limit | signoff `denc_slice`, fourteenth run |
| Clock-pin slew | 60 ps at TT | none over, worst 47.8 ps (`u_merge/waiting[3]`) | signoff `denc_slice`, fourteenth run (`clocks`) |
| Port registers against their clock's mean | 46.85 ps | none of 545 over at SS, TT or FF; worst 36.9 ps at SS (`u_stage_ctrl/slot_free[2]`, early), 23.5 ps at TT | signoff `denc_slice`, fourteenth run (`clocks`) |
| Slice clock tree | insertion at most 550 ps SS, 350 ps FF; top and engines within 25 ps; branches within 40 ps | insertion 529.2 and 328.3 ps; top and engines 1.5 ps apart at SS, 7.5 ps at FF; branches 26.1 and 18.1 ps apart | `scripts/clock_tree.sh`, fourteenth run |
| Flat timing across both levels | no violation | setup met in every mode at both corners (+52 ps through the engine ports at SS); hold +5 ps at FF (`shift`, `capture`), +10 ps in `func`, +12 ps through the engine ports | `scripts/flat_timing.sh`, fourteenth run |
| Slice routing, LVS trace | clean | 0 router markers, no open or short | signoff `denc_slice`, fourteenth run |
| Slice DRC | no class beyond a stock block's | 2,430 M4.W.3 markers in the deck's 279 windows, every one on an engine memory's pin stripe (`tool:` row); no other judged rule fails | signoff `denc_slice`, `scripts/drc_markers.py`, fourteenth run |
| SLVT share | at most 35% | slice with four engines 0.2% of cells (top logic 1.8%) | `scripts/slvt_share.sh`, fourteenth run |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | `scripts/scan_flush.sh`, fourteenth run |
| Scan flush on the final netlists | every chain | engine 24 chains of 225 and 226 flops, slice 24 chains of 987 to 992, lengths and polarity exact | `scripts/scan_flush.sh`, fourteenth run |
| Shift stagger at the registers | group edges at least 1.5 ns apart | smallest gap 1.662 ns (SS) and 1.740 ns (FF), both top to eng0, every register counted (thirteenth run 1.666 and 1.743 ns; release 1.0 measured the same way: 1.454 ns) | `scripts/stagger.sh`, doc/scan_chains.rst, fourteenth run |
| Four-state reset | no unknown control output | none in the 200 cycles after a reset of 16 cycles | `scripts/xcheck.sh`, fourteenth run |
| Idle ratio | at most 15% | 7.81% (thirteenth run 7.79%, release 1.0 8.10%) | `scripts/idle_ratio.sh`, fourteenth run |
| Slice static IR drop | 2.0% (its share of the supply at peak) | `func` 1.314% VDD, 1.388% VSS; `shift` 1.313%, 1.388% | signoff `denc_slice`, fourteenth run |
| Mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 15 of 20; slice 28 of 30 and 19 of 20 (survivors 8, 20 and 90; 8 proven unobservable) | signoff `mutants`, fourteenth run |

The slice's and the engine's IR maps (runs/images/ir), doc/scan_chains.rst and doc/scan_clocks.csv come from
the fourteenth run.

## Closed

- `denc_engine` is signed off: SIGNOFF PASS in release 1.0 and again in the fourteenth run (`4b72756`).
- Behind a slow consumer, merge fills both halves of each beat while the engines have words waiting
  (`03c8969`; bench `packing`, 0 of 349 one-word beats, thirteenth run).
- The slice meets hold in every mode at SS, TT and FF, the top and the engines lie within 25 ps at SS and FF,
  and flat timing across the levels is met (fourteenth run). The routed repair of both levels measures
  hold and the clock balance after its own route in every mode and corner that sign-off judges, and repairs
  what misses (`flow/route_close.tcl`).
- Of the slice's sign-off checks in the fourteenth run, every one passes but `drc` (the `tool:` row); every
  one of the project's own checks passes.

## Open

The slice is not signed off. The one check that fails stands in `signoff/pending` with its figure: the
slice's DRC `tool:` row.

- DRC, a `tool:` row (fourteenth run, signoff 1.6d): 2,430 M4.W.3 markers in the deck's 279 windows, as on
  the ninth and eleventh to thirteenth runs (3,126 on release 1.0), and no other judged rule fails (the
  command leaves out 246,337 markers in 16 rules that stock blocks break too). The slice's deck draws the
  slice's own black-box SRAMs as their LEF pins but not the `fakeram7_128x64` inside the engines, and
  `scripts/drc_markers.py` places every marker on a pin stripe of those memories, none off them
  (runs/slice_drc_markers.rst). The engine's own deck passes, but none of its windows so far has lain over a
  memory.
- Three figures of the fourteenth run are slightly worse than the thirteenth run's, each within its
  limit, and were not repaired: the worst slew rose from 297.4 to 308.6 ps at SS (limit 320 ps) at the far
  pin of `u_merge/place7145`, a BUFx2 of placement driving one load 119 um away, since the signal step
  judges slew before the later steps' reroutes and the closing rounds measure hold and the balance but not
  slew; the shift stagger's smallest gap lost 4 ps at SS and 3 ps at FF (1.662 and 1.740 ns, at least 1.5
  ns); the idle ratio rose from 7.79% to 7.81% (at most 15%). Next: slew in the closing rounds.
- The engine's timing views that the slice's flow reads until its routed repair carry each input's setup
  and hold as one value, at an ideal input edge and without the derates that sign-off puts on the engine's
  paths behind the pin (design review C23), so the tree stage and the repair after global route see the
  engines' inputs too kindly for setup. The routed repair and the slice's sign-off read the engine's
  hand-off views, which carry tables over the input edge with the derates' difference (`flow/view_edges.py`,
  `make handoff-blocks`); on the fourteenth run's layout the engines' inputs read setup +75.9 ps at SS in
  `func` at worst with them (`u_engine3/load_data[92]`; `u_engine0/inst_ready` +88.7 ps) and +116.6 ps with
  the flow's views, hold +141.1 and +135.3 ps (`scripts/engine_inputs.sh`). Next: the flow's views by the
  same method.
- OpenSTA's model writer does not keep the order of a pin's timing groups from run to run, so the flow's
  engine views can differ in byte order between two builds with the same content (the twelfth run's typical
  view did, and the fourteenth run's slow view, whose slice floorplan and placement then ran again and came
  out byte for byte as before), and the slice's stamps, which hash them, then differ although no result does. The hand-off's
  views are written in a fixed order; the flow's are not.
- The global-route stage's own session and the hold sessions, which the engine shares, read the SDC before
  any wires, so their port budgets count from a reference register chosen on arrivals without wires (design
  review C20). The tree stage and the repair after global route read the wires first, and so does the
  routed repair; the sign-off figures are not affected.
- In `shift` and `capture` every input counts from the mean arrival of the top's scan clock, whose path to
  the root mux is not common to the reference register and the capturing one (design review C16, open).
- `scripts/signoff.sh` reads `PLATFORM_DIR`, which make sets: run as `bash scripts/signoff.sh` it stops
  when it starts the DRC marker check (thirteenth run). `make signoff` sets it.
- The closing rounds' repair judges its new cells on estimates too, and the round after it measures their
  route. When the last allowed round (`close_rounds`, 2) still misses, the stage ends with the misses in
  `reports/route_eco_N_close.txt` and leaves them to sign-off.
- In the fourteenth run the fast step again gave `u_stage_ctrl/queue[7]`'s clock a buffer of its own ahead
  of its hold cells and left that endpoint short (-4.1 ps at FF), which the first closing round repaired; the
  fast step itself still judges hold on the new clock net's estimate.
- The bench's `packing` run waits a fixed 3,000 cycles, chosen from a probe that is not in the tree, for the
  output FIFO and the engines' buffers to fill (the ports cannot show a full FIFO; the run checks `STATUS`);
  its 17-word tail, in which an engine may have nothing waiting, was not derived; it uses one read rate and
  four pairs of equal length with no random timing; and it fails on an empty window of judged beats, not on
  one shorter than expected.
- The k-induction proof of `merge`'s room rule (no beat overwritten, the FIFO count at most 256) ran on a
  scratch copy of `merge` and `out_fifo` and is not kept in the tree.
- Slice mutant 8 (bit 2 of `queue_count - 1` in engine 3's `u_index` stuck at 0) survives, and
  `scripts/index_queue_proof.sh` proves it unobservable: the index queue never holds more than three
  entries (runs/slice_mutant8.rst). Mutant 20 (`core_reset_n` stuck in the stage gate's enable) only keeps
  the staging clock running while staging is idle, and no port shows it. Mutant 90 (the merge gate not forced
  on during reset) matters only from a random power-up state, which `scripts/xcheck.sh` covers.
- The `func` false paths to the scan inputs rest on `scan_en` being low, which the bench asserts in
  functional operation (`+scan_en_fault=EDGE` is the assertion's negative test, outside the run list).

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
| `scripts/clock_tree.sh` | insertion and branch balance of the slice's routed tree at SS and FF against the specification's targets, with the engines' insertion from their hand-off views (`make handoff-blocks` first) |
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
