// Line buffer macro wrapper
module sram_line (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [2:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_line (
    .clk     (clk),
    .ce_in   (enable && !scan_en),
    .we_in   (write),
    .addr_in ({3'b000, address}),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
