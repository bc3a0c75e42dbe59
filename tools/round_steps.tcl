# Router steps of the top's round on sign-off's parasitics

# Repair setup by sizing and buffering alone. No cell moves, so every net but the repair's own keeps its wires,
# and setup repair leaves hold at or above the margin.
proc repair_setup_in_place {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -skip_cell_moves
}
