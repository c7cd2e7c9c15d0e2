// Status memory, reset sweep and read staging
module status_mem (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Access from the input word
  input  logic        access_enable,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [63:0] access_data,

  // Read request at stage 1
  input  logic        read_valid1,
  input  logic        read_register1,
  input  logic [7:0]  read_address1,
  input  logic [63:0] register_value,

  output logic [63:0] status_word,
  output logic        sweep_active,
  output logic        sweep_next,
  output logic [72:0] response
);

  logic       sweep_wait;
  logic [7:0] sweep_address;
  logic       enable;
  logic       write;
  logic [7:0] address;
  logic [63:0] write_data;

  // Sweep every word to good with threshold 0 after reset
  assign sweep_next = sweep_wait || (sweep_active && (sweep_address != 8'hff));

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_wait <= 1'b1;
      sweep_active <= 1'b0;
      sweep_address <= '0;
    end else begin
      sweep_wait <= 1'b0;
      sweep_active <= sweep_next;
      if (sweep_active) begin
        sweep_address <= sweep_address + 8'd1;
      end
    end
  end

  // Select the access
  // The write data stays at 0 except on a packet write, which gives the sweep
  // its zeros and keeps the macro inputs still while tower words are read.
  assign enable = sweep_active || access_enable;
  assign write = sweep_active || access_write;
  assign address = sweep_active ? sweep_address : access_address;
  assign write_data = access_write ? access_data : '0;

  sram_status u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (status_word)
  );

  // Check the macro enable
  a_status_enable: assert property (@(posedge clk) u_sram.u_status.ce_in |-> (access_enable || sweep_active) && !scan_en);

  // Stage the read response beside the macro
  always_ff @(posedge clk) begin
    if (read_valid1) begin
      response <= {read_register1, read_address1, read_register1 ? register_value : status_word};
    end
  end

endmodule
