// Isolation engine testbench at three lanes

module iso_engine_three_lanes_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Design ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_sof;
  logic in_sor;
  logic in_cfg;
  logic [127:0] in_data;
  logic [2:0] out_valid;
  logic [143:0] out_data;
  logic out_resp;
  logic out_eoe;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  iso_engine #(.LANES(3)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .in_sor    (in_sor),
    .in_cfg    (in_cfg),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_resp  (out_resp),
    .out_eoe   (out_eoe),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  iso_engine_bench #(.LANES(3)) bench (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_sof    (in_sof),
    .in_sor    (in_sor),
    .in_cfg    (in_cfg),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_resp  (out_resp),
    .out_eoe   (out_eoe),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
