module sram_64x28 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  logic gate_enable;
  logic gated_clk;
  logic write_enable;

  assign gate_enable = access | reset;
  assign write_enable = access & write;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x28 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (gated_clk),
    .ce_in   (access)
  );

endmodule
