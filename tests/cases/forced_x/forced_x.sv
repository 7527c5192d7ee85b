// Unknown decision state

`timescale 1ns/1ps

module forced_x;

  // Make the decide unit's word-complete register unknown for one cycle of the first window. The
  // stream input's own unknown valid is no case, since its if statements read an unknown as false.
  initial begin
    wait (four_state_tb.s_axis_tuser == 4'd1);
    @(negedge four_state_tb.clk);
    force four_state_tb.dut.u_decide.word_ready = 1'bx;
    $display("four-state: case: u_decide.word_ready forced unknown at %t", $time);
    @(negedge four_state_tb.clk);
    release four_state_tb.dut.u_decide.word_ready;
  end

endmodule
