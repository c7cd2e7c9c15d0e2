// Four-state reset testbench
`timescale 1ps/1ps

module reset_xcheck_tb;

  int period_ps;
  int reset_edges;
  int run_edges;
  int first_checked;
  int shown = 20;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_sof = 1'b0;
  logic         in_sor = 1'b0;
  logic         in_cfg = 1'b0;
  logic [127:0] in_data = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [3:0]   out_valid;
  wire  [191:0] out_data;
  wire          out_resp;
  wire          out_eoe;
  wire  [7:0]   scan_out;

  iso_engine dut (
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

  int samples = 0;
  int unknown = 0;
  int active = 0;
  int first_known = -1;
  logic [5:0]   control;

  initial begin
    // Read the run settings
    if (!$value$plusargs("period_ps=%d", period_ps) || !$value$plusargs("reset_edges=%d", reset_edges)
        || !$value$plusargs("run_edges=%d", run_edges) || !$value$plusargs("first_checked=%d", first_checked)) begin
      $fatal(1, "reset_xcheck_tb: needs +period_ps, +reset_edges, +run_edges and +first_checked");
    end
    $display("reset_xcheck_tb: rst_n low for %0d edges, then high for %0d, inputs idle", reset_edges, run_edges);

    // Start the clock low after time 0, so that every cell sees it leave X
    #1 clk = 1'b0;

    // Sample the control outputs a tenth of a period after each edge, and release the reset after the last low edge
    for (int edge_count = 1; edge_count <= reset_edges + run_edges; edge_count++) begin
      #(period_ps / 2) clk = 1'b1;
      #(period_ps / 10);
      control = {out_valid, out_resp, out_eoe};
      if (edge_count >= first_checked) begin
        samples++;
        if ($isunknown(control)) begin
          unknown++;
          if (unknown <= shown) begin
            $display("reset_xcheck_tb: unknown at edge %0d: out_valid=%b out_resp=%b out_eoe=%b",
                     edge_count, out_valid, out_resp, out_eoe);
          end
        end else begin
          if (first_known < 0) first_known = edge_count;
          if (|control) active++;
        end
      end
      #(period_ps / 10);
      if (edge_count == reset_edges) rst_n = 1'b1;
      #(period_ps / 2 - 2 * (period_ps / 10)) clk = 1'b0;
      if (edge_count % 100 == 0) begin
        $display("reset_xcheck_tb: %0d of %0d edges", edge_count, reset_edges + run_edges);
      end
    end

    $display("reset_xcheck_tb: result samples=%0d unknown=%0d active=%0d first_known=%0d", samples, unknown, active,
             first_known);
    $finish;
  end

endmodule
