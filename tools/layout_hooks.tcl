# HOLD REPAIR
# Only the ends that miss the margin get cells. By default laypnr's repair also pads ends that already meet it.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# CLOCK GATES AS LEAVES
# laypnr ends the clock tree at these gates, which drive their registers themselves.
proc set_leaf_gates {cells} {
  set_cts_config -leaf_gates $cells
}
