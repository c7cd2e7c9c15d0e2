// Local maximum search
module seed_find (
  input  logic                 clk,

  // Rows r-1 to r+1 of the window at T+4, towers 8s+3 to 8s+12
  input  logic [2:0][9:0][9:0] energy,
  input  logic [7:0][2:0]      center_he,
  input  logic [4:0]           core_row,
  input  logic [3:0]           segment,
  input  logic                 tag,
  input  logic [1:0][9:0]      seed_threshold,

  // Seeds at T+5
  output logic [7:0]           seed,
  output logic [7:0][2:0]      seed_he,
  output logic [4:0]           seed_row,
  output logic [3:0]           seed_segment,
  output logic                 seed_tag
);

  // Apply the seed rule at positions 8s+4 to 8s+11
  // Neighbors below in eta and below in phi must be strictly lower, the
  // others no higher, so two neighboring towers are never both seeds.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      seed[j] <= (energy[1][j+1] > seed_threshold[tag])
                 && (energy[1][j+1] > energy[0][j])
                 && (energy[1][j+1] > energy[0][j+1])
                 && (energy[1][j+1] > energy[0][j+2])
                 && (energy[1][j+1] > energy[1][j])
                 && (energy[1][j+1] >= energy[1][j+2])
                 && (energy[1][j+1] >= energy[2][j])
                 && (energy[1][j+1] >= energy[2][j+1])
                 && (energy[1][j+1] >= energy[2][j+2]);
    end
    seed_he <= center_he;
    seed_row <= core_row;
    seed_segment <= segment;
    seed_tag <= tag;
  end

endmodule
