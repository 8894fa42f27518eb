# The quotient, the pivot floor compare, the knot map and the read data of the matrix and vectors are cut and left
# free, the same in both copies. The miter proves that every input of these blocks agrees.
foreach net {quotient divider_run pivot_low map_ready row_knot first_row row_weight level1_data mean matrix_data
             level0_data level2_data} {
  renames u_engine.$net free_$net
  expose -input w:free_$net
}

# The sequencer reads the knot step from a free input as well, while the register stays for the miter to compare.
renames u_engine.u_sequencer.knot_step free_knot_step
expose -input w:free_knot_step

foreach net {knot_step map_start inverse_total op running_job division_finished result product_pivot divider_start
             divider_job divisor store_mean matrix_rows matrix_columns matrix_row_select matrix_column_select
             level0_words level1_words level2_words index_select level1_read base_index_select} {
  renames u_engine.$net $net
  expose w:$net
}
