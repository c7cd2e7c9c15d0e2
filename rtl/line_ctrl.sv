// Line buffer cascade
module line_ctrl (
  input  logic                  clk,
  input  logic                  scan_en,

  // Masked words at T+3, and the completion flag of the next word
  input  logic                  word_valid3,
  input  logic                  complete2,
  input  logic [4:0]            masked_row,
  input  logic [3:0]            masked_index,
  input  logic [111:0]          masked_even,
  input  logic [111:0]          masked_odd,

  // Read registers of buffers 1 to 3, beside the macro pins
  output logic [3:1][111:0]     read_low,
  output logic [3:1][111:0]     read_even,
  output logic [3:1][111:0]     read_odd,

  // Upper word of pair (w-1)/2, and the sources of words w-1 and w for each
  // middle row of the window
  output logic [3:1][111:0]     read_high,
  output logic [2:0][2:0]       lower_select,
  output logic [2:0][2:0]       upper_select,

  // Macro outputs of buffers 0, 4 and 5, the outer rows of the window
  output logic [2:0][255:0]     outer_data
);

  localparam int HE_BUFFER = 2;

  logic                  write_phase;
  logic [2:0]            pair;
  logic [2:0]            next_pair;
  logic [5:0][2:0]       address;
  logic                  last_pair;
  logic                  fill_rows;
  logic                  seed_rows;
  logic                  load_low;
  logic                  load_odd;
  logic                  load_even;
  logic                  clk_low;
  logic                  clk_odd;
  logic                  clk_even;
  logic                  clk_low3;
  logic                  clk_odd3;
  logic                  clk_even3;
  logic                  next_odd_word;
  logic                  next_odd_pair;
  logic                  odd_pair;
  logic [5:0][255:0]     write_data;
  logic [5:0][255:0]     read_data;
  logic [2:1][7:0][10:0] low_tower;
  logic [2:1][7:0][10:0] odd_tower;
  logic [2:1][7:0][10:0] even_tower;
  logic [7:0][10:0]      low_tower3;
  logic [7:0][10:0]      odd_tower3;
  logic [7:0][10:0]      even_tower3;
  logic [3:1][7:0][10:0] low_stored;
  logic [3:1][7:0][10:0] odd_stored;
  logic [3:1][7:0][10:0] even_stored;
  logic [7:0][2:0]       low_he;
  logic [7:0][2:0]       odd_he;
  logic [7:0][2:0]       even_he;

  // Schedule the pair accesses
  // Buffers 0, 4 and 5 read the pair of an even word and write that pair on
  // the odd word after it, so their outputs keep it until the next read.
  // Buffers 1 to 3 read one pair ahead, with pair 0 of the next row in the
  // slot of pair 4. Buffer 1 writes the pair of the word, and buffers 2 and 3
  // the pair that they have just read.
  assign write_phase = masked_index[0];
  assign pair = masked_index[3:1];
  assign next_pair = (pair == 3'd4) ? 3'd0 : pair + 3'd1;

  assign address[0] = pair;
  assign address[1] = write_phase ? pair : next_pair;
  assign address[2] = next_pair;
  assign address[3] = next_pair;
  assign address[4] = pair;
  assign address[5] = pair;

  // Cascade the write data, with bits 15:14 of every tower at 0
  // Buffers 1, 2, 3 and 5 take the word that the buffer before them has just
  // read straight from its macro outputs. Buffer 4 takes the read registers of
  // buffer 3, which are the only copy of its pair when the write comes.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_data[0][16*i +: 16] = {2'b00, masked_even[14*i +: 14]};
      write_data[0][16*(i+8) +: 16] = {2'b00, masked_odd[14*i +: 14]};
      write_data[4][16*i +: 16] = {2'b00, read_low[3][14*i+13], 3'b000, read_low[3][14*i +: 10]};
      write_data[4][16*(i+8) +: 16] = {2'b00, read_high[3][14*i+13], 3'b000, read_high[3][14*i +: 10]};
    end
    for (int t = 0; t < 16; t++) begin
      write_data[1][16*t +: 16] = {2'b00, read_data[0][16*t +: 14]};
      write_data[2][16*t +: 16] = {2'b00, read_data[1][16*t +: 14]};
      write_data[3][16*t +: 16] = {2'b00, read_data[2][16*t+13], 3'b000, read_data[2][16*t +: 10]};
      write_data[5][16*t +: 16] = {2'b00, read_data[4][16*t+13], 3'b000, read_data[4][16*t +: 10]};
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_buffer
    sram_line u_buffer (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (word_valid3),
      .write      (write_phase),
      .address    (address[k]),
      .write_data (write_data[k]),
      .read_data  (read_data[k])
    );

    // Check the macro enable
    a_buffer_enable: assert property (@(posedge clk) u_buffer.u_line.ce_in |-> word_valid3 && !scan_en);
  end

  // Pass the outer rows to the window
  assign outer_data[0] = read_data[0];
  assign outer_data[1] = read_data[4];
  assign outer_data[2] = read_data[5];

  // Register the read data of buffers 1 to 3 after its read cycle
  // The upper word of a pair is still needed one cycle after the next pair
  // arrives, so upper words go to two registers by pair parity. Pairs 1 and 3
  // arrive after words 1 and 5, the others after words 3, 7 and 9.
  assign load_low = word_valid3 && write_phase;
  assign load_odd = load_low && !masked_index[1] && !masked_index[3];
  assign load_even = load_low && !load_odd;

  // Skip the rows that read no register
  // Buffer 3 feeds buffer 4 from row 4 on, and buffers 1 and 2 feed only the
  // seed rule and the window, from row 6 on. Pair 0 of row r is loaded at
  // word 9 of row r-1.
  assign last_pair = pair == 3'd4;
  assign fill_rows = (masked_row >= 5'd4) || ((masked_row == 5'd3) && last_pair);
  assign seed_rows = (masked_row >= 5'd6) || ((masked_row == 5'd5) && last_pair);

  // Gate each register group on its own load, buffer 3 apart
  clock_gate u_gate_low (
    .clk         (clk),
    .enable      (load_low && seed_rows),
    .scan_enable (scan_en),
    .gated_clk   (clk_low)
  );

  clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (load_odd && seed_rows),
    .scan_enable (scan_en),
    .gated_clk   (clk_odd)
  );

  clock_gate u_gate_even (
    .clk         (clk),
    .enable      (load_even && seed_rows),
    .scan_enable (scan_en),
    .gated_clk   (clk_even)
  );

  clock_gate u_gate_low3 (
    .clk         (clk),
    .enable      (load_low && fill_rows),
    .scan_enable (scan_en),
    .gated_clk   (clk_low3)
  );

  clock_gate u_gate_odd3 (
    .clk         (clk),
    .enable      (load_odd && fill_rows),
    .scan_enable (scan_en),
    .gated_clk   (clk_odd3)
  );

  clock_gate u_gate_even3 (
    .clk         (clk),
    .enable      (load_even && fill_rows),
    .scan_enable (scan_en),
    .gated_clk   (clk_even3)
  );

  // Keep the H/E codes of the seed row only
  // Buffer 2 holds the seed row of the window. Buffers 0 and 1 pass the codes
  // on through their macro outputs, and buffers 3 to 5 are written with 0.
  always_ff @(posedge clk_low) begin
    for (int k = 1; k < 3; k++) begin
      for (int i = 0; i < 8; i++) begin
        low_tower[k][i] <= {read_data[k][16*i+13], read_data[k][16*i +: 10]};
      end
    end
    for (int i = 0; i < 8; i++) begin
      low_he[i] <= read_data[HE_BUFFER][16*i+10 +: 3];
    end
  end

  always_ff @(posedge clk_odd) begin
    for (int k = 1; k < 3; k++) begin
      for (int i = 0; i < 8; i++) begin
        odd_tower[k][i] <= {read_data[k][16*(i+8)+13], read_data[k][16*(i+8) +: 10]};
      end
    end
    for (int i = 0; i < 8; i++) begin
      odd_he[i] <= read_data[HE_BUFFER][16*(i+8)+10 +: 3];
    end
  end

  always_ff @(posedge clk_even) begin
    for (int k = 1; k < 3; k++) begin
      for (int i = 0; i < 8; i++) begin
        even_tower[k][i] <= {read_data[k][16*(i+8)+13], read_data[k][16*(i+8) +: 10]};
      end
    end
    for (int i = 0; i < 8; i++) begin
      even_he[i] <= read_data[HE_BUFFER][16*(i+8)+10 +: 3];
    end
  end

  always_ff @(posedge clk_low3) begin
    for (int i = 0; i < 8; i++) begin
      low_tower3[i] <= {read_data[3][16*i+13], read_data[3][16*i +: 10]};
    end
  end

  always_ff @(posedge clk_odd3) begin
    for (int i = 0; i < 8; i++) begin
      odd_tower3[i] <= {read_data[3][16*(i+8)+13], read_data[3][16*(i+8) +: 10]};
    end
  end

  always_ff @(posedge clk_even3) begin
    for (int i = 0; i < 8; i++) begin
      even_tower3[i] <= {read_data[3][16*(i+8)+13], read_data[3][16*(i+8) +: 10]};
    end
  end

  // Assemble the stored towers
  assign low_stored = {low_tower3, low_tower};
  assign odd_stored = {odd_tower3, odd_tower};
  assign even_stored = {even_tower3, even_tower};

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        read_low[k][14*i +: 14] = {low_stored[k][i][10], 3'b000, low_stored[k][i][9:0]};
        read_odd[k][14*i +: 14] = {odd_stored[k][i][10], 3'b000, odd_stored[k][i][9:0]};
        read_even[k][14*i +: 14] = {even_stored[k][i][10], 3'b000, even_stored[k][i][9:0]};
        if (k == HE_BUFFER) begin
          read_low[k][14*i+10 +: 3] = low_he[i];
          read_odd[k][14*i+10 +: 3] = odd_he[i];
          read_even[k][14*i+10 +: 3] = even_he[i];
        end
      end
    end
  end

  // Select the sources for the next word w
  // Words 3, 4, 7 and 8 take the upper word of an odd pair. An odd word finds
  // word w-1 in the lower register, an even word finds word w there. The
  // sources are kept once for each middle row, since they open the path to
  // the window's clock gates.
  assign next_odd_word = !masked_index[0];
  assign next_odd_pair = masked_index[1] && !masked_index[3];

  // Hold the sources while the next word completes no segment
  // The seed rule is masked by the completion flag, so only rows 6 to 23
  // and words 1 to 9 need them, and the selects drive wide fanouts.
  always_ff @(posedge clk) begin
    odd_pair <= next_odd_pair;
    if (complete2) begin
      for (int r = 0; r < 3; r++) begin
        lower_select[r] <= {!next_odd_word && next_odd_pair, !next_odd_word && !next_odd_pair, next_odd_word};
        upper_select[r] <= {next_odd_word && next_odd_pair, next_odd_word && !next_odd_pair, !next_odd_word};
      end
    end
  end

  assign read_high = odd_pair ? read_odd : read_even;

endmodule
