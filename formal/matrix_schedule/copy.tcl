# The sequencer's inputs from the datapath, the divider and the knot map are cut and left free, so that the
# schedule is proved for any values they take.
foreach net {pivot_low division_finished map_ready row_knot first_row knot_step level1_data mean} {
  renames u_engine.$net free_$net
  expose -input w:free_$net
}

foreach net {matrix_rows matrix_columns matrix_row_select matrix_column_select} {
  renames u_engine.$net $net
  expose w:$net
}
