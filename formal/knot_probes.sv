module knot_sequencer_probe (
  input logic past_segment
);
endmodule

module knot_map_probe (
  input logic idle
);
endmodule

bind fit_sequencer knot_sequencer_probe u_knot_probe (.past_segment(state != IDLE && state != SEGMENT));
bind knot_map knot_map_probe u_knot_probe (.idle(state == IDLE));
