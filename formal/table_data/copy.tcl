# Each SRAM is cut out of its copy. Its pins become outputs that the miter compares, and its read data an input
# that both copies share, which holds for any contents as long as the pins stay equal.
foreach sram {depth0 depth1 lateral0 lateral1} {
  foreach pin {enable write address write_data} {
    renames u_gain_tables.u_$sram.$pin ${sram}_$pin
    expose w:${sram}_$pin
  }
  renames u_gain_tables.u_$sram.read_data ${sram}_read_data
  expose -input w:${sram}_read_data
}
