// Output register, response queue and trailers
module egress #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   clk_out,
  input  logic                   reset,

  // Candidates at T+13
  input  logic [LANES-1:0]       lane_valid13,
  input  logic [LANES-1:0][47:0] candidate,

  // Trailer requests and seed drops
  input  logic                   trailer_valid,
  input  logic [1:0]             trailer_cause,
  input  logic                   seed_drop,

  // Read responses
  input  logic                   read_valid2,
  input  logic [72:0]            response,

  // Work for the output gate and counter values
  output logic                   trailer_due,
  output logic                   queue_busy,
  output logic [15:0]            seed_drops,
  output logic [15:0]            response_overflows,

  output logic [LANES-1:0]       out_valid,
  output logic [48*LANES-1:0]    out_data,
  output logic                   out_resp,
  output logic                   out_eoe
);

  localparam int DEPTH = 16;

  logic [12:1]            trailer_stage;
  logic [12:1][1:0]       trailer_stage_cause;
  logic [9:0]             event_drops;
  logic [9:0]             event_candidates;
  logic [7:0]             event_number;

  logic [DEPTH-1:0][72:0] queue;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             fill;
  logic                   queue_full;
  logic                   push;
  logic                   candidate_out;
  logic                   trailer_out;
  logic                   response_out;
  logic [72:0]            head;
  logic [47:0]            trailer_word;
  logic [3:0]             candidates;
  logic [LANES-1:0][47:0] lane_data;

  // Delay the trailer to Te+L
  always_ff @(posedge clk) begin
    if (reset) begin
      trailer_stage <= '0;
    end else begin
      trailer_stage <= {trailer_stage[11:1], trailer_valid};
    end
  end

  // Shift the causes together while any trailer is in flight
  always_ff @(posedge clk) begin
    if (trailer_valid || (|trailer_stage[11:1])) begin
      trailer_stage_cause <= {trailer_stage_cause[11:1], trailer_cause};
    end
  end

  assign trailer_due = trailer_stage[11] || trailer_stage[12];

  // Count seed drops
  if (LANES < 4) begin : g_drops
    always_ff @(posedge clk) begin
      if (reset) begin
        event_drops <= '0;
        seed_drops <= '0;
      end else begin
        if (trailer_stage[12]) begin
          event_drops <= '0;
        end else if (seed_drop) begin
          event_drops <= event_drops + 10'd1;
        end
        if (seed_drop) begin
          seed_drops <= seed_drops + 16'(seed_drops != '1);
        end
      end
    end
  end else begin : g_no_drops
    assign event_drops = '0;
    assign seed_drops = '0;
  end

  // Choose the item for the next edge
  assign candidate_out = |lane_valid13;
  assign trailer_out = trailer_stage[12];
  assign response_out = !candidate_out && !trailer_out && (fill != 5'd0);
  assign queue_full = fill == 5'(DEPTH);
  assign push = read_valid2 && !queue_full;
  assign queue_busy = fill != 5'd0;
  assign head = queue[read_pointer];

  always_comb begin
    candidates = '0;
    for (int i = 0; i < LANES; i++) begin
      candidates = candidates + 4'(lane_valid13[i]);
    end
  end

  assign trailer_word = {17'd0, event_number, trailer_stage_cause[12], trailer_stage_cause[12] != 2'd0,
                         event_drops, event_candidates};

  // Queue read responses
  always_ff @(posedge clk_out) begin
    if (push) begin
      queue[write_pointer] <= response;
    end
  end

  always_ff @(posedge clk_out) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (response_out) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fill <= fill + 5'(push) - 5'(response_out);
    end
  end

  // Count lost responses
  always_ff @(posedge clk) begin
    if (reset) begin
      response_overflows <= '0;
    end else if (read_valid2 && queue_full) begin
      response_overflows <= response_overflows + 16'(response_overflows != '1);
    end
  end

  // Register the outputs
  always_ff @(posedge clk_out) begin
    if (reset) begin
      out_valid <= '0;
      out_resp <= 1'b0;
      out_eoe <= 1'b0;
      event_candidates <= '0;
      event_number <= '0;
    end else begin
      out_valid <= lane_valid13;
      out_resp <= response_out;
      out_eoe <= trailer_out;
      if (trailer_out) begin
        event_candidates <= '0;
        event_number <= event_number + 8'd1;
      end else begin
        event_candidates <= event_candidates + 10'(candidates);
      end
    end
  end

  always_ff @(posedge clk_out) begin
    for (int i = 0; i < LANES; i++) begin
      if (lane_valid13[i]) begin
        lane_data[i] <= candidate[i];
      end else if (trailer_out && (i == 0)) begin
        lane_data[i] <= trailer_word;
      end else if (response_out && (i == 0)) begin
        lane_data[i] <= head[47:0];
      end else if (response_out && (i == 1)) begin
        lane_data[i] <= {23'd0, head[72:48]};
      end
    end
  end

  assign out_data = lane_data;

  // Check that idle lanes hold their word
  for (genvar i = 0; i < LANES; i++) begin : g_check_hold
    a_lane_hold: assert property (@(posedge clk) !(lane_valid13[i] || (trailer_out && (i == 0)) || (response_out && (i < 2))) |=> $stable(lane_data[i]));
  end

endmodule
