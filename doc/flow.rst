Implementation flow
===================

Both levels are built by the same Yosys and OpenROAD scripts, one script a stage, driven by make from the
repository's root. Each stage reads the previous stage's database from ``build/flow/LEVEL/`` and writes its
own there, with its log, its run time (``times.txt``) and its reports (``reports/``). The engine is built
first, because the slice reads its abstract and timing views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Reads
     - Writes
   * - synthesis
     - ``flow/synth.tcl`` (Yosys)
     - RTL
     - ``synth.v``
   * - floorplan
     - ``flow/floorplan.tcl`` with the level's plan ``flow/plan/LEVEL.tcl``
     - ``synth.v``
     - ``floorplan.odb``
   * - power grid
     - ``flow/pdn.tcl``
     - ``floorplan.odb``
     - ``pdn.odb``
   * - placement
     - ``flow/place.tcl``
     - ``pdn.odb``
     - ``place.odb``
   * - clock tree
     - ``flow/cts.tcl`` with ``flow/clock.tcl``, ``flow/scan_clocks.tcl``, then ``flow/hold.tcl`` in shift
       mode
     - ``place.odb``
     - ``cts.odb``
   * - global route
     - ``flow/grt.tcl``, then ``flow/hold.tcl`` in shift mode, then ``flow/eco.sh`` with ``flow/eco.tcl``
       (slice)
     - ``cts.odb``
     - ``grt.odb``
   * - detailed route
     - ``flow/route.tcl``
     - ``grt.odb``
     - ``route.odb``
   * - finish
     - ``flow/finish.tcl``, then ``flow/gds.sh`` (KLayout)
     - ``route.odb``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``
   * - engine views
     - ``flow/views.tcl``, one corner a session
     - the engine's ``final.odb``
     - ``views/denc_engine.lef``, ``views/denc_engine_CORNER.lib``

``make engine`` and ``make slice`` build a level through placement, ``make engine-final`` and
``make slice-final`` through the stream, ``make synth``, ``make floorplan``, ``make pdn`` and ``make place``
build one stage at both levels, and ``make views`` writes the engine's views. ``THREADS`` (default 8) sets
the thread count of every OpenROAD session. ``make signoff`` builds both levels to GDS and runs the sign-off
command and the project's own checks (``scripts/signoff.sh``).

A stage runs again when the content of one of its inputs changes, not its date. Before each stage make
writes the hashes of the stage's scripts, settings, constraints and input database into ``STAGE.stamp``, and
replaces that file only when the list differs, so an identical netlist out of a new synthesis run leaves the
floorplan as it is.

Settings are kept by level and stage in ``flow/settings/LEVEL/STAGE.tcl``. A stage reads its own settings and
those of the stages before it.

Synthesis
---------

``read_slang`` elaborates the RTL and every module keeps its boundary, so that equal registers of parallel
lanes are not merged across modules and cells carry their module's name. Flops are mapped from the first
named flavor (LVT) alone, logic from LVT, RVT and SLVT at the slow corner, with a delay target of one clock
period. ``DFFHQx4`` and ``DFFLQx4`` have no scan twin and are not used, nor are the kit's fractional drive
strengths, scan flops and clock gates, which the RTL instantiates through its wrappers. The SRAM macros are
read from their Liberty views as black boxes. At the slice the engine is a black box with the ports of its
RTL, written without parameters since it is instantiated with its defaults.

The coarse steps of Yosys's ``synth`` are written out in the script and run before and after flattening,
followed by ``synth``'s fine steps. They differ from ``synth``'s own in one command, ``memory -nomap
-nowiden``. Without ``-nowiden``, ``memory_share`` joins neighbouring words of an unpacked array into one
wide register named after the first word, while the sign-off's RTL comparison matches registers by name.
Each word therefore stays a register of its own, with its RTL name and width.

``reports/synth_cells.txt`` counts the cells of the flattened netlist by flavor and counts the macros. The
share of SLVT cells is counted again after placement (``reports/place_flavors.txt``), where timing repair
uses SLVT only after the other flavors have been tried, and the stage reports a share above 35%.

Floorplan
---------

The engine's core is sized from its synthesized cell area, grown by 30% for scan flops, the clock tree and
repair buffers, plus the area of its nine macros, at 54% utilization. Its height is the greater of the west
macro column and the height that gives the planned shape of 1.2 (height over width), rounded up so that the
top edge lies on a multiple of 4.32 um, which is common to the 0.27 um rows and the 0.048 um M4 tracks. The
reference banks and the bucket macro are stacked from the top edge, flush with the west edge and mirrored so
that their pins face east. The target banks are stacked flush with the east edge, pins facing west. Stacked
macros stand 0.096 um (two M4 tracks) apart, because a pin at the foot of one needs 72 nm to the wide
obstruction of the one below it. Rows are
cut 2.16 um around every macro.

The slice's width is the engine row: four engines and three channels of 10.8 um. Its height is the south
band (the 84 um macros with 10.8 um below and 32.4 um above), the engines and a north strip of 12.96 um for
the register block. No wire can cross an engine east or west, since its obstructions reach M6 and M7 runs
north and south, so the load bus, the four instruction buses and the chains between engines all run in the
strip above the macros. The staging slots stand in two facing pairs from the west edge, each pair around a 43.2 um
channel for the logic that writes and reads them, and the output FIFO's halves face each other across a
43.2 um channel at the east edge. With channels and strip at half these widths, the slice's trial global
route overflowed by 1,904, mostly on M2 between the facing pins; at these widths it had none.

Pins are placed by side in groups, each group on its own span of the edge in bus order, with spans in
proportion to the groups' pin counts. The placer packs a group's pins two tracks apart, so at the slice the
267 fabric input pins stood in 25 um of the south edge, and the fabric data registers, the hold buffers of
their input paths and the routed repair's cells crowded into that corner of the band (eighth run,
runs/slice_eighth_run.rst). The slice's plan therefore places those pins one by one afterwards, in bus
order and evenly spaced (0.57 um), from the first staging slot's write pins to the last slot's, the span
where the registers they feed and the memory pins those registers write stand.

.. list-table::
   :header-rows: 1

   * - Level
     - South
     - North
     - West
     - East
   * - engine
     - ``scan_in``, load port, ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``, instruction
       port, ``scan_out``, from west to east (M5)
     - ``cfg_*``, ``stat_*`` (M5)
     -
     -
   * - slice
     - fabric input, ``clk``, ``core_rst_n``, fabric output (M5)
     - ``clk_axi_en``, ``axi_rst_n``, AXI4-Lite (M5)
     - test pins and scan ports, beside the south band (M4)
     -

Every plain flop is then replaced by its scan twin, except the reset synchronizers' stages
(``flow/scan/replace.tcl``), and placement stitches the chains (``flow/scan/stitch.tcl``).

Power grid
----------

Both levels have M1 and M2 rails at the 0.54 um row pitch and the straps in the table below. The pitch is
that of one net, so a VDD and VSS pair stands every pitch.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - engine
     - M5
     - 0.12
     - 0.072
     - 5.184
     - 3.78
   * - engine, over each memory
     - M5
     - 0.216
     - 0.072
     - 2.7
     - 0.6
   * - engine
     - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - slice
     - M5
     - 0.12
     - 0.072
     - 5.4
     - 0.300
   * - slice
     - M6
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - slice
     - M7
     - 0.544
     - 0.192
     - 10.368
     - 4.624
   * - slice
     - M8, M9
     - 2.0
     - 1.0
     - 6.25
     - 5.0

The engine's memories have a grid of their own, whose M5 straps meet the memory's M4 supply bars and are
joined to the M6 straps above. Each memory draws about 7 mA, which the shared core straps would bring down
through too few V5 cuts. The engine's core M5 pitch of 5.184 um puts a strap pair just outside the keep-out
of each memory column, where the memories' clock buffers stand. The engine's M6 straps are its supply pins.

At the slice, the M7 straps cross the engines and meet their M6 pins. Twelve M7 pitches of 10.144 um make one
engine pitch (110.92 um and a 10.808 um channel), and the offset of 4.396 um centres a strap pair on each
engine's middle, because the drop analysis feeds every block pin at its middle. The pitch is not a whole
number of M7 tracks, so every other pair sits half a track off the grid. With the earlier fixed pitch of
10.368 um, which fitted the engine before RTL freeze, the pairs stood up to 6 um off the middles of engines 1
and 2, and the drop rose to 2.43% (``166e6a2``). M8 and M9 carry power only and have a high sheet
resistance in the sign-off's extraction (0.4 ohm a square), so their straps are as wide as M8 allows, at the
wide-metal spacing. The M9 straps are the slice's supply pins. The slice's memories meet the M5 straps that
cross them. Macro grids at the slice have a halo of 1.08 um (``grid_halo``), half the 2.16 um keep-out, so
the core straps reach into the keep-out and the rail along its edge gets vias. The engine keeps the full
keep-out as its halo. Vias between M6 and M7 and between M8 and M9 are placed at a cut pitch of 0.078 um and
0.114 um, since the default arrays break the cut spacing rules.

The bumps for the sign-off's drop analysis are written from the slice's layout by ``scripts/bumps.tcl``
into ``signoff/denc_slice.bumps.toml``. They stand in a checkerboard of VDD and VSS at a 50 um pitch,
centred on the die. Each pad is 25 um across and feeds every M9 strap of its net that runs across the whole
pad, through points at most 2 um apart along the strap and 0.8 um inside the pad's edge, since the sign-off
draws a 1.6 um square around each point. The array is shifted by up to a quarter pitch in each direction,
to where the pad that covers the fewest straps of its net covers the most (M9 straps for the columns, M8
straps for the rows). A pad without a strap of its net stops the script.

Constraints
-----------

``flow/sdc/denc_engine.sdc`` and ``flow/sdc/denc_slice.sdc`` serve every mode, which they take from
``SIGNOFF_MODE`` (``func``, ``shift`` or ``capture``). Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 937 ps; at the slice ``clk_axi``, generated at the AXI clock gate's output from edges 1, 2
       and 5 of ``clk``
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``scan_clk`` at the engine; ``scan_clk_top`` and ``scan_clk_eng0`` to ``3`` at the slice, 10 ns,
       rising at 0, 2, 4, 6 and 8 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - as in ``shift``
     - ``test_mode`` 1, ``scan_en`` 0

Uncertainty is 28 ps for setup and 8 ps for hold. Cell and net delays carry 5% early and late derates, and
the SRAM macros, which have a typical view only, 10%. Every port budget counts from the mean clock arrival
at the registers (``at_mean_arrival``). Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 10 fF.

At the slice, the fabric ports have 420 ps outside for inputs and 380 ps for outputs against ``clk``, as
does ``clk_axi_en`` for its input, and the AXI4-Lite ports 937 ps each way against ``clk_axi``. The two
reset pins are asynchronous in ``func`` and reach only the first stage of their synchronizer, so they are
bounded by a ``set_max_delay`` of one period and have no hold check. In the test modes the synchronizers are
bypassed and every input, resets included, is a tester input timed against ``scan_clk_top``.

The engine's budgets follow from the slice. The load port is driven from ``dispatch``'s registers in the
middle of the south band over a bus that reaches all four engines, and the engine registers it at its south
edge, so the load bus takes the larger share. Instruction words travel from each engine to ``merge`` at the
east end of the band, up to about 380 um for engine 0.

.. list-table::
   :header-rows: 1

   * - Engine port
     - Outside the engine (ps)
     - Inside, with 28 ps uncertainty (ps)
   * - ``load_*``, ``cfg_*``, ``rst_n``
     - 450 in
     - 459
   * - ``inst_ready``
     - 400 in
     - 509
   * - ``inst_valid``, ``inst_data``
     - 600 out
     - 309
   * - ``stat_*``
     - 550 out
     - 359

In ``func`` the chains' ports keep the budgets of the load port (``scan_in``) and of the status outputs
(``scan_out``). At the slice they keep the fabric budgets, and their paths are false in ``func``: with
``scan_en`` low no scan flop captures its scan input, and nothing outside samples ``scan_out``. For the same
reason the paths into the engines' ``scan_in`` pins and into the scan input of every slice flop are false
in ``func``, where the chains cross between ``clk`` and ``clk_axi``. In ``capture`` ``scan_en`` is held low,
since the tester changes it only in a scan period without clock pulses, at least one period before the first
capture pulse and after the last. In the test modes the neighbouring groups' edges lie 2 to 8 ns from the
engine's own, so the engine's ports are given 8.5 ns outside of the 10 ns period and 2 ns as the earliest
input change. ``signoff/denc_engine.toml`` states the same budgets.

At the slice each mode holds the clocks that it stops. In ``func`` the scan clocks are held low, since they
run only in test mode and the engines' views show their ``scan_clk`` pins. In the test modes ``clk`` is held
low, since every root mux, the engines' included, selects its scan clock.

Placement and views
-------------------

Placement is timing driven, with ideal clocks. The ports are buffered and the design is repaired for slew,
capacitance and fanout. Electrical repair aims 10% under the slew and load limits (``slew_margin``), because
routed wires add to the placement estimates. Setup is repaired first without SLVT cells and then with them.
``test_mode`` and ``scan_en`` are released from their case analysis for port buffering and electrical repair,
since their nets would otherwise stay unbuffered. With ideal clocks the timer places an engine's internal
registers at the same arrival as the slice's own, taking the insertion delay from the engine's view, which is
what the slice's tree will achieve.

The engine's timing views are written from the routed engine with its extracted parasitics, in one
session per corner (slow, typical and fast), from an SDC without port drivers, since a view would count the
clock pin's driver into every arc. ``extract_parasitics`` annotates nothing by itself in this OpenROAD build,
so the session writes the SPEF and reads it back before the model; views written straight after the
extraction were the engine without wires (up to the sixth routed slice). The view carries arcs for both ``clk`` and ``scan_clk`` and the clock tree
latency of each. The abstract obstructs M1 to M6 over the whole engine. Each input's setup and hold is one
value there, taken at an ideal input edge and without the derates, which reads a slow edge too kindly for
setup and leaves out 5% of the engine's paths behind the pin (design review C23); the hand-off's views
(``make handoff``) carry tables over the input edge with the derates' difference added instead, written at
seven edges and joined by ``flow/view_edges.py``. The slice's sign-off reads the hand-off's views (``make handoff-blocks``, run by
``make signoff`` before the slice's sign-off). The slice's flow keeps the single values until the slice is
rebuilt from its floorplan with the tables, since the views are an input of every slice stage; its repair
therefore sees the engines' inputs more kindly than sign-off does.
``scripts/engine_inputs.sh`` reads the worst setup and hold at the engines' inputs in the routed slice with
either set of views.

Clock trees
-----------

The tree builder runs with LVT buffers of x4 to x12, root buffer x12, sink clustering and clock wires
estimated on M5. Buffers that placement repair put ahead of a clock gate, a block's clock pin or the slice's
root mux are removed first. The memories' clock pins are taken off the net while the tree is built, since the
builder would give them a macro tree of their own far from the registers that feed them. Each then gets a
buffer of the leaf buffer's size, fed from the net above the builder's leaf buffer nearest to it.

The engine's tree balances its root gate's branch against the free-running registers by the builder's own
level balancing.

The slice builds its structure in ``flow/slice_tree.tcl`` and leaves only each branch's leaves to the tree
builder. The root mux is one instance. It stands at the centre of the top's registers with its select
inverter and scan clock gate beside it, and it is marked do-not-touch, so that repair can neither clone nor
size it. Each clock gate stands at the centre of its own registers. The free-running registers form two
branches, those south of the engine row's middle and those north of it, each with a buffer at its centre, so
that a register in a channel between engines joins the nearer group.
The builder makes the tree below each gate and each of those buffers, with its latency balancing off and
leaves of at most 16 registers within 30 um (``leaf_args``), since a leaf of 10 registers spread over 60 by
30 um gave 83.5 ps of clock slew at TT on ``166e6a2``, against 60 ps. The builder puts its buffers on the
points of an H-tree over each branch's box, and legalizing moves those that land on a memory to its edge, so
each of them then moves to the centroid of its loads, deepest level first, and the first level to the side of
its gate or free buffer (design review C22): on the ninth run's tree stage 23 of them stood 20 to 86 um from
their loads, and the dispatch gate drove 72 um of wire to its first buffer. A trunk
buffer beside the mux then drives every branch's entry through the same number of buffers, one for every
120 um to the farthest entry (``distribution_step``), spaced evenly on the way. The ``clk`` port drives a
root buffer 6 um below the centre of the engines' clock pins, and the root drives one buffer for each pair
of engines and the mux's clock input.

The branches are then brought together at the slow corner. A branch whose registers lead the latest by more
than 15 ps gets buffers of about 25 ps at its entry, in up to three rounds. Last, one trunk gets a delay, so
that the mean arrival of the top's registers meets that of the engines' registers (the pin's arrival plus
the insertion in the engine's slow view) within 10 ps. That delay stands either between the mux and the
trunk buffer or between the root and the pair buffers, whichever trunk leads. In either place every path
between registers of that trunk shares it, and common path pessimism removal takes it out of them. The
structure's buffers, the gates and the mux keep the do-not-touch mark through the rest of the flow, and
the nets they drive are marked too while the electrical repair runs. That repair limits fanout to 20
(``max_fanout``), which splits the fetch-slot selects in ``dispatch``, and no clock-net repair runs after
it, since on ``166e6a2`` that repair put a long-wire buffer into the dispatch branch's tree. The stage
stops if any load of the trunk's nets is neither a structure cell, a gate nor a free branch's buffer: on
``166e6a2`` a register and two slot memories hung there, about 200 ps ahead of their branches.
Registers on port paths more than 20 ps from their clock's mean then move to a leaf of the same branch within
60 um whose registers lie within 10 ps of it. runs/slice_tree.rst gives the trials and figures, and
runs/clock_trees.rst the earlier structure that this one replaced, in which every branch was padded to the
latest and the slice carried 0.8 to 1.0 ns of insertion.

From the tree on, the slice's estimates use wire figures fitted to the extraction of its routed layout
(``estimate_rc``, runs/rc_calibration.rst). The platform's M3 figures read the slice's signal capacitance
29% low, since its long nets detour around the engine row and climb to M6.

The constraints are then read again with the tree built, so that the port budgets follow it, and setup and
hold are repaired with propagated clocks and a hold margin of 10 ps. At the slice the wires are estimated
before that read, since the SDC chooses the budgets' reference register when it is read (design review C20);
the global-route stage's own session (``flow/grt.tcl``, shared with the engine) and the hold sessions
(``flow/hold.tcl``) still read the SDC first.

At the slice the scan clocks are balanced next, in shift mode at the slow corner (``flow/scan_clocks.tcl``).
The groups' edges must stay at least 1.5 ns apart at the registers, which needs every group at about the same
latency. The top's scan clock runs from its port on the west edge to the scan clock gate beside the root mux
through a buffer every 60 um (``scan_clock_step``), after a delay of 250 ps at the port (``scan_top_lag``),
and then passes the whole tree below the mux, as ``clk`` does. The engines' scan clocks start at the same
edge and run up to 460 um to their pins, and a late clock can't be padded, so the top's lags by that delay.
The top group's lockup latches are stitched onto the top's tree below the root mux (``scan_top_latch_net``,
net ``clk_core``), so that they share its registers' latency. The mean latency of the top registers is then
the target for the other groups. Each engine's scan clock is first buffered on its way every 60 um and then
padded by a buffer chain until the engine's registers, at the pin's arrival plus the mean scan clock
insertion of the engine's slow view, meet the target. The lockup latches on that engine's clock hang on one
buffer beside the engine's pin, fed from the net ahead of the engine's last chain buffer, so that they share
the whole chain with the engine's registers and close ahead of them by the engine's own insertion; the data
leaving the engine then holds past them. A chain is built of buffers of about 20 ps at the slow corner, in up
to five rounds with legalization after each, and stops within 15 ps of its target. The engine has a single
scan group and skips this step.

Shift mode's hold is repaired last, in a session of its own, because one mode's port budgets can't be
replaced by another's in the same session. The slice repairs hold there in its merged mode instead
(``hold_mode``), which times ``func``, ``shift`` and ``capture`` together with ``scan_en`` free, so that the
repair sees every gated register and the functional setup of the paths it delays (runs/slice_merged_mode.rst).
It runs one session a corner (``HOLD_SESSIONS``), since with both corners loaded the fast corner took the
slow corner's latency up to the AXI gate and the repair spent 686 buffers on misses that are not there. The
tree stage itself repairs only setup at the slice.

Routing
-------

Global routing uses M2 to M6 at the engine and M2 to M7 at the slice, clocks from M4, with a capacity
adjustment of 0.25 on every layer. At the engine, the design is repaired again on global-route parasitics,
with the routes updated incrementally. Electrical repair aims 10% under the limits as at placement, setup
and hold follow, and shift mode's hold is repaired once more in its own session. The slice skips that repair
(``grt_repair``), since its incremental route after repair did not finish in 40 minutes
(runs/slice_route.rst). Its clock branches are balanced again on global-route delays instead, as described
below. The kit has no antenna diode cell, so antenna repair can only reroute. Detailed routing runs up to
64 iterations. At a level with repair rounds after global route it first removes buffers that drive
nothing, which those rounds leave when they move a leaf's last registers elsewhere; the router stops with
DRT-0222 on such a buffer's pin, which no guide reaches.

Repair after global route
-------------------------

At the slice, the placement estimates miss some of what global routing finds, mostly on the nets between
the staging band, the dispatch logic and the engines, which cross the engine row and take detours.
``flow/eco.sh`` therefore runs ``flow/eco.tcl`` once for each step of ``eco_steps`` (route settings) and once
more at the end, each in a session of its own that reads and writes ``grt.odb``. Every session routes the
whole layout globally (about two and a half minutes) and writes the global-route parasitics as a SPEF.

- ``balance`` takes the mean arrival of each branch's registers below the root mux on global-route delays
  and gives every branch that is early by more than 15 ps a buffer chain at its entry, ahead of its gate or
  of the free branches' buffers, for 90% of what it lacks. The step then measures the engines' registers
  against the top's (``balance_blocks``, counting an engine's registers at the mean of its view's shortest and
  longest clock tree path, as the tree stage and ``scripts/clock_tree.sh`` do) but pads neither: global-route
  wires read the top's registers 72 to 80 ps later than extraction and the engines' 25 ps later (design
  review C17), so the ninth run's padding here gave each engine's clock pin three BUFx4 (100 ps routed) that
  the routed layout did not need, and the routed balance can only add to a pad. The engines and the top are
  balanced on the extracted wires of the routed layout (``flow/route_fix.tcl``).
- Every session reads the SDC after the global-route wires and reads the wires once more after it, so that the
  port budgets count from the register that sign-off chooses (design review C20); it reads the SDC only once,
  since OpenSTA cannot replace an input delay with a reference pin.
- ``repair MODE CORNER`` repairs in that mode with that corner alone loaded. The resizer is given
  placement estimates for every net, and the global-route SPEF is then read over them, so that the nets it
  changes get estimates and every other net keeps its routed parasitics. The estimates are the platform's M3
  figures scaled by ``estimate_detour`` (1.5): with the figures fitted to extraction, a round found one setup
  miss where global route showed 203, and the next global route read -244 ps where the round began at
  -132 ps (runs/slice_tree.rst). In ``func`` at the slow corner the step first splits each clock net whose
  registers see more than ``clock_slew_limit`` (52 ps) with a second driver beside the first, which takes
  the loads of the net's far half, unless the net's driver belongs to the fixed structure. Port registers are
  not moved to other leaves here: the fourth routed slice, whose rounds moved them up to 80 um, stretched a
  staging leaf over 80 by 25 um (118.8 ps of clock slew at TT and the fabric-input hold misses), and in this
  run's trials 16 moves within 30 um in the first round took setup at the third round's global route to
  -226.7 ps, against -28.8 ps with none (runs/slice_tree.rst, fifth run). The step then repairs slew, capacitance and setup, repairs hold, legalizes, and repairs slew and
  capacitance once more on the nets of the cells that legalizing moved (up to 56.6 um in a round).
  A step at another mode or corner repairs hold alone.
- ``report MODE CORNER`` routes and reports only.
- The last session routes the whole layout globally again, which gives the detailed router its guides, and
  reports timing at the slow corner on those routes.

The slice runs one balance step and three rounds in ``func`` at the slow corner, and reports hold in the
merged mode at the fast corner. The test modes and the fast corner keep the hold repair made with the tree.
A hold step in the merged mode at the fast corner, with one more ``func`` round after it for the setup it
costs, took ``func`` setup on global-route wires from -26.1 to -281.2 ps and merged hold at FF to -84.2 ps
(runs/slice_tree.rst, fifth run, trial d). Capture mode's paths are the functional ones, so its hold
buffers cost ``func`` setup that its session can't see: in a trial one capture-mode round took ``func``
setup on global-route wires to -1,172 ps.

Two ideas for the slew misses on global-route wires were tried in this stage and left out
(runs/slice_tree.rst, fifth run): a wire-length limit of 60 um for ``repair_design`` added 4,917 buffers in
the first round, and a repeater halfway to the far loads of each net that ``repair_design`` had left over the
limit gave 100 violations at the next global route against 104 without it, with setup 26 ps worse.

The resizer's own incremental global routing is not used. On the slice its maze stage ran for tens of
minutes on the first repeaters without finishing, while a whole global route takes minutes. The engine
sets no steps and runs only the last session.

Repair on the routed database
-----------------------------

Both levels repair the routed database before the finish (``flow/route_eco.sh``). At the slice each step
of ``route_eco_steps`` (``flow/settings/denc_slice/route_eco.tcl``) runs in two sessions. The first extracts
the routed wires with OpenRCX and the kit's rules, which read the worst setup path of ``166e6a2`` at
-147.82 ps where the sign-off gave -147.8 ps, and writes them as a SPEF. Extraction drops the detailed
router's patches from the database, so the second session reads that SPEF on a database that was never
extracted, repairs it and writes it. The engine sets no steps.

Closing rounds then measure the last step's routed result at both levels. Every step judges the nets it
makes on estimates, so only a measurement after their route shows what sign-off sees. A round extracts the
database again and times it in ``func``, ``shift`` and ``capture`` at SS, TT and FF, one mode at one corner a
session as sign-off does, three sessions side by side (``reports/route_eco_N_close_MODE_CORNER.txt``). Each
session lists the endpoints under ``close_hold_floor`` (5 ps) of hold, and in ``func`` at SS and FF the mean
clock arrival at the top's registers and memories against the engines' registers, counted as in
``scripts/clock_tree.sh``. Where an endpoint is under the floor, or the top and the engines lie more than
``close_balance_limit`` (20 ps) apart, the round's edit session repairs it as a fix step of the merged mode
at FF (``func`` at the engine), with ``engines``, ``listed_hold`` and ``pin_hold`` below, and the next round measures its route
again. Without a miss, or after ``close_rounds`` repair rounds (2 at the
slice, 1 at the engine), the round lists what it found
(``reports/route_eco_N_close.txt``) and the finish runs on the last database. The floor leaves room for flat
timing across the levels, which reads hold through the engines' ports a few ps worse than their views do.
In the fourteenth run the engine's first round found nothing, and its final database is the routed one
filled.

At the slice every session of this stage reads the engine's hand-off timing views (``build/handoff``), whose
setup and hold follow the input edge and carry the engine's derates, as the slice's sign-off reads them.

Every session reads the extracted wires before its constraints and again after them, as sign-off does. The
SDC chooses the port budgets' reference register (the one nearest the mean clock arrival) when it is read,
and a session that read the SDC first chose it on arrivals without wires: on the eighth run's database that
register stood 128 ps after the mean, and the setup misses it showed on port paths were not real (design
review C20).

A ``fix`` step (``flow/route_fix.tcl``) adds and resizes cells. The flow runs ``fix merged slow {clock}``,
``fix merged slow {balance ports signal design}``, then ``swap func slow``, then ``fix merged fast {clock latches pin_hold}``: the
clock's slew is repaired and routed a step ahead of the balance, so that the balance reads every tree net on
extracted wires (in the eighth run B a net rewired in the same step was still estimated, and the balance
overshot that branch by 67 ps). A fix step loads its own corner and the merged constraints; the
fast step also loads SS, whose setup slack guards its hold cells and at which it judges clock-pin slew. With
several corners in one session a clock generated at a gate gets the slow latency up to its gate at the fast
corner too, so the fast step leaves the paths of the generated clocks (``clk_axi``, ``scan_clk_top_axi``) out
of its hold repair. A step gives every net a placement estimate with the wire figures fitted to extraction and
reads the SPEF over it, so that only the nets it changes are estimated. A cell that takes over a pin is
entered in a copy of the SPEF in place of that pin, so that the wire ahead keeps its extraction. After
``global_route -start_incremental`` the step records every cell (master, place, orientation) and every net's
pins, then makes the repairs that the step names, in this order:

- ``clock``: each clock net whose register or memory clock pins have more than ``fix_clock_slew_limit``
  (57 ps at SS) of slew, or whose tree buffers' inputs have more than ``fix_clock_tree_slew_limit`` (150 ps),
  gets a buffer at the centroid of each cluster of the pins over the limit (at most
  ``fix_clock_cluster_reach``, 30 um, around it; from ``aba24f2``, where the ninth run had one buffer for all
  of them), fed by the net; the loads nearer a cluster's centroid than the net's driver move to its buffer.
  The fast step does this again, since the slow step's reroute moves the
  nets beside the ones it judged;
- ``balance``: on the extracted wires at SS, each branch head (a gate's clock pin, or the buffer of a free
  branch) whose registers' mean arrival is more than ``fix_balance_tolerance`` (10 ps) ahead of the latest
  branch gets a BUFx4 ahead of it, one a round, and comes out again when it overshoots; then the engines'
  clock pins or the root mux's input, whichever side is early, the same way (design review C17). An engine's
  registers count from its clock pin's arrival midway between early and late, as the top's do, plus the mean
  of its view's shortest and longest tree path; the late arrival alone carries the 5% derate. ``engines``
  does the second part alone;
- ``listed_hold``: each endpoint that a closing round measured under the floor, in whichever mode and at
  whichever corner, gets the smallest of ``fix_hold_cells`` whose delay at FF covers 1.3 times what is
  missing up to ``fix_hold_margin``, with the setup guard of ``pin_hold``;
- ``ports``: registers on port paths whose leaf is far from their clock's mean move to a leaf of the same
  branch near it (``fix_port_alignment``);
- ``signal``: at SS, on the extracted wires, each net with a pin over ``fix_signal_slew_limit`` (290 ps)
  gets a chain of BUFx12f along its routed path from the driver to its slowest pin, one every
  ``fix_signal_slew_segment`` (120 um), each taking the loads beyond it. The placement estimate misses these
  nets, since the router takes them round the engines;
- ``design``: slew, load and fanout on placement estimates (``repair_design`` with the level's 10% margin);
- ``latches``: each lockup latch on an engine's scan clock gets an HB4 delay cell ahead of its clock pin, one
  a round, until it is within ``fix_latch_tolerance`` (60 ps) of its engine's scan clock pin plus the view's
  scan-clock insertion, so that the latches are not their shift groups' earliest edges (design review C19);
- ``pin_hold``: each endpoint under ``fix_hold_margin`` (10 ps) of hold at FF, in the merged mode, gets an
  RVT HB delay cell beside its pin (or ahead of its output port), in rounds, each the smallest of
  ``fix_hold_cells`` that covers 1.3 times what is missing, only where the endpoint's setup slack at SS keeps
  ``fix_pin_hold_guard`` (20 ps) after the cell. The cells stand at the endpoints, where the repairer's own
  hold buffers on the fabric inputs had routed long and cost 379 ps of setup (seventh run). Endpoints whose
  worst hold path starts at an input port are left out and counted (``fix_pin_hold_skip_inputs``): in the
  eighth run B the step's 200 cells at the fabric data registers made the nets through them route up to
  about 300 um long, and those holds are left to the test modes' input reference (design review C16);

and then:

- legalizes with every unchanged cell locked, so that only new, resized and moved cells move;
- destroys the wires of every net whose pins changed or whose cells are new, resized or moved, routes them
  globally (``global_route -end_incremental``, congestion allowed, so that the detailed router can resolve a
  local overflow) and in detail, with every other net keeping its wires, then
  checks and repairs antennas as in the routing stage. When the detailed router stops on a pin without an
  access point (DRT-1231, on a net that the edits did not change), the session reads the pin from the
  router's log, lists it and exits, and ``flow/route_eco.sh`` runs the step's edit session again (at most
  three times), which then routes that pin's net again too. A second ``detailed_route`` in the same session
  kept the stopped pass's partial wires: on the sixth routed slice 437 violations (342 of them shorts)
  stood through all 64 iterations.

``swap func slow`` moves every cell on a failing setup path, from the launching register on, to the
SLVT twin of its footprint, in rounds until no failing path has a cell left to swap. A swap keeps every pin
and wire in place, so nothing is routed again. The swap session loads the fast corner beside the slow one
and reads the SPEF for each, and a cell whose worst hold path through it has less than 20 ps at SS or 8 ps at
FF keeps its flavor (``swap_hold_guard``). With both corners loaded, the fast corner's hold paths through a
generated clock read worse than they are, which can only make the guard keep more cells than it needs to.

An earlier attempt at repair with new cells, with guides written by hand for the changed nets, made the
detailed router sweep the whole die with 661,611 violations at 60% of its first pass (runs/slice_route_eco.rst);
the fix step lets the incremental global router write the guides.

Finish
------

The finish stage reads the routed database and fills every row with the filler and decap cells of all
three flavors. It writes the database, DEF and Verilog netlist, and streams the GDS with KLayout through the
flow scripts' ``def2stream.py``, with the kit's cell GDS (and at the slice the engine's). The fakeram macros
have no layout and stay empty cells.
