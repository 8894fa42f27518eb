# the cuts of the divider_start proof, with the divider controls exposed for the monitor
foreach net {quotient divider_run pivot_low map_ready row_knot first_row level1_data mean} {
  renames u_engine.$net free_$net
  expose -input w:free_$net
}

foreach net {divider_job running_job division_finished op} {
  renames u_engine.$net $net
  expose w:$net
}
