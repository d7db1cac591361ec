# Timing ECO of the voq block

# Repair what fails on the extracted wires
#
# Setup and hold are aimed at zero slack, since the extracted wires are the
# ones that sign-off times. Setup repair changes only the cells of failing
# paths, so that few nets need new wires.
proc repair_extracted {setup_slack hold_slack limits} {
  if {$limits > 0} {
    repair_design
  }
  if {$setup_slack < 0.0} {
    repair_setup_few_cells
  }
  if {$hold_slack < 0.0} {
    repair_timing -hold
  }
}
