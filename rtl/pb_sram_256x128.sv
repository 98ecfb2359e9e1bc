// One 256-word, 128-bit chunk data macro.
module pb_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   index,
  input  logic [127:0] write_data,
  output logic [127:0] read_data    // valid in the cycle after a read only
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (index),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
