# repair on the routed database: two fix steps with new and resized cells (flow/route_fix.tcl) at SS, setup
# by threshold flavor in func at the slow corner, then a fix step at FF. On the sixth routed slice a fix step
# at FF added 998 buffers by the resizer's hold repair, mostly on the fabric inputs, and the incremental
# global route of its 1,991 changed nets ended in congestion (GRT-0116) (runs/slice_route_eco.rst, sixth
# run); the FF step now puts its own delay cells at the endpoints (pin_hold below)
set route_eco_steps {
  {fix merged slow {clock}}
  {fix merged slow {balance ports signal design}}
  {swap func slow}
  {fix merged fast {clock latches pin_hold}}
}
# The clock's slew is repaired and routed a step ahead of the balance, so that the balance measures every
# net of the tree on its extracted wires: in the eighth run B a BUFx8 that the same step put on the dispatch
# branch's first-level net left that net to its estimate, the balance brought the branch to 529.0 ps on it,
# and routed it read 596.2 ps, 67 ps past the others (design review C17)

# what a fix step can repair, named as its fourth field and made in this order whatever the list's:
# clock-pin slew and the tree's own slew (clock), the top's branches against each other and the engines
# against the top on the extracted wires (balance), port registers against their clock's mean (ports), slew
# on the extracted wires (signal), slew, load and fanout on placement estimates (design), the engines'
# lockup latches against their engine's registers (latches) and hold at the endpoints (pin_hold); a closing
# round also names the engines against the top alone (engines) and the endpoints that it measured (listed_hold). On the
# seventh routed slice the resizer's hold repair in a fix step put 109 BUFx2 on the fabric inputs, whose
# routed wires took func setup at SS to -379 ps (runs/slice_route_eco.rst, seventh run), so hold here is the
# step's own delay cells
# the fast step repairs clock-pin slew again, at SS, since the slow step's reroute moves nets beside the ones
# it judged: on the eighth run's slow step u_stage_ctrl/queue[2] and queue[14] rose to 84.9 ps at TT, from
# under the limit before it
# how far (ps) a branch may stay before the latest, and the engines from the top, without a buffer of the
# routed balance, and its buffer, whose delay each round measures (24 to 29 ps at SS on the seventh run's
# database)
set fix_balance_tolerance 10
set fix_balance_buffer BUFx4_ASAP7_75t_L
# the port registers' window (ps at SS) and reach (um) of the routed alignment: on the seventh routed slice
# u_clk_rst/axi_phase hung on the south free branch 56.9 ps after clk's mean at SS, against the
# specification's 46.85 ps at every corner, and the window leaves room for TT and FF, where it read 51.5
# and 47.4 ps
set fix_port_alignment {30 80}
# pins' slew (ps) at SS on the extracted wires above which the net gets buffers along its routed path: on the
# sixth routed slice the nets round the engines' top edge read 3.7 times their estimate, which repair_design
# never sees; 290 ps leaves the new wires 10% under the specification's 320 ps
set fix_signal_slew_limit 290
# routed length (um) a buffer of the chain drives at most: on the seventh routed slice one buffer at the
# middle of 270 to 320 um of path left the first half, 136 to 158 um behind the net's own driver, at 343 to
# 368 ps at SS, while halves of about 137 um behind the new BUFx12f passed; at 120 um, paths over 240 um
# get two buffers
set fix_signal_slew_segment 120
set fix_signal_buffer BUFx12f_ASAP7_75t_L
# hold margin (ps) of the fix steps' repair, as after the tree, so that the swap step's guard below still
# finds room
set fix_hold_margin 10
# lockup latches on the engines' scan clocks (latches): how far (ps at SS) a latch may stay ahead of its
# engine's scan clock pin plus the engine's scan-clock insertion, and the delay cell (87 ps at SS, see below).
# On release 1.0 the 24 latches of each of eng0 to eng2 took their clock 310 to 330 ps before the engine's
# registers and were their groups' earliest edges: 0.591 ns after the edge for eng0, where the top's latest
# is 1.137 ns, a gap of 1.454 ns against the specification's 1.5 ns (scripts/stagger.sh, every register
# clocked); a tolerance of 60 ps leaves each latch at least 0.8 ns after its group's edge
set fix_latch_tolerance 60
set fix_latch_cell HB4xp67_ASAP7_75t_R
# hold at the endpoints (pin_hold): the cells, each with its delay (ps) at FF and at SS as the kit's RVT Liberty
# gives it at 10 ps of input slew and its smallest load, smallest first; the corner whose setup slack guards
# the repair, and the setup slack (ps) that an endpoint keeps there after its cell. On release 1.0 the hold
# misses at FF were write data of the staging and output SRAMs (120 endpoints, 580 to 670 ps of setup slack
# at SS), fabric inputs in shift and capture (134, 150 to 195 ps) and scan inputs (no func setup), whose
# clocks the global-route parasitics had read 72 to 80 ps late (runs/rc_calibration.rst). The generated
# clocks are left out, since the step loads two corners
set fix_hold_cells {
  {HB1xp67_ASAP7_75t_R 15 29}
  {HB2xp67_ASAP7_75t_R 23 47}
  {HB3xp67_ASAP7_75t_R 32 66}
  {HB4xp67_ASAP7_75t_R 41 87}
}
set fix_pin_hold_setup_corner slow
set fix_pin_hold_guard 20
set fix_pin_hold_skip_clocks {clk_axi scan_clk_top_axi}
# what a cell covers, as a multiple of the endpoint's missing hold: a trial without routing on release 1.0's
# database found 682 endpoints under the margin at FF in the merged mode, and with each cell's table delay
# taken as it stands 223 of them still missed after the first round (973 cells in four rounds)
set fix_pin_hold_cover 1.3
# whether endpoints whose worst hold path starts at an input port are left out: in the eighth run B the step
# put 200 cells at the fabric data registers, packed with their pins into 25 um of the edge, its global route
# ended with congestion, and the nets through them were routed up to about 300 um long (func setup -1,102.7
# ps at SS). With the pins spread over the staging span (design review C21) the cells have room, and the test
# modes' input hold, which the port reference's clock path sets (C16), gets them again
set fix_pin_hold_skip_inputs 0
# clock pins' slew (ps) at SS above which the fix step gives the far loads a buffer of their own: the clock
# pins over 55 ps at TT on the sixth routed slice read 3 to 7% more at SS, where the wire sets the slew, so
# 57 ps at SS keeps them under the specification's 60 ps at TT
set fix_clock_slew_limit 57
# inputs of the tree's own buffers (ps at SS) above which their far loads get a buffer of their own (the
# fixed structure's cells aside): on the trial on the seventh routed slice's database the dispatch gate's
# first-level net reached its 13 leaf buffers 70 to 100 um from its driver, at 245 to 331 ps (two of them
# over the specification's 320 ps), which spread the dispatch branch's registers from 460 to 576 ps; every
# other tree pin read under 140 ps
set fix_clock_tree_slew_limit 150
array set fix_clock_buffers {small BUFx4_ASAP7_75t_L large BUFx8_ASAP7_75t_L}
# reach (um, Manhattan) of a cluster of clock pins over the limit that one new buffer takes: in the ninth run
# the FF step gave the ten pins over the limit on a staging leaf one BUFx8 at their centroid, 98 um from
# u_fab_rx/data_q[194], whose clock pin then read 100.6 ps at TT; the reach is the builder's own leaf diameter
set fix_clock_cluster_reach 30

# hold slack (ps) at each corner below which a cell keeps its flavor, in func; on the routed slice of
# 166e6a2 swaps without a guard took hold at the slow corner from -2.3 to -10.2 ps. The fast corner is
# loaded beside the slow one in the swap session, where a clock generated at a gate gets the slow latency
# up to its gate at the fast corner too, which can only make the guard keep more cells than it needs to;
# its 8 ps are what the hold repairs' 10 ps margin leaves after the small delay that a swap takes off
set swap_hold_guard {slow 20 fast 8}

# closing rounds after the last step: every mode at every corner that sign-off judges, a session each. An
# endpoint under the floor (ps) at any of them, or the top's mean clock arrival further than the limit (ps)
# from the engines' at SS or FF, calls for a repair round, at most close_rounds of them. The floor leaves
# flat timing across the levels, which reads a few ps worse through the engines' ports than their views do,
# its margin; the limit stays 5 ps inside the specification's 25 ps
set close_modes {func shift capture}
set close_corners {slow typical fast}
set close_hold_floor 5
set close_balance_corners {slow fast}
set close_balance_limit 20
set close_rounds 2
set close_fix_mode merged
set close_fix_corner fast
set close_fix_actions {pin_hold}
