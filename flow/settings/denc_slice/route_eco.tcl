# setup repair on the routed database by threshold flavor, in func at the slow corner
set route_eco_steps {
  {swap func slow}
}

# hold slack (ps) at each corner below which a cell keeps its flavor, in func; on the routed slice of
# 166e6a2 swaps without a guard took hold at the slow corner from -2.3 to -10.2 ps. The fast corner is
# loaded beside the slow one in the swap session, where a clock generated at a gate gets the slow latency
# up to its gate at the fast corner too, which can only make the guard keep more cells than it needs to;
# its 8 ps are what the hold repair's 10 ps margin leaves after the small delay that a swap takes off
set swap_hold_guard {slow 20 fast 8}
