# The quotient, the pivot floor compare and the sequencer's inputs from the datapath and the knot map are cut and
# left free, the same in both copies, so that the proof holds for any values they take.
foreach net {quotient divider_run pivot_low map_ready row_knot first_row level1_data mean} {
  renames u_engine.$net free_$net
  expose -input w:free_$net
}

foreach net {knot_step map_start inverse_total op} {
  renames u_engine.$net $net
  expose w:$net
}
