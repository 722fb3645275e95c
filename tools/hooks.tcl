# layout steps that need laypnr's own options, called by name from the flow's scripts

# Setup repair that sizes and swaps the threshold voltage of a few cells at a time, each
# step timed (-few_cells). Without it, a stage-balance pass swapped up to 2,800 cells to a
# faster flavour and the stages' spread did not close.
proc repair_stage_setup {} {
  repair_timing -setup -skip_size_down -few_cells -sequence {size vt_swap}
}
