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

  // Rows r-2 to r-4 from the read registers of buffers 1 to 3
  input  logic [3:1][111:0]     read_low,
  input  logic [3:1][111:0]     read_even,
  input  logic [3:1][111:0]     read_odd,
  input  logic [3:1][111:0]     read_high,
  input  logic [2:0][2:0]       lower_select,
  input  logic [2:0][2:0]       upper_select,

  // Rows r-1, r-5 and r-6 from the macro outputs of buffers 0, 4 and 5
  input  logic [2:0][255:0]     outer_data,

  // Segment holds a seed
  input  logic                  load,

  // Middle rows of the window at T+3, from row r-1
  output logic [2:0][9:0][9:0]  center_energy,

  // Window at T+4
  output logic [7:0][2:0]       center_he,
  output logic [4:0]            core_row,
  output logic [3:0]            segment,
  output logic                  tag,

  // Column sums at T+6
  output logic [13:0][12:0]     column_energy7,
  output logic [13:0][2:0]      column_count7,
  output logic [9:0][11:0]      column_all3,
  output logic [9:0][11:0]      column_energy3,
  output logic [9:0][1:0]       column_count3
);

  logic [3:0][15:0][13:0] slot;
  logic [3:0][15:0][9:0]  slot_energy;
  logic [3:0][15:0]       slot_good;
  logic [15:0][2:0]       slot_he;
  logic [2:0][7:0][9:0]   low_energy;
  logic [2:0][7:0]        low_good;
  logic [2:0][7:0][9:0]   high_energy;
  logic [2:0][7:0]        high_good;
  logic [2:0][15:0][9:0]  outer_energy;
  logic [2:0][15:0]       outer_good;
  logic                   clk_load;
  logic                   clk_outer_low;
  logic                   clk_outer_high;
  logic                   odd_word;
  logic                   loaded;
  logic                   load_outer_low;
  logic                   load_outer_high;
  logic [15:0][11:0]      slot_energy4;
  logic [15:0][2:0]       slot_count4;
  logic [15:0][11:0]      slot_all3;
  logic [15:0][11:0]      slot_energy3;
  logic [15:0][1:0]       slot_count3;
  logic                   odd_word5;
  logic                   summed;
  logic [13:0][11:0]      column_energy4;
  logic [13:0][2:0]       column_count4;
  logic [9:0][11:0]       inner_all3;
  logic [9:0][11:0]       inner_energy3;
  logic [9:0][1:0]        inner_count3;

  // Collect the two words of rows r-4 to r-2 and of row r
  // Slots 0 to 7 hold the lower word of a pair and slots 8 to 15 the upper
  // word. An odd word w completes an even segment s and finds its words w-1
  // and w in slot order, while an even word needs them swapped.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int k = 1; k < 4; k++) begin
        slot[3-k][i] = read_low[k][14*i +: 14];
        slot[3-k][i+8] = read_high[k][14*i +: 14];
      end
      slot[3][i] = masked_even[14*i +: 14];
      slot[3][i+8] = masked_odd[14*i +: 14];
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

  // Register rows r-4 to r-2 and row r of a seeded segment in slot order
  // The swap to towers 8s-1 to 8s+14 waits until after the column sums, so
  // that its select moves only when a window loads and runs beside the adders.
  always_ff @(posedge clk_load) begin
    for (int r = 0; r < 4; r++) begin
      for (int t = 0; t < 16; t++) begin
        slot_energy[r][t] <= slot[r][t][9:0];
        slot_good[r][t] <= slot[r][t][13];
      end
    end
    for (int t = 0; t < 16; t++) begin
      slot_he[t] <= slot[1][t][12:10];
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

  // Take the outer rows from the macro outputs
  // The lower word loads at T+5, from the pair that the macros hold after the
  // access at T+4. The upper word loads at the access edge of an even word,
  // where the outputs still hold the pair before it. That edge is T+4 of the
  // segment that the even word completes and T+5 of the segment before it.
  assign load_outer_low = loaded;
  assign load_outer_high = (load && !masked_index[0]) || (loaded && odd_word);

  clock_gate u_gate_outer_low (
    .clk         (clk_line),
    .enable      (load_outer_low),
    .scan_enable (scan_en),
    .gated_clk   (clk_outer_low)
  );

  clock_gate u_gate_outer_high (
    .clk         (clk_line),
    .enable      (load_outer_high),
    .scan_enable (scan_en),
    .gated_clk   (clk_outer_high)
  );

  always_ff @(posedge clk_outer_low) begin
    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < 8; i++) begin
        low_energy[r][i] <= outer_data[r][16*i +: 10];
        low_good[r][i] <= outer_data[r][16*i+13];
      end
    end
  end

  always_ff @(posedge clk_outer_high) begin
    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < 8; i++) begin
        high_energy[r][i] <= outer_data[r][16*(i+8) +: 10];
        high_good[r][i] <= outer_data[r][16*(i+8)+13];
      end
    end
  end

  // Put the outer words in slot order
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      outer_energy[r] = {high_energy[r], low_energy[r]};
      outer_good[r] = {high_good[r], low_good[r]};
    end
  end

  // Sum every slot column of the four registered rows
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [11:0] energy_sum;
      logic [2:0]  count_sum;
      logic [11:0] all_sum;
      logic [11:0] inner_sum;
      logic [1:0]  inner_count;
      energy_sum = '0;
      count_sum = '0;
      for (int r = 0; r < 4; r++) begin
        energy_sum = energy_sum + (slot_good[r][t] ? 12'(slot_energy[r][t]) : 12'd0);
        count_sum = count_sum + 3'(slot_good[r][t]);
      end
      all_sum = '0;
      inner_sum = '0;
      inner_count = '0;
      for (int r = 0; r < 3; r++) begin
        all_sum = all_sum + 12'(slot_energy[r][t]);
        inner_sum = inner_sum + (slot_good[r][t] ? 12'(slot_energy[r][t]) : 12'd0);
        inner_count = inner_count + 2'(slot_good[r][t]);
      end
      slot_energy4[t] = energy_sum;
      slot_count4[t] = count_sum;
      slot_all3[t] = all_sum;
      slot_energy3[t] = inner_sum;
      slot_count3[t] = inner_count;
    end
  end

  // Register the sums of towers 8s+1 to 8s+14, and of 8s+3 to 8s+12 for 3x3
  always_ff @(posedge clk_window) begin
    if (loaded) begin
      for (int c = 0; c < 14; c++) begin
        column_energy4[c] <= slot_energy4[(c+2) ^ (odd_word ? 0 : 8)];
        column_count4[c] <= slot_count4[(c+2) ^ (odd_word ? 0 : 8)];
      end
      for (int c = 0; c < 10; c++) begin
        inner_all3[c] <= slot_all3[(c+4) ^ (odd_word ? 0 : 8)];
        inner_energy3[c] <= slot_energy3[(c+4) ^ (odd_word ? 0 : 8)];
        inner_count3[c] <= slot_count3[(c+4) ^ (odd_word ? 0 : 8)];
      end
      odd_word5 <= odd_word;
    end
    summed <= loaded;
  end

  // Add the outer rows, with the same swap, and carry the 3x3 sums
  always_ff @(posedge clk_window) begin
    if (summed) begin
      for (int c = 0; c < 14; c++) begin
        logic [12:0] energy_sum;
        logic [2:0]  count_sum;
        int          source;
        source = (c + 2) ^ (odd_word5 ? 0 : 8);
        energy_sum = 13'(column_energy4[c]);
        count_sum = column_count4[c];
        for (int r = 0; r < 3; r++) begin
          energy_sum = energy_sum + (outer_good[r][source] ? 13'(outer_energy[r][source]) : 13'd0);
          count_sum = count_sum + 3'(outer_good[r][source]);
        end
        column_energy7[c] <= energy_sum;
        column_count7[c] <= count_sum;
      end
      column_all3 <= inner_all3;
      column_energy3 <= inner_energy3;
      column_count3 <= inner_count3;
    end
  end

endmodule
