module rtm_reset_x_stuck_valid;

  // return valid register held unknown once the core reset is released
  initial begin
    @(posedge rtm_reset_x_tb.rst_n);
    force rtm_reset_x_tb.u_dut.\u_return.ret_valid  = 2'bxx;
  end

endmodule
