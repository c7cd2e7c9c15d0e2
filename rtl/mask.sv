// Zero suppression and dead tower replacement
module mask
  import iso_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  // Stage 1 word and its status
  input  logic [127:0] stage_data,
  input  logic [4:0]   stage_row,
  input  logic [3:0]   stage_word,
  input  logic         stage_tag,
  input  logic [63:0]  status_word,

  // Masked words, towers 8w-1 to 8w+6, of the last even and odd word
  output logic [111:0] masked_even,
  output logic [111:0] masked_odd,
  output logic [4:0]   masked_row,
  output logic [3:0]   masked_index,
  output logic         masked_tag
);

  logic [7:0][9:0] suppressed;
  logic [7:0][1:0] status;
  logic [7:0][2:0] he;
  logic [4:0]      row2;
  logic [3:0]      word2;
  logic            tag2;
  logic [9:0]      previous_energy6;
  logic            previous_live6;
  logic [9:0]      previous_energy7;
  logic [1:0]      previous_status7;
  logic [2:0]      previous_he7;
  logic [111:0]    replaced;
  logic            clk_even;
  logic            clk_odd;

  // Pick a replacement for a dead or hot tower
  function automatic logic [13:0] mask_tower(
    input logic [9:0] energy,
    input logic [1:0] tower_status,
    input logic [2:0] tower_he,
    input logic [9:0] left_energy,
    input logic       left_live,
    input logic [9:0] right_energy,
    input logic       right_live
  );
    logic [9:0] value;
    if (!tower_status[1]) begin
      value = energy;
    end else if (left_live && right_live) begin
      value = 10'(({1'b0, left_energy} + {1'b0, right_energy} + 11'd1) >> 1);
    end else if (left_live) begin
      value = left_energy;
    end else if (right_live) begin
      value = right_energy;
    end else begin
      value = '0;
    end
    return {tower_status == STATUS_GOOD, tower_he, value};
  endfunction

  // Suppress towers at or below their threshold
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      suppressed[i] <= (stage_data[16*i +: 10] > {4'd0, status_word[8*i +: 6]})
                       ? stage_data[16*i +: 10] : 10'd0;
      status[i] <= status_word[8*i+6 +: 2];
      he[i] <= stage_data[16*i+10 +: 3];
    end
    row2 <= stage_row;
    word2 <= stage_word;
    tag2 <= stage_tag;
    previous_energy6 <= suppressed[6];
    previous_live6 <= !status[6][1];
    previous_energy7 <= suppressed[7];
    previous_status7 <= status[7];
    previous_he7 <= he[7];
  end

  // Replace dead and hot towers from their live neighbors
  always_comb begin
    replaced[13:0] = mask_tower(previous_energy7, previous_status7, previous_he7,
                                previous_energy6, previous_live6,
                                suppressed[0], !status[0][1]);
    replaced[27:14] = mask_tower(suppressed[0], status[0], he[0],
                                 previous_energy7, !previous_status7[1] && (word2 != 4'd0),
                                 suppressed[1], !status[1][1]);
    for (int i = 1; i < 7; i++) begin
      replaced[14*(i+1) +: 14] = mask_tower(suppressed[i], status[i], he[i],
                                            suppressed[i-1], !status[i-1][1],
                                            suppressed[i+1], !status[i+1][1]);
    end
  end

  // Keep each word for two cycles, alternating by word parity
  clock_gate u_gate_even (
    .clk         (clk),
    .enable      (!word2[0]),
    .scan_enable (scan_en),
    .gated_clk   (clk_even)
  );

  clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (word2[0]),
    .scan_enable (scan_en),
    .gated_clk   (clk_odd)
  );

  always_ff @(posedge clk_even) begin
    masked_even <= replaced;
  end

  always_ff @(posedge clk_odd) begin
    masked_odd <= replaced;
  end

  always_ff @(posedge clk) begin
    masked_row <= row2;
    masked_index <= word2;
    masked_tag <= tag2;
  end

endmodule
