// Isolation engine
module iso_engine #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_sof,
  input  logic                in_sor,
  input  logic                in_cfg,
  input  logic [127:0]        in_data,
  output logic [LANES-1:0]    out_valid,
  output logic [48*LANES-1:0] out_data,
  output logic                out_resp,
  output logic                out_eoe,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  // Clocks and reset
  logic                   reset;
  logic                   clk_stage;
  logic                   clk_line;
  logic                   clk_window;
  logic [LANES-1:0]       clk_lane;
  logic                   clk_out;
  logic                   clk_config;

  // Valid bits
  logic                   input_valid;
  logic                   config_load;
  logic                   word_valid1;
  logic                   complete1;
  logic                   complete2;
  logic                   read_valid1;
  logic                   read_register1;
  logic                   word_valid3;
  logic                   complete3;
  logic [LANES-1:0]       lane_valid9;
  logic [LANES-1:0]       lane_valid10;
  logic [LANES-1:0]       lane_valid11;
  logic [LANES-1:0]       lane_valid12;
  logic [LANES-1:0]       lane_valid13;
  logic                   read_valid2;
  logic                   trailer_due;
  logic                   queue_busy;

  // Ingress and status memory
  logic                   access_enable;
  logic                   access_write;
  logic [7:0]             access_address;
  logic [63:0]            access_data;
  logic [127:0]           stage_data;
  logic [4:0]             stage_row;
  logic [3:0]             stage_word;
  logic                   stage_tag;
  logic [63:0]            register_value;
  logic [1:0][9:0]        seed_threshold;
  logic [1:0][7:0]        iso_factor;
  logic                   trailer_valid;
  logic [1:0]             trailer_cause;
  logic [63:0]            status_word;
  logic                   sweep_active;
  logic                   sweep_next;
  logic [72:0]            response;

  // Mask and line buffers
  logic [111:0]           masked_even;
  logic [111:0]           masked_odd;
  logic [4:0]             masked_row;
  logic [3:0]             masked_index;
  logic                   masked_tag;
  logic [3:1][111:0]      read_low;
  logic [3:1][111:0]      read_even;
  logic [3:1][111:0]      read_odd;
  logic [3:1][111:0]      read_high;
  logic [2:0][2:0]        lower_select;
  logic [2:0][2:0]        upper_select;
  logic [2:0][255:0]      outer_data;

  // Window and seeds
  logic [2:0][9:0][9:0]   center_energy;
  logic [7:0][2:0]        center_he;
  logic                   window_load;
  logic [4:0]             core_row;
  logic [3:0]             segment;
  logic                   window_tag;
  logic [13:0][12:0]      column_energy7;
  logic [13:0][2:0]       column_count7;
  logic [9:0][11:0]       column_all3;
  logic [9:0][11:0]       column_energy3;
  logic [9:0][1:0]        column_count3;
  logic [7:0]             seed;
  logic [7:0][2:0]        seed_he;
  logic [4:0]             seed_row;
  logic [3:0]             seed_segment;
  logic                   seed_tag;

  // Sums and lanes
  logic [7:0]             seed8;
  logic [7:0]             keep8;
  logic [7:0][13:0]       cluster8;
  logic [7:0][15:0]       annulus8;
  logic [7:0][5:0]        count8;
  logic [7:0][2:0]        he8;
  logic [4:0]             row8;
  logic [3:0]             segment8;
  logic                   tag8;
  logic [LANES-1:0]       lane_assign;
  logic                   seed_drop;
  logic [LANES-1:0][13:0] lane_cluster;
  logic [LANES-1:0][15:0] lane_annulus;
  logic [LANES-1:0][5:0]  lane_count;
  logic [LANES-1:0][2:0]  lane_he;
  logic [LANES-1:0][4:0]  lane_row;
  logic [LANES-1:0][6:0]  lane_phi;
  logic [LANES-1:0]       lane_tag;
  logic [LANES-1:0][47:0] candidate;
  logic [15:0]            seed_drops;
  logic [15:0]            response_overflows;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  clock_ctrl #(
    .LANES (LANES)
  ) u_clock_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .port_valid   (in_valid),
    .input_valid  (input_valid),
    .word_valid1  (word_valid1),
    .complete1    (complete1),
    .read_valid1  (read_valid1),
    .seed_found   (window_load),
    .config_load  (config_load),
    .sweep_next   (sweep_next),
    .lane_assign  (lane_assign),
    .trailer_due  (trailer_due),
    .queue_busy   (queue_busy),
    .reset        (reset),
    .word_valid3  (word_valid3),
    .complete2    (complete2),
    .complete3    (complete3),
    .lane_valid9  (lane_valid9),
    .lane_valid10 (lane_valid10),
    .lane_valid11 (lane_valid11),
    .lane_valid12 (lane_valid12),
    .lane_valid13 (lane_valid13),
    .read_valid2  (read_valid2),
    .clk_stage    (clk_stage),
    .clk_line     (clk_line),
    .clk_window   (clk_window),
    .clk_lane     (clk_lane),
    .clk_out      (clk_out),
    .clk_config   (clk_config)
  );

  ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                (clk),
    .clk_stage          (clk_stage),
    .clk_config         (clk_config),
    .reset              (reset),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_sof             (in_sof),
    .in_sor             (in_sor),
    .in_cfg             (in_cfg),
    .in_data            (in_data),
    .sweep_active       (sweep_active),
    .seed_drops         (seed_drops),
    .response_overflows (response_overflows),
    .access_enable      (access_enable),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .input_valid        (input_valid),
    .config_load        (config_load),
    .word_valid1        (word_valid1),
    .complete1          (complete1),
    .read_valid1        (read_valid1),
    .read_register1     (read_register1),
    .stage_data         (stage_data),
    .stage_row          (stage_row),
    .stage_word         (stage_word),
    .stage_tag          (stage_tag),
    .register_value     (register_value),
    .seed_threshold     (seed_threshold),
    .iso_factor         (iso_factor),
    .trailer_valid      (trailer_valid),
    .trailer_cause      (trailer_cause)
  );

  status_mem u_status_mem (
    .clk            (clk_stage),
    .reset          (reset),
    .scan_en        (scan_en),
    .access_enable  (access_enable),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_valid1    (read_valid1),
    .read_register1 (read_register1),
    .read_address1  (stage_data[71:64]),
    .register_value (register_value),
    .status_word    (status_word),
    .sweep_active   (sweep_active),
    .sweep_next     (sweep_next),
    .response       (response)
  );

  mask u_mask (
    .clk          (clk_stage),
    .scan_en      (scan_en),
    .stage_data   (stage_data),
    .stage_row    (stage_row),
    .stage_word   (stage_word),
    .stage_tag    (stage_tag),
    .status_word  (status_word),
    .masked_even  (masked_even),
    .masked_odd   (masked_odd),
    .masked_row   (masked_row),
    .masked_index (masked_index),
    .masked_tag   (masked_tag)
  );

  line_ctrl u_line_ctrl (
    .clk           (clk_line),
    .scan_en       (scan_en),
    .word_valid3   (word_valid3),
    .complete2     (complete2),
    .masked_row    (masked_row),
    .masked_index  (masked_index),
    .masked_even   (masked_even),
    .masked_odd    (masked_odd),
    .read_low      (read_low),
    .read_even     (read_even),
    .read_odd      (read_odd),
    .read_high     (read_high),
    .lower_select  (lower_select),
    .upper_select  (upper_select),
    .outer_data    (outer_data)
  );

  window u_window (
    .clk_line       (clk_line),
    .clk_window     (clk_window),
    .scan_en        (scan_en),
    .masked_even    (masked_even),
    .masked_odd     (masked_odd),
    .masked_row     (masked_row),
    .masked_index   (masked_index),
    .masked_tag     (masked_tag),
    .read_low       (read_low),
    .read_even      (read_even),
    .read_odd       (read_odd),
    .read_high      (read_high),
    .lower_select   (lower_select),
    .upper_select   (upper_select),
    .outer_data     (outer_data),
    .load           (window_load),
    .center_energy  (center_energy),
    .center_he      (center_he),
    .core_row       (core_row),
    .segment        (segment),
    .tag            (window_tag),
    .column_energy7 (column_energy7),
    .column_count7  (column_count7),
    .column_all3    (column_all3),
    .column_energy3 (column_energy3),
    .column_count3  (column_count3)
  );

  seed_find u_seed_find (
    .clk_line       (clk_line),
    .clk_window     (clk_window),
    .complete3      (complete3),
    .energy         (center_energy),
    .masked_tag     (masked_tag),
    .seed_threshold (seed_threshold),
    .center_he      (center_he),
    .core_row       (core_row),
    .segment        (segment),
    .tag            (window_tag),
    .window_load    (window_load),
    .seed           (seed),
    .seed_he        (seed_he),
    .seed_row       (seed_row),
    .seed_segment   (seed_segment),
    .seed_tag       (seed_tag)
  );

  ring_sum #(
    .LANES (LANES)
  ) u_ring_sum (
    .clk            (clk_window),
    .column_energy7 (column_energy7),
    .column_count7  (column_count7),
    .column_all3    (column_all3),
    .column_energy3 (column_energy3),
    .column_count3  (column_count3),
    .seed           (seed),
    .seed_he        (seed_he),
    .seed_row       (seed_row),
    .seed_segment   (seed_segment),
    .seed_tag       (seed_tag),
    .seed8          (seed8),
    .keep8          (keep8),
    .cluster8       (cluster8),
    .annulus8       (annulus8),
    .count8         (count8),
    .he8            (he8),
    .row8           (row8),
    .segment8       (segment8),
    .tag8           (tag8)
  );

  lane_select #(
    .LANES (LANES)
  ) u_lane_select (
    .clk          (clk_window),
    .seed8        (seed8),
    .keep8        (keep8),
    .cluster8     (cluster8),
    .annulus8     (annulus8),
    .count8       (count8),
    .he8          (he8),
    .row8         (row8),
    .segment8     (segment8),
    .tag8         (tag8),
    .lane_assign  (lane_assign),
    .seed_drop    (seed_drop),
    .lane_cluster (lane_cluster),
    .lane_annulus (lane_annulus),
    .lane_count   (lane_count),
    .lane_he      (lane_he),
    .lane_row     (lane_row),
    .lane_phi     (lane_phi),
    .lane_tag     (lane_tag)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    iso_lane u_iso_lane (
      .clk        (clk_lane[i]),
      .load       (lane_valid9[i]),
      .valid10    (lane_valid10[i]),
      .valid11    (lane_valid11[i]),
      .valid12    (lane_valid12[i]),
      .cluster    (lane_cluster[i]),
      .annulus    (lane_annulus[i]),
      .count      (lane_count[i]),
      .he         (lane_he[i]),
      .row        (lane_row[i]),
      .phi        (lane_phi[i]),
      .tag        (lane_tag[i]),
      .iso_factor (iso_factor),
      .candidate  (candidate[i])
    );
  end

  egress #(
    .LANES (LANES)
  ) u_egress (
    .clk                (clk),
    .clk_out            (clk_out),
    .reset              (reset),
    .lane_valid13       (lane_valid13),
    .candidate          (candidate),
    .trailer_valid      (trailer_valid),
    .trailer_cause      (trailer_cause),
    .seed_drop          (seed_drop),
    .read_valid2        (read_valid2),
    .response           (response),
    .trailer_due        (trailer_due),
    .queue_busy         (queue_busy),
    .seed_drops         (seed_drops),
    .response_overflows (response_overflows),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_resp           (out_resp),
    .out_eoe            (out_eoe)
  );

  // Check the line-buffer write order
  // An odd word writes the pair whose even word the buffers read on the edge
  // before, so a write access never comes without that read.
  a_line_write: assert property (@(posedge clk) disable iff (!rst_n) word_valid3 && masked_index[0] |-> $past(word_valid3 && !masked_index[0]));

  // Check that the seed rule finds the sources of its own word
  a_select_fresh: assert property (@(posedge clk) disable iff (!rst_n) complete3 |-> (lower_select[0][0] == masked_index[0]) && (upper_select[0][0] == !masked_index[0]));

  // Check that each row from row 4 on follows word 9 of the row before
  // The read registers take pair 0 of a row at word 9 of the row before, and
  // from row 4 on a row finds no other load of that pair.
  a_row_order: assert property (@(posedge clk) disable iff (!rst_n) word_valid3 && (masked_index == 4'd0) && (masked_row >= 5'd4) |-> $past(word_valid3 && (masked_index == 4'd9)) && ($past(masked_row) == masked_row - 5'd1));

endmodule
