# ROUTED REPAIR
# laypnr repairs the routed database in rounds, routing and extracting again after each. Its hold repair would
# also pad ends that already meet the margin: in R14's first build, 2 ends missed and it inserted 1,594 cells.
proc repair_routed {rounds setup_margin hold_margin route_seconds} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} -route_args [list -droute_time_limit $route_seconds]
}
