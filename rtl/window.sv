// Seven-row window and column sums
module window (
  input  logic                  clk,

  // Incoming row at T+3
  input  logic [111:0]          masked_word,
  input  logic [111:0]          masked_hold,
  input  logic [4:0]            masked_row,
  input  logic [3:0]            masked_index,
  input  logic                  masked_tag,

  // Six earlier rows from the line buffers
  input  logic [5:0][255:0]     read_pair,
  input  logic [5:0][127:0]     previous_half,

  // Middle rows of the window at T+4, from row r-1
  output logic [2:0][9:0][9:0]  center_energy,
  output logic [7:0][2:0]       center_he,
  output logic [4:0]            core_row,
  output logic [3:0]            segment,
  output logic                  tag,

  // Column sums at T+5
  output logic [13:0][12:0]     column_energy7,
  output logic [13:0][2:0]      column_count7,
  output logic [9:0][11:0]      column_all3,
  output logic [9:0][11:0]      column_energy3,
  output logic [9:0][1:0]       column_count3
);

  logic [6:0][255:0]     aligned;
  logic [6:0][13:0][9:0] energy;
  logic [6:0][13:0]      good;

  // Align towers 8s-1 to 8s+14 of every row
  // An odd word completes an even segment, which finds both its words in one
  // read pair. An odd segment takes its lower word from the previous pair.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      aligned[6][16*i +: 16] = {2'b00, masked_hold[14*i +: 14]};
      aligned[6][16*(i+8) +: 16] = {2'b00, masked_word[14*i +: 14]};
    end
    for (int k = 0; k < 6; k++) begin
      if (masked_index[0]) begin
        aligned[5-k] = read_pair[k];
      end else begin
        aligned[5-k] = {read_pair[k][127:0], previous_half[k]};
      end
    end
  end

  // Register the window with the oldest row first
  always_ff @(posedge clk) begin
    for (int r = 0; r < 7; r++) begin
      for (int c = 0; c < 14; c++) begin
        energy[r][c] <= aligned[r][16*(c+2) +: 10];
        good[r][c] <= aligned[r][16*(c+2) + 13];
      end
    end
    for (int j = 0; j < 8; j++) begin
      center_he[j] <= aligned[3][16*(j+5) + 10 +: 3];
    end
    core_row <= masked_row - 5'd6;
    segment <= masked_index - 4'd1;
    tag <= masked_tag;
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 10; c++) begin
        center_energy[r][c] = energy[r+2][c+2];
      end
    end
  end

  // Sum the columns
  always_ff @(posedge clk) begin
    for (int c = 0; c < 14; c++) begin
      logic [12:0] energy_sum;
      logic [2:0]  count_sum;
      energy_sum = '0;
      count_sum = '0;
      for (int r = 0; r < 7; r++) begin
        energy_sum = energy_sum + (good[r][c] ? 13'(energy[r][c]) : 13'd0);
        count_sum = count_sum + 3'(good[r][c]);
      end
      column_energy7[c] <= energy_sum;
      column_count7[c] <= count_sum;
    end
    for (int c = 0; c < 10; c++) begin
      logic [11:0] all_sum;
      logic [11:0] energy_sum;
      logic [1:0]  count_sum;
      all_sum = '0;
      energy_sum = '0;
      count_sum = '0;
      for (int r = 2; r < 5; r++) begin
        all_sum = all_sum + 12'(energy[r][c+2]);
        energy_sum = energy_sum + (good[r][c+2] ? 12'(energy[r][c+2]) : 12'd0);
        count_sum = count_sum + 2'(good[r][c+2]);
      end
      column_all3[c] <= all_sum;
      column_energy3[c] <= energy_sum;
      column_count3[c] <= count_sum;
    end
  end

endmodule
