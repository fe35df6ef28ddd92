// Core port reset forced unknown

`timescale 1ns / 1ps

module force_reset_x;

  initial force reset_x_tb.dut.core_port_reset = 1'bx;

endmodule
