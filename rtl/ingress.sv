// Input register, framer and configuration decode
module ingress
  import iso_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            clk_stage,
  input  logic            clk_config,
  input  logic            reset,
  input  logic            scan_en,

  input  logic            in_valid,
  input  logic            in_sof,
  input  logic            in_sor,
  input  logic            in_cfg,
  input  logic [127:0]    in_data,

  input  logic            sweep_active,
  input  logic [15:0]     seed_drops,
  input  logic [15:0]     response_overflows,

  // Status memory access
  output logic            access_enable,
  output logic            access_write,
  output logic [7:0]      access_address,
  output logic [63:0]     access_data,

  // Work flags
  output logic            input_valid,
  output logic            config_load,
  output logic            word_valid1,
  output logic            complete1,
  output logic            read_valid1,
  output logic            read_register1,

  // Stage 1 word
  output logic [127:0]    stage_data,
  output logic [4:0]      stage_row,
  output logic [3:0]      stage_word,
  output logic            stage_tag,
  output logic [63:0]     register_value,

  // Event values by tag
  output logic [1:0][9:0] seed_threshold,
  output logic [1:0][7:0] iso_factor,

  // Trailer request
  output logic            trailer_valid,
  output logic [1:0]      trailer_cause
);

  logic         valid_q;
  logic         sof_q;
  logic         sor_q;
  logic         cfg_q;
  logic [127:0] data_q;

  logic         in_event;
  logic [7:0]   word_index;
  logic [3:0]   word_in_row;
  logic [4:0]   row;
  logic         event_tag;
  logic         next_tag;
  logic         complete_q;

  logic         tower;
  logic         config_word;
  logic         start;
  logic         row_error;
  logic         accept_next;
  logic         accept;
  logic         abort;
  logic [1:0]   cause;
  logic         complete_now;
  logic         complete0;
  logic [4:0]   current_row;
  logic [3:0]   current_word;
  logic         current_tag;
  logic [3:0]   operation;
  logic         config_execute;

  logic         write_register1;
  logic         start1;
  logic         abort1;
  logic         stray1;
  logic         config_drop1;

  logic [9:0]   seed_threshold_shadow;
  logic [7:0]   iso_factor_shadow;
  logic [15:0]  events;
  logic [15:0]  frame_errors;
  logic [15:0]  stray_words;
  logic [15:0]  config_drops;
  logic         clk_events;
  logic         clk_frame_errors;
  logic         clk_stray_words;
  logic         clk_config_drops;
  logic         clk_word;

  // Register the port
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // Gate the word registers on in_valid
  // No stage uses a word that was not valid, so the registers keep the last
  // word and take no clock edge in idle.
  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (in_valid),
    .scan_enable (scan_en),
    .gated_clk   (clk_word)
  );

  always_ff @(posedge clk_word) begin
    sof_q <= in_sof;
    sor_q <= in_sor;
    cfg_q <= in_cfg;
    data_q <= in_data;
  end

  // Check that the word registers hold without a word
  // Scan shift opens the gate at every edge, so an edge with scan_en high is no edge without a word.
  a_word_hold: assert property (@(posedge clk) !in_valid && !scan_en |=> $stable({sof_q, sor_q, cfg_q, data_q}));

  // Classify the word
  always_comb begin
    tower = valid_q && !cfg_q;
    config_word = valid_q && cfg_q;
    start = tower && sof_q && !sweep_active;
    row_error = tower && !sof_q && (sor_q != (word_in_row == 4'd0));
    accept_next = in_event && tower && !sof_q && !row_error;
    accept = start || accept_next;
    abort = in_event && (!valid_q || config_word || start || row_error);
    complete_now = accept_next && (word_index == 8'(LAST_WORD));
    complete0 = accept_next && (row >= 5'd6) && (word_in_row != 4'd0);
  end

  always_comb begin
    if (start) begin
      cause = CAUSE_EARLY_START;
    end else if (row_error) begin
      cause = CAUSE_ROW_MARK;
    end else begin
      cause = CAUSE_GAP;
    end
  end

  // Place the accepted word
  assign current_row = start ? 5'd0 : row;
  assign current_word = start ? 4'd0 : word_in_row;
  assign current_tag = start ? next_tag : event_tag;

  // Track the event
  always_ff @(posedge clk) begin
    if (reset) begin
      in_event <= 1'b0;
      next_tag <= 1'b0;
    end else begin
      if (start) begin
        in_event <= 1'b1;
      end else if (complete_now || abort) begin
        in_event <= 1'b0;
      end

      // An event aborted before its first completing word leaves nothing in
      // the pipeline, so its tag is given to the next event again.
      if (accept_next && (word_index == 8'(FIRST_COMPLETING_WORD))) begin
        next_tag <= !event_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word_index <= 8'd1;
      word_in_row <= 4'd1;
      row <= 5'd0;
      event_tag <= next_tag;
    end else if (accept_next) begin
      word_index <= word_index + 8'd1;
      if (word_in_row == 4'(WORDS_PER_ROW - 1)) begin
        word_in_row <= 4'd0;
        row <= row + 5'd1;
      end else begin
        word_in_row <= word_in_row + 4'd1;
      end
    end
  end

  // Decode configuration
  assign operation = data_q[127:124];
  assign config_execute = config_word && !in_event && !sweep_active
                          && (operation >= OP_STATUS_WRITE) && (operation <= OP_REGISTER_READ);

  // Request the status word
  assign access_enable = valid_q;
  assign access_write = config_execute && (operation == OP_STATUS_WRITE);
  assign access_address = config_word ? data_q[71:64] : (sof_q ? 8'd0 : word_index);
  assign access_data = data_q[63:0];

  assign input_valid = valid_q;
  assign config_load = start || (config_execute && (operation == OP_REGISTER_WRITE));

  // Stage 1 flags
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid1 <= 1'b0;
      complete1 <= 1'b0;
      read_valid1 <= 1'b0;
      write_register1 <= 1'b0;
      start1 <= 1'b0;
      abort1 <= 1'b0;
      stray1 <= 1'b0;
      config_drop1 <= 1'b0;
    end else begin
      word_valid1 <= accept;
      complete1 <= complete0;
      read_valid1 <= config_execute
                     && ((operation == OP_STATUS_READ) || (operation == OP_REGISTER_READ));
      write_register1 <= config_execute && (operation == OP_REGISTER_WRITE);
      start1 <= start;
      abort1 <= abort;
      stray1 <= tower && !accept;
      config_drop1 <= config_word && !config_execute;
    end
  end

  always_ff @(posedge clk) begin
    read_register1 <= (operation == OP_REGISTER_READ);
  end

  // Stage 1 word
  always_ff @(posedge clk_stage) begin
    stage_data <= data_q;
    stage_row <= current_row;
    stage_word <= current_word;
    stage_tag <= current_tag;
  end

  // Trailer request
  always_ff @(posedge clk) begin
    if (reset) begin
      complete_q <= 1'b0;
      trailer_valid <= 1'b0;
    end else begin
      complete_q <= complete_now;
      trailer_valid <= abort || complete_q;
    end
  end

  always_ff @(posedge clk) begin
    trailer_cause <= abort ? cause : 2'd0;
  end

  // Shadow registers
  always_ff @(posedge clk_config) begin
    if (reset) begin
      seed_threshold_shadow <= SEED_THR_RESET;
      iso_factor_shadow <= ISO_T_RESET;
    end else if (write_register1) begin
      if (stage_data[71:64] == ADDRESS_SEED_THR) begin
        seed_threshold_shadow <= stage_data[9:0];
      end
      if (stage_data[71:64] == ADDRESS_ISO_T) begin
        iso_factor_shadow <= stage_data[7:0];
      end
    end
  end

  // Take the shadow copies into the new event
  always_ff @(posedge clk_config) begin
    if (start1) begin
      seed_threshold[stage_tag] <= seed_threshold_shadow;
      iso_factor[stage_tag] <= iso_factor_shadow;
    end
  end

  // Gate each counter on its own event
  clock_gate u_gate_events (
    .clk         (clk),
    .enable      (reset || start1),
    .scan_enable (scan_en),
    .gated_clk   (clk_events)
  );

  clock_gate u_gate_frame_errors (
    .clk         (clk),
    .enable      (reset || abort1),
    .scan_enable (scan_en),
    .gated_clk   (clk_frame_errors)
  );

  clock_gate u_gate_stray_words (
    .clk         (clk),
    .enable      (reset || stray1),
    .scan_enable (scan_en),
    .gated_clk   (clk_stray_words)
  );

  clock_gate u_gate_config_drops (
    .clk         (clk),
    .enable      (reset || config_drop1),
    .scan_enable (scan_en),
    .gated_clk   (clk_config_drops)
  );

  // Count with saturation
  always_ff @(posedge clk_events) begin
    if (reset) begin
      events <= '0;
    end else begin
      events <= events + 16'd1;
    end
  end

  always_ff @(posedge clk_frame_errors) begin
    if (reset) begin
      frame_errors <= '0;
    end else begin
      frame_errors <= frame_errors + 16'(frame_errors != '1);
    end
  end

  always_ff @(posedge clk_stray_words) begin
    if (reset) begin
      stray_words <= '0;
    end else begin
      stray_words <= stray_words + 16'(stray_words != '1);
    end
  end

  always_ff @(posedge clk_config_drops) begin
    if (reset) begin
      config_drops <= '0;
    end else begin
      config_drops <= config_drops + 16'(config_drops != '1);
    end
  end

  // Read a register
  always_comb begin
    case (stage_data[71:64])
      ADDRESS_SEED_THR:       register_value = 64'(seed_threshold_shadow);
      ADDRESS_ISO_T:          register_value = 64'(iso_factor_shadow);
      ADDRESS_INFO:           register_value = 64'({8'(LATENCY), 8'(LANES)});
      ADDRESS_EVENTS:         register_value = 64'(events);
      ADDRESS_FRAME_ERRORS:   register_value = 64'(frame_errors);
      ADDRESS_STRAY_WORDS:    register_value = 64'(stray_words);
      ADDRESS_CFG_DROPS:      register_value = 64'(config_drops);
      ADDRESS_SEED_DROPS:     register_value = 64'(seed_drops);
      ADDRESS_RESP_OVERFLOWS: register_value = 64'(response_overflows);
      default:                register_value = '0;
    endcase
  end

endmodule
