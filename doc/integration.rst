Integration notes
=================

The slice is integrated as one hardened block per slice, four to a chip. Its ports, registers and resets are
in the interface document; this note covers what the chip's integration needs beyond them.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Engine
     - Slice
     - Made by
   * - Netlist after synthesis
     - ``build/flow/denc_engine/synth.v``
     - ``build/flow/denc_slice/synth.v``
     - ``make synth``
   * - Placed database and DEF
     - ``place.odb``, ``place.def``
     - ``place.odb``
     - ``make engine``, ``make slice``
   * - Abstract (LEF)
     - ``views/denc_engine.lef``
     - not built yet
     - ``make views``
   * - Timing views (Liberty)
     - ``views/denc_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``, one corner a session
     - not built yet
     - ``make views``
   * - Constraints
     - ``flow/sdc/denc_engine.sdc``
     - ``flow/sdc/denc_slice.sdc``
     - committed
   * - Chain description
     - ``reports/scan_chains.tsv``
     - ``reports/scan_chains.tsv``
     - placement stage
   * - GDS, SPEF, IR maps
     - not built yet
     - not built yet
     -

The engine's views come from its placed database with a trial clock tree built in the view session, so its
clock insertion is an estimate until the engine is routed. Every figure that rests on the SRAMs' typical-only
Liberty is an estimate.

Constraints
-----------

One SDC a level serves all three modes, chosen by ``SIGNOFF_MODE`` (``func``, ``shift`` or ``capture``).
Port delays are written against the mean clock arrival at the registers with ``at_mean_arrival`` from the
sign-off's Tcl library, so the insertion delay cancels. The engine's port budgets, which the slice's load bus
and instruction port must meet, are:

.. list-table::
   :header-rows: 1

   * - Engine ports
     - Budget outside the engine (ns)
   * - ``load_*``, ``cfg_*``, ``rst_n``
     - input 0.45
   * - ``inst_ready``
     - input 0.40
   * - ``inst_valid``, ``inst_data``
     - output 0.60
   * - ``stat_*``
     - output 0.55

Scan chains
-----------

Each slice has 24 chains. Chain ``c`` enters at ``scan_in[c]`` on the west edge, passes a segment of top
flops, a DLLx1 lockup latch on ``scan_clk_top``, chain ``c`` of engine 0, a latch on ``scan_clk_eng0``,
chain ``c`` of engine 1, a latch on ``scan_clk_eng1``, chain ``c`` of engine 2, a latch on
``scan_clk_eng2`` and chain ``c`` of engine 3, and leaves at ``scan_out[c]``. Each engine chain holds 225 or
226 flops and each top segment 87 or 88, so a chain holds 987 to 992 flops. Data inverts along a chain,
since ASAP7 scan flops have only QN. The chain description lists each chain's ports, segments, length and
latches.

The scan clocks are 10 ns with rising edges at 0, 2, 4, 6 and 8 ns for top and engines 0 to 3. The tester
drives ``scan_en`` and ``test_mode`` static in shift, holds ``test_mode`` high in capture and pulses the five
clocks once each in the same order. The six reset synchronizer stages are not in any chain.

Power
-----

The engine exports its grid as M6 straps. The slice joins them with M7 straps over the engines and carries a
mesh on M8 and M9, fed from bumps on a 50 um checkerboard. The IR budget is 0.4% of the supply for the
engine, from its M6 pins, and 2.0% for the top, from the bumps.
