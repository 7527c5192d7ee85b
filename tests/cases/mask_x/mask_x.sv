// Unknown tone mask

`timescale 1ns/1ps

module mask_x;

  // Make the mask unknown for one cycle after both resets, as a mask flop without a clear would be
  initial begin
    wait (four_state_tb.rst_n == 1'b1);
    repeat (20) @(negedge four_state_tb.clk);
    force four_state_tb.dut.u_control_status.tone_mask = 8'bx;
    $display("four-state: case: u_control_status.tone_mask forced unknown at %t", $time);
    @(negedge four_state_tb.clk);
    release four_state_tb.dut.u_control_status.tone_mask;
  end

endmodule
