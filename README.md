# moonfish-DENC delta-encode slice

The delta-encode slice turns pairs of 4 KiB blocks (a reference and the target that the similarity detector
paired with it) into COPY, ADD and RUN instruction streams for the storage replication offload chip. Four
hardened copy/add encoder engines (`denc_engine`, nine 128x64 SRAMs each) sit on the slice top
(`denc_slice`: staging in four 256x256 SRAMs, dispatch, merge through two 256x128 SRAMs, AXI4-Lite
registers), in the ASAP7 kit at 1.067 GHz with staggered-shift scan. The chip holds four slices.

<img src="runs/images/slice_floorplan.png" width="640" alt="routed slice: four engines with their nine memories each in a row over the staging and output memories">

**No release has been made.** The engine is signed off; the slice is not, and release 1.0 has not been cut.
A release run from a clean checkout (`RELEASE=1 make signoff`, which applies the sign-off command's release
bars to both levels) was started on `1c09040` and stopped in the engine's route, once the fault below was
found in the views that the slice reads.

**Status.** The engine is signed off at the outline of RTL freeze: its sign-off run on the flow of `39d652e`
ends SIGNOFF PASS (28 checks, die goal met), and its rebuild on the flow of `2c5e383` signed off again with
the same figures. Every slice figure up to the sixth routed run rested on engine timing views without wires:
`extract_parasitics` annotates nothing until its SPEF is read back, so the views were the engine timed without
wires, 70 ps early in its clock tree and 136 ps early on the `inst_data` outputs at SS (design review C13). No
check held the engines' input pins to the 320 ps transition limit either, since the views carry none; 537 of
them were over it on the sixth run, up to 900 ps. Both are fixed (`2c391f6`, `0bf2cef`). The seventh routed
run is the first on the corrected views and limit. Its global route was built on the flow of `2c391f6` with the
limit left off before the routed database (the `0bf2cef` rule, runs/slice_tree.rst, run B), and its routed
repair on `357a3c3`: a fix step that buffers 324 nets at the middle of their routed paths where extraction
puts them over 290 ps, then flavor swaps. Its sign-off ends SIGNOFF FAIL (not signed off). Setup misses by
10.7 ps at one port path at SS, and hold misses at every corner (`func` -32.5 ps and test modes -70.0 ps at
FF). Slew is over the limit on 10 pins, and `axi_phase` and two clock pins break `clocks`. DRC stays a
`tool:` row. Routing, the LVS trace, the static drop, the die goal and the mutants pass. The slice figures
below (rows marked seventh run: global route on `2c391f6`, routed repair on `357a3c3`, run B of
runs/slice_tree.rst) come from that run unless the row names another; they are worse than the sixth run's where that run's
figures leaned on the views without wires. The next `make` rebuilds the slice from its floorplan, since the
SDC and the Makefile changed after the run's global route, and `903d32a` reworked the fix step's buffer
insertion after the run (tried on a routed database, not routed). RTL is frozen at `d6aa459`, with one change since,
made with the engine's rebuild: the eight flops of `u_emit.literal[27]`, which only ever loaded zero, are gone
(`39d652e`).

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
| Slice die | at most 137,750 um2 | 478.33 x 286.20 um, 136,899 um2 | signoff `denc_slice`, seventh run |
| Channels between engines | at most 12 um | 10.81 um | `scripts/level_figures.sh`, seventh run |
| Slice timing, SS and FF | no violation | setup -10.7 ps at one endpoint (`func` SS, `fab_in_data[192]`), met elsewhere; hold `func` -1.7 ps SS, -20.8 ps TT, -32.5 ps FF (108 endpoints); `shift` and `capture` -24.0 ps SS, -54.5 ps TT, -70.0 ps FF (273 endpoints) | signoff `denc_slice`, seventh run |
| Slice slew and load | 320 ps at every pin, the engines' inputs included | 10 pins over at SS (worst 367.5 ps), 5 at TT, 3 at FF; no load over its limit | signoff `denc_slice`, seventh run |
| Clock-pin slew | 60 ps at TT | 2 pins over (worst 61.4 ps, `u_stage_ctrl/queue[14]`) | signoff `denc_slice`, seventh run (`clocks`) |
| Port registers against their clock's mean | 46.85 ps | `axi_phase` 56.9 ps at SS, 51.5 ps at TT, 47.4 ps at FF; every other within | signoff `denc_slice`, seventh run (`clocks`) |
| Slice clock tree | insertion at most 550 ps SS, 350 ps FF; top and engines within 25 ps; branches within 40 ps | 474.9 and 301.2 ps; engines 55.2 ps (SS) and 23.8 ps (FF) after the top; branches 70.6 and 65.5 ps apart | `scripts/clock_tree.sh`, seventh run |
| Slice routing, LVS trace | clean | 0 router markers, no open or short | signoff `denc_slice`, seventh run |
| Slice DRC | no class beyond a stock block's | 3,126 M4.W.3 markers, every one on an engine memory's pin stripe (`tool:` row) | signoff `denc_slice`, `scripts/drc_markers.py`, seventh run |
| SLVT share | at most 35% | slice with four engines 0.2% of cells (top logic 1.2%) | `scripts/slvt_share.sh`, seventh run |
| Scan chains | at most 1,200 flops, within 2% | 24 chains of 987 to 992 flops | `scripts/scan_flush.sh`, seventh run |
| Scan flush on the final netlists | every chain | engine 24 chains of 225 and 226 flops, slice 24 chains of 987 to 992, lengths and polarity exact | `scripts/scan_flush.sh`, `39d652e` and seventh run |
| Shift stagger at the registers | group edges at least 1.5 ns apart | smallest gap 1.477 ns (SS, top to eng0; eng1 to eng2 just under 1.5 ns) and 1.640 ns (FF, top to eng0) | `scripts/stagger.sh`, doc/scan_chains.rst, seventh run |
| Four-state reset | no unknown control output | none in the 200 cycles after a reset of 16 cycles | `scripts/xcheck.sh`, `166e6a2` |
| Idle ratio | at most 15% | 8.12% | `scripts/idle_ratio.sh`, seventh run |
| Slice static IR drop | 2.0% (its share of the supply at peak) | `func` 1.315% VDD, 1.388% VSS; `shift` 1.313%, 1.388% | signoff `denc_slice`, seventh run |
| Mutants | 85% of 30, 70% of 20 in control | engine 29 of 30 and 15 of 20 (`39d652e`); slice 28 of 30 and 19 of 20 (seventh run, survivors 8, 20 and 90; 8 proven unobservable) | signoff `mutants` |

The slice's sign-off of the seventh run ends SIGNOFF FAIL with 25 checks passed, the die goal among them.
`slack`, `electrical` and `drc` are open under their pending rows. `clocks` failed because the run started
before its pending row (`denc_slice:clocks`) was written; that row now lists its three items. The IR maps
(runs/images/ir) and the shift-mode drop are those of the seventh run, and the engine's were drawn again from
its unchanged layout.

## Open

- Slice hold (runs/slice_route_eco.rst, seventh run): `func` -32.5 ps at FF (108 endpoints, worst the fabric
  data registers into the staging memories' write data), -20.8 ps at TT and -1.7 ps at SS; `shift` and
  `capture` -70.0 ps at FF (273 endpoints), -54.5 ps at TT and -24.0 ps at SS (worst `u_fab_rx/slot_tag[22]`
  into the scan input of `u_dispatch/slot[2]`). The fix step's own hold repair, tried on this database, put
  109 buffers on the fabric inputs whose routed wires took `func` setup at SS to -379 ps, so hold keeps the
  repairs made before routing. The test modes' input holds carry the derate of the top's longer scan clock
  path (design review C16). Earlier attempts (repair after global route, a merged FF step there, a fix step at
  FF on the routed database) all missed this class.
- Slice setup: -10.7 ps at SS on one port path (`fab_in_data[192]` into `u_fab_rx/data_q[192]`), which the
  flavor swaps leave.
- Slice slew on 10 pins at SS (worst 367.5 ps), now with every pin held to 320 ps. The routed fix step split
  324 nets once at the middle of their routed paths; four of them need more than one buffer, and a `u_merge`
  gate input and two dispatch leaf buffers' inputs remain.
- Slice clocks: `axi_phase` stands 56.9 ps from `clk`'s mean at SS (46.85 ps allowed) on a fix-step buffer, and
  two clock pins read 61.4 ps at TT. `scripts/clock_tree.sh`: the engines' registers arrive 55.2 ps after the
  top's at SS (25 ps allowed), and the branch means spread 70.6 ps at SS and 65.5 ps at FF (40 ps allowed).
  With the engines' real insertion the balance after global route pads the top's branches and the engines'
  pins both, and the split clock drivers and their fix buffers spread the branches (design review C8, C12,
  C14, C15).
- DRC, a `tool:` row, tried again with signoff 1.6d on the seventh run: the slice's deck draws the slice's own
  black-box SRAMs as their LEF pins but not the `fakeram7_128x64` inside the engines, and
  `scripts/drc_markers.py` places every M4.W.3 marker inside a pin stripe of those memories
  (runs/slice_drc_markers.rst). The engine's own deck passes, but none of its windows so far has lain over a
  memory.
- Flat timing across both levels (`scripts/flat_timing.sh`, seventh run): `func` setup -60 ps at SS on the
  port path that sign-off reads at -10.7 ps, since the flat session takes the port's reference register from
  the mean over the engines' registers too. Every path through the engine ports now meets setup (worst
  +10 ps into `u_merge`, from -46 ps); the hold misses are the slice's own.
- Shift stagger (`scripts/stagger.sh`): the smallest gap at SS is 1.477 ns (top to eng0), with the engine
  groups' edges moved by their pins' chains.
- Slice mutant 8 (bit 2 of `queue_count - 1` in engine 3's `u_index` stuck at 0) survives, and
  `scripts/index_queue_proof.sh` proves it unobservable: the index queue never holds more than three
  entries (runs/slice_mutant8.rst). Mutant 20 (`core_reset_n` stuck in the stage gate's enable) only keeps
  the staging clock running while staging is idle, and no port shows it; 90 (the merge gate not forced on
  during reset) matters only from a random power-up state, which `scripts/xcheck.sh` covers.
- The `func` false paths to the scan inputs rest on `scan_en` being low, which the bench asserts in
  functional operation (`+scan_en_fault=EDGE` is the assertion's negative test, outside the run list).
- Release 1.0 (`RELEASE=1 make signoff` from a clean checkout) has not been run to its end; its first start on
  `1c09040` was stopped when the views fault was found. The slice's hand-off views were not built from the
  seventh run; the engine's were, with the views fix, and read back.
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
