// Line buffer cascade
module line_ctrl (
  input  logic                  clk,
  input  logic                  scan_en,

  // Masked word at T+3
  input  logic                  word_valid3,
  input  logic [3:0]            masked_index,
  input  logic [111:0]          masked_word,
  input  logic [111:0]          masked_hold,

  // Read registers beside the macro pins
  output logic [5:0][255:0]     read_pair,
  output logic [5:0][127:0]     previous_half
);

  logic                  write_phase;
  logic [2:0]            read_address;
  logic [2:0]            address;
  logic [5:0][255:0]     write_data;
  logic [5:0][255:0]     read_data;

  // Schedule the pair accesses
  // An even word reads pair w/2+1 and the odd word after it writes pair w/2,
  // so every address is read one pair before its write and pair 0 of the
  // next row is read in the slot of pair 4.
  assign write_phase = masked_index[0];
  assign read_address = (masked_index[3:1] == 3'd4) ? 3'd0 : masked_index[3:1] + 3'd1;
  assign address = write_phase ? masked_index[3:1] : read_address;

  // Cascade the write data, with bits 15:14 of every tower at 0
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_data[0][16*i +: 16] = {2'b00, masked_hold[14*i +: 14]};
      write_data[0][16*(i+8) +: 16] = {2'b00, masked_word[14*i +: 14]};
    end
    for (int k = 1; k < 6; k++) begin
      for (int i = 0; i < 16; i++) begin
        write_data[k][16*i +: 16] = {2'b00, read_pair[k-1][16*i +: 14]};
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_buffer
    sram_line u_buffer (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (word_valid3),
      .write      (write_phase),
      .address    (address),
      .write_data (write_data[k]),
      .read_data  (read_data[k])
    );
  end

  // Register the read data after its read cycle
  always_ff @(posedge clk) begin
    if (word_valid3 && write_phase) begin
      read_pair <= read_data;
      for (int k = 0; k < 6; k++) begin
        previous_half[k] <= read_pair[k][255:128];
      end
    end
  end

endmodule
