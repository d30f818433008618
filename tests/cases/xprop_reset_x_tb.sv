`timescale 1ns/1ps

// the register reset pin is left unknown through the reset
module xprop_reset_x_tb;

  xprop_tb #(
    .REG_RESET_LEVEL (1'bx)
  ) bench ();

endmodule
