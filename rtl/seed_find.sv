// Local maximum search
module seed_find (
  input  logic                 clk_line,
  input  logic                 clk_window,
  input  logic                 complete3,

  // Rows r-1 to r+1 of the window at T+3, towers 8s+3 to 8s+12
  input  logic [2:0][9:0][9:0] energy,
  input  logic                 masked_tag,
  input  logic [1:0][9:0]      seed_threshold,

  // Window at T+4
  input  logic [7:0][2:0]      center_he,
  input  logic [4:0]           core_row,
  input  logic [3:0]           segment,
  input  logic                 tag,

  // Load for the window of a seeded segment
  output logic                 window_load,

  // Seeds at T+6
  output logic [7:0]           seed,
  output logic [7:0][2:0]      seed_he,
  output logic [4:0]           seed_row,
  output logic [3:0]           seed_segment,
  output logic                 seed_tag
);

  logic [9:0]      threshold;
  logic [7:0]      found;
  logic [7:0]      seed4;
  logic [7:0]      seed5;
  logic [7:0][2:0] seed_he5;
  logic [4:0]      seed_row5;
  logic [3:0]      seed_segment5;
  logic            seed_tag5;

  // Apply the seed rule at positions 8s+4 to 8s+11
  // Neighbors below in eta and below in phi must be strictly lower, the
  // others no higher, so two neighboring towers are never both seeds.
  assign threshold = seed_threshold[masked_tag];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      found[j] = complete3
                 && (energy[1][j+1] > threshold)
                 && (energy[1][j+1] > energy[0][j])
                 && (energy[1][j+1] > energy[0][j+1])
                 && (energy[1][j+1] > energy[0][j+2])
                 && (energy[1][j+1] > energy[1][j])
                 && (energy[1][j+1] >= energy[1][j+2])
                 && (energy[1][j+1] >= energy[2][j])
                 && (energy[1][j+1] >= energy[2][j+1])
                 && (energy[1][j+1] >= energy[2][j+2]);
    end
  end

  // Decide at T+3 so that only a seeded segment loads the window
  // The flags hold the completion of the segment, so the later stages load on
  // the flags alone.
  assign window_load = |found;

  // Register the flags on the line clock, which runs for every completing
  // word, so that the window's gate opens only for a seeded segment.
  always_ff @(posedge clk_line) begin
    seed4 <= found;
  end

  // Take the seed fields before the window registers load again, and carry
  // them while the outer rows are added to the column sums
  always_ff @(posedge clk_window) begin
    seed5 <= seed4;
    seed <= seed5;
  end

  always_ff @(posedge clk_window) begin
    if (|seed4) begin
      seed_he5 <= center_he;
      seed_row5 <= core_row;
      seed_segment5 <= segment;
      seed_tag5 <= tag;
    end
  end

  always_ff @(posedge clk_window) begin
    if (|seed5) begin
      seed_he <= seed_he5;
      seed_row <= seed_row5;
      seed_segment <= seed_segment5;
      seed_tag <= seed_tag5;
    end
  end

endmodule
