// Seven-row window and column sums
module window (
  input  logic                  clk_line,
  input  logic                  clk_window,
  input  logic                  scan_en,

  // Incoming row at T+3
  input  logic [111:0]          masked_even,
  input  logic [111:0]          masked_odd,
  input  logic [4:0]            masked_row,
  input  logic [3:0]            masked_index,
  input  logic                  masked_tag,

  // Six earlier rows from the line buffers
  input  logic [5:0][111:0]     read_low,
  input  logic [5:0][111:0]     read_even,
  input  logic [5:0][111:0]     read_odd,
  input  logic [5:0][111:0]     read_high,
  input  logic [2:0][2:0]       lower_select,
  input  logic [2:0][2:0]       upper_select,

  // Segment holds a seed
  input  logic                  load,

  // Middle rows of the window at T+3, from row r-1
  output logic [2:0][9:0][9:0]  center_energy,

  // Window at T+4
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

  logic [6:0][15:0][13:0] slot;
  logic [6:0][15:0][9:0]  slot_energy;
  logic [6:0][15:0]       slot_good;
  logic [15:0][2:0]       slot_he;
  logic                   clk_load;
  logic                   odd_word;
  logic                   loaded;
  logic [15:0][12:0]      slot_energy7;
  logic [15:0][2:0]       slot_count7;
  logic [15:0][11:0]      slot_all3;
  logic [15:0][11:0]      slot_energy3;
  logic [15:0][1:0]       slot_count3;

  // Collect the two words of every row, oldest row first
  // Slots 0 to 7 hold the lower word of a pair and slots 8 to 15 the upper
  // word. An odd word w completes an even segment and finds its words w-1 and
  // w in slot order, while an even word needs them swapped.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 6; k++) begin
        slot[5-k][i] = read_low[k][14*i +: 14];
        slot[5-k][i+8] = read_high[k][14*i +: 14];
      end
      slot[6][i] = masked_even[14*i +: 14];
      slot[6][i+8] = masked_odd[14*i +: 14];
    end
  end

  // Align towers 8s+3 to 8s+12 of the middle rows for the seed rule
  // The sources come straight from the read registers under registered
  // one-hot selects, since this path ends at the window's clock gates.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 10; c++) begin
        logic [2:0] source;
        int         tower;
        source = (c < 4) ? lower_select[r] : upper_select[r];
        tower = (c + 4) % 8;
        center_energy[r][c] = (source[0] ? read_low[3-r][14*tower +: 10] : 10'd0)
                              | (source[1] ? read_even[3-r][14*tower +: 10] : 10'd0)
                              | (source[2] ? read_odd[3-r][14*tower +: 10] : 10'd0);
      end
    end
  end

  // Gate the window registers on the seed decision
  clock_gate u_gate_load (
    .clk         (clk_line),
    .enable      (load),
    .scan_enable (scan_en),
    .gated_clk   (clk_load)
  );

  // Register the rows of a seeded segment in slot order
  // The swap to towers 8s-1 to 8s+14 waits until after the column sums, so
  // that its select moves only when a window loads and runs beside the adders.
  always_ff @(posedge clk_load) begin
    for (int r = 0; r < 7; r++) begin
      for (int t = 0; t < 16; t++) begin
        slot_energy[r][t] <= slot[r][t][9:0];
        slot_good[r][t] <= slot[r][t][13];
      end
    end
    for (int t = 0; t < 16; t++) begin
      slot_he[t] <= slot[3][t][12:10];
    end
    odd_word <= masked_index[0];
    core_row <= masked_row - 5'd6;
    segment <= masked_index - 4'd1;
    tag <= masked_tag;
  end

  always_ff @(posedge clk_line) begin
    loaded <= load;
  end

  // Align the seed row's codes, towers 8s+4 to 8s+11
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      center_he[j] = slot_he[(j+5) ^ (odd_word ? 0 : 8)];
    end
  end

  // Sum every slot column
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [12:0] energy_sum;
      logic [2:0]  count_sum;
      logic [11:0] all_sum;
      logic [11:0] inner_sum;
      logic [1:0]  inner_count;
      energy_sum = '0;
      count_sum = '0;
      for (int r = 0; r < 7; r++) begin
        energy_sum = energy_sum + (slot_good[r][t] ? 13'(slot_energy[r][t]) : 13'd0);
        count_sum = count_sum + 3'(slot_good[r][t]);
      end
      all_sum = '0;
      inner_sum = '0;
      inner_count = '0;
      for (int r = 2; r < 5; r++) begin
        all_sum = all_sum + 12'(slot_energy[r][t]);
        inner_sum = inner_sum + (slot_good[r][t] ? 12'(slot_energy[r][t]) : 12'd0);
        inner_count = inner_count + 2'(slot_good[r][t]);
      end
      slot_energy7[t] = energy_sum;
      slot_count7[t] = count_sum;
      slot_all3[t] = all_sum;
      slot_energy3[t] = inner_sum;
      slot_count3[t] = inner_count;
    end
  end

  // Register the sums of towers 8s+1 to 8s+14, and of 8s+3 to 8s+12 for 3x3
  always_ff @(posedge clk_window) begin
    if (loaded) begin
      for (int c = 0; c < 14; c++) begin
        column_energy7[c] <= slot_energy7[(c+2) ^ (odd_word ? 0 : 8)];
        column_count7[c] <= slot_count7[(c+2) ^ (odd_word ? 0 : 8)];
      end
      for (int c = 0; c < 10; c++) begin
        column_all3[c] <= slot_all3[(c+4) ^ (odd_word ? 0 : 8)];
        column_energy3[c] <= slot_energy3[(c+4) ^ (odd_word ? 0 : 8)];
        column_count3[c] <= slot_count3[(c+4) ^ (odd_word ? 0 : 8)];
      end
    end
  end

endmodule
