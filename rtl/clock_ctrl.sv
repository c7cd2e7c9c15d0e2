// Root clock gates and reset pipeline
module clock_ctrl #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Work entering the branches
  input  logic             port_valid,
  input  logic             input_valid,
  input  logic             word_valid1,
  input  logic             complete1,
  input  logic             read_valid1,
  input  logic             seed_found,
  input  logic             config_load,
  input  logic             sweep_next,
  input  logic [LANES-1:0] lane_assign,
  input  logic             trailer_due,
  input  logic             queue_busy,

  // Internal reset and valid bits
  output logic             reset,
  output logic             word_valid3,
  output logic             complete2,
  output logic             complete3,
  output logic [LANES-1:0] lane_valid9,
  output logic [LANES-1:0] lane_valid10,
  output logic [LANES-1:0] lane_valid11,
  output logic [LANES-1:0] lane_valid12,
  output logic [LANES-1:0] lane_valid13,
  output logic             read_valid2,

  // Gated clocks
  output logic             clk_stage,
  output logic             clk_line,
  output logic             clk_window,
  output logic [LANES-1:0] clk_lane,
  output logic             clk_out,
  output logic             clk_config
);

  logic                   reset_stage1;
  logic                   reset_stage2;
  logic                   force_on;
  logic                   word_valid2;
  logic [3:2]             complete;
  logic [7:4]             seeded;
  logic [13:9][LANES-1:0] lane_valid;
  logic                   enable_stage;
  logic                   enable_line;
  logic                   enable_window;
  logic [LANES-1:0]       enable_lane;
  logic                   enable_out;
  logic                   enable_config;

  // Pipeline the reset
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  assign reset = !reset_stage2;

  // Open every gate from the first reset stage on, since the enables are
  // registered. The second stage adds the edge after the reset, at which the
  // status sweep starts.
  assign force_on = !reset_stage1 || !reset_stage2;

  // Track items in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid2 <= 1'b0;
      word_valid3 <= 1'b0;
      complete <= '0;
      seeded <= '0;
      lane_valid <= '0;
      read_valid2 <= 1'b0;
    end else begin
      word_valid2 <= word_valid1;
      word_valid3 <= word_valid2;
      complete <= {complete[2], complete1};
      seeded <= {seeded[6:4], seed_found};
      lane_valid <= {lane_valid[12:9], lane_assign};
      read_valid2 <= read_valid1;
    end
  end

  assign complete2 = complete[2];
  assign complete3 = complete[3];
  assign lane_valid9 = lane_valid[9];
  assign lane_valid10 = lane_valid[10];
  assign lane_valid11 = lane_valid[11];
  assign lane_valid12 = lane_valid[12];
  assign lane_valid13 = lane_valid[13];

  // Compute enables one cycle ahead
  // A seed found at T+3 opens the window clock for T+5 to T+9, and gives the
  // line clock one more edge, which loads the outer rows at T+5 and clears
  // the seed flags after the last word of an event.
  always_ff @(posedge clk) begin
    enable_stage <= force_on || port_valid || input_valid || word_valid1 || sweep_next;
    enable_line <= force_on || word_valid2 || seed_found;
    enable_window <= force_on || seed_found || (|seeded);
    enable_lane <= {LANES{force_on}} | lane_assign | lane_valid[9] | lane_valid[10] | lane_valid[11];
    enable_out <= force_on || (|lane_valid[12]) || (|lane_valid[13]) || trailer_due
                  || read_valid1 || read_valid2 || queue_busy;
    enable_config <= force_on || config_load;
  end

  // Root gates
  clock_gate cg_stage (
    .clk         (clk),
    .enable      (enable_stage),
    .scan_enable (scan_en),
    .gated_clk   (clk_stage)
  );

  clock_gate cg_line (
    .clk         (clk),
    .enable      (enable_line),
    .scan_enable (scan_en),
    .gated_clk   (clk_line)
  );

  clock_gate cg_window (
    .clk         (clk),
    .enable      (enable_window),
    .scan_enable (scan_en),
    .gated_clk   (clk_window)
  );

  clock_gate cg_lane [LANES-1:0] (
    .clk         (clk),
    .enable      (enable_lane),
    .scan_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  clock_gate cg_out (
    .clk         (clk),
    .enable      (enable_out),
    .scan_enable (scan_en),
    .gated_clk   (clk_out)
  );

  clock_gate cg_cfg (
    .clk         (clk),
    .enable      (enable_config),
    .scan_enable (scan_en),
    .gated_clk   (clk_config)
  );

  // Check the enables against the work in flight
  // A gate may open only for an item that entered its branch within the
  // branch's drain, or at the edges that the reset forces. The checks wait for
  // rst_n, since the state before the first reset is arbitrary.
  a_stage_enable: assert property (@(posedge clk) disable iff (!rst_n) enable_stage |-> reset || $past(reset) || $past(port_valid) || $past(port_valid, 2) || $past(port_valid, 3) || $past(sweep_next));
  a_line_enable: assert property (@(posedge clk) disable iff (!rst_n) enable_line |-> reset || $past(reset) || $past(word_valid1, 2) || $past(seed_found));
  a_window_enable: assert property (@(posedge clk) disable iff (!rst_n) enable_window |-> reset || $past(reset) || $past(seed_found) || $past(seed_found, 2) || $past(seed_found, 3) || $past(seed_found, 4) || $past(seed_found, 5));
  a_out_enable: assert property (@(posedge clk) disable iff (!rst_n) enable_out |-> reset || $past(reset) || $past(|lane_assign, 5) || $past(|lane_assign, 6) || $past(trailer_due) || $past(read_valid1) || $past(read_valid1, 2) || $past(queue_busy));
  a_config_enable: assert property (@(posedge clk) disable iff (!rst_n) enable_config |-> reset || $past(reset) || $past(config_load));

  for (genvar i = 0; i < LANES; i++) begin : g_check_lane
    a_lane_enable: assert property (@(posedge clk) disable iff (!rst_n) enable_lane[i] |-> reset || $past(reset) || $past(lane_assign[i]) || $past(lane_assign[i], 2) || $past(lane_assign[i], 3) || $past(lane_assign[i], 4));

    // Each stage of a lane loads on its own valid bit, at an edge that the lane's gate passes
    a_lane_stage: assert property (@(posedge clk) disable iff (!rst_n) lane_valid[9][i] || lane_valid[10][i] || lane_valid[11][i] || lane_valid[12][i] |-> enable_lane[i]);
  end

  // Check the line-buffer chip enable
  a_buffer_request: assert property (@(posedge clk) disable iff (!rst_n) word_valid3 |-> $past(word_valid1, 2));

endmodule
