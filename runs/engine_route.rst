Engine route and sign-off
=========================

.. image:: images/engine_final.png
   :width: 420

The first detailed route of the engine converged from 10,358 markers to 7 after three iterations and then
stood still. All seven were M4 spacing markers at the lowest pin of a memory stacked on another:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:ref_rdata\[64\] inst:u_ref_bank2/u_ram
       bbox = (17.7760, 77.7600) - (17.8000, 77.8080) on Layer M4

The pin ``rd_out[0]`` sits 48 nm above the memory's edge, and the memory below was stacked flush, so its
full-size M4 obstruction counts as wide metal, which needs 72 nm. The memories now stand two M4 tracks
(0.096 um) apart. The run was stopped.

The second route (flow of commit ``10583c7``, 8 threads) finished with no marker, and the stream and the
three views followed. The sign-off command then ran every check on it. Every check except those below
passed: DRC (no marker beyond the kit's stock ones), the trace of metal and vias against the database,
routing, grid, placement, equivalence with the synthesized netlist, crossings, the bench and gate-level
simulation on the final netlist, coverage and mutants.

.. code-block:: text

   setup_slack_func_SS_ns 0.013916   hold_slack_func_SS_ns 0.002479
   setup_slack_func_FF_ns 0.169133   hold_slack_func_FF_ns 0.003691
   setup_slack_shift_SS_ns 1.023508  hold_slack_shift_FF_ns 0.003691
   clock_latency_ns 0.377   clock_skew_ns 0.036   port_skew_ns 0.025   clock_slew_ps 24.28
   utilisation_pct 51.3   placed_cells 32658   router_violations 0   drc_violations 0

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - electrical
     - 15 pins over the 320 ps slew limit at SS (worst 321.1 ps), 16 at FF (worst 325.4 ps), in every mode
     - a few nets in ``u_load`` and the target aligner, repaired at global route on estimated wires; an
       electrical repair on the extracted database is the next step
   * - rtl
     - 31 registers differ from the RTL, 73 undecided, 87 unmatched (``u_emit.literal[1]``,
       ``u_index.queue[1]``, ``u_emit.fifo[*][8:15]``)
     - not diagnosed; the final netlist is equivalent to the synthesized one and passes every bench run,
       so the difference lies between the synthesized netlist and the RTL as the check reads it. Keeping
       the flops' names in synthesis, as the command's notes advise, is the next step
   * - structure, power, ir
     - not judged in this run: five reserved instruction bits were not yet listed as constant outputs, and
       the power run was named by its plusargs alone
     - configuration, corrected and run again (below)

With the configuration corrected, a second whole run (``--record``, which wrote ``runs/signoff.csv``)
passed 24 checks and left three open: ``electrical`` and ``rtl`` as above, and ``ir``.

.. code-block:: text

   func:  power_mw=61.436  drop/VDD 0.58857 % (at most 0.4), 4.12 mV at u_ref_bank1/u_ram
                           drop/VSS 0.537 % (at most 0.4), 3.76 mV at u_ref_bank1/u_ram
   shift: power_mw=23.751  drop within 0.4 % on both nets
   SIGNOFF FAIL denc_engine (not signed off): 24 passed; open: rtl, ir, electrical

The worst drop is at a reference bank's supply pins, which the M5 straps of the macro grid reach at a
5.4 um pitch; the engine's share of the drop is 0.4%. Denser straps over the memories are the next step,
and need the engine to be placed and routed again.

Not run here: flat timing with the slice, the scan flush and the other project scripts, which need the
routed slice.
