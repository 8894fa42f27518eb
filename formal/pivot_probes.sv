module pivot_sequencer_probe (
  input logic skip
);
endmodule

bind fit_sequencer pivot_sequencer_probe u_pivot_probe (.skip(state == FACTOR_LOWER && stall == '0 && pivot_low));
