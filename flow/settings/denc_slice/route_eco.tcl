# setup repair on the routed database by threshold flavor, in func at the slow corner
set route_eco_steps {
  {swap func slow}
}

# hold slack (ps, func at the slow corner) below which a cell keeps its flavor; on the routed slice of
# 166e6a2 swaps without it took hold at the slow corner from -2.3 to -10.2 ps
set swap_hold_guard 20
