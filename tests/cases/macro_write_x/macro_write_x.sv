// Unknown macro write data

`timescale 1ns/1ps

module macro_write_x;

  // Make one macro's write data unknown for the cycle of its row write alone, with ce_in, we_in and
  // addr_in known, so that only the write data watch can see the fault
  initial begin
    wait (four_state_tb.rst_n == 1'b1);
    @(posedge four_state_tb.dut.u_matrix_memory.gen_bank[1].u_bank.u_macro.we_in);
    force four_state_tb.dut.u_matrix_memory.gen_bank[1].u_bank.u_macro.wd_in = 'x;
    $display("four-state: case: u_matrix_memory.gen_bank[1].u_bank.u_macro.wd_in forced unknown at %t", $time);
    @(negedge four_state_tb.dut.u_matrix_memory.gen_bank[1].u_bank.u_macro.we_in);
    release four_state_tb.dut.u_matrix_memory.gen_bank[1].u_bank.u_macro.wd_in;
  end

endmodule
