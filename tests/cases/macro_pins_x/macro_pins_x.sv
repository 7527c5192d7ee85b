// Unknown macro chip enable

`timescale 1ns/1ps

module macro_pins_x;

  // Make one macro's chip enable unknown for one cycle after both resets, before the first stride
  // enables it, so that only the macro watch can see the fault
  initial begin
    wait (four_state_tb.rst_n == 1'b1);
    repeat (20) @(negedge four_state_tb.clk);
    force four_state_tb.dut.u_weight_memory.gen_lane[1].u_narrow.u_macro.ce_in = 1'bx;
    $display("four-state: case: u_weight_memory.gen_lane[1].u_narrow.u_macro.ce_in forced unknown at %t", $time);
    @(negedge four_state_tb.clk);
    release four_state_tb.dut.u_weight_memory.gen_lane[1].u_narrow.u_macro.ce_in;
  end

endmodule
