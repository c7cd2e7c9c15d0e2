// Scan shift testbench
`timescale 1ps/1ps

module scan_shift_tb;

  int period_ps;
  int cycles;
  string stimulus;
  string response;

  logic         clk;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [127:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_sof = 1'b0;
  logic         in_sor = 1'b0;
  logic         in_cfg = 1'b0;
  wire  [7:0]   scan_out;
  wire  [3:0]   out_valid;
  wire  [191:0] out_data;
  wire          out_resp;
  wire          out_eoe;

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

  initial begin
    int stimulus_file;
    int response_file;
    logic [7:0] word;

    // Read the run settings
    if (!$value$plusargs("period_ps=%d", period_ps) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response)) begin
      $fatal(1, "scan_shift_tb: needs +period_ps, +cycles, +stimulus and +response");
    end
    stimulus_file = $fopen(stimulus, "r");
    response_file = $fopen(response, "w");
    if (stimulus_file == 0 || response_file == 0) begin
      $fatal(1, "scan_shift_tb: cannot open %s or %s", stimulus, response);
    end

    // Start the clock low after time 0, so that every cell sees it leave X
    #1 clk = 1'b0;

    // Drive one word before each rising edge and record scan_out after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(stimulus_file, "%b\n", word) != 1) begin
        $fatal(1, "scan_shift_tb: stimulus ends at cycle %0d", cycle);
      end
      scan_in = word;
      #(period_ps / 2) clk = 1'b1;
      #(period_ps / 2);
      $fdisplay(response_file, "%b", scan_out);
      clk = 1'b0;
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    $fclose(stimulus_file);
    $fclose(response_file);
    $display("scan_shift_tb: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
