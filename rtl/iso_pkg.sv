// Isolation engine constants
package iso_pkg;

  // Seed latency in edges, from the completing word to the output register
  localparam int LATENCY = 14;

  // Event geometry
  localparam int WORDS_PER_ROW = 10;
  localparam int ROWS = 24;
  localparam int LAST_WORD = WORDS_PER_ROW * ROWS - 1;
  localparam int FIRST_COMPLETING_WORD = 6 * WORDS_PER_ROW + 1;

  // Status codes
  localparam logic [1:0] STATUS_GOOD = 2'd0;

  // Abort causes
  localparam logic [1:0] CAUSE_ROW_MARK = 2'd1;
  localparam logic [1:0] CAUSE_GAP = 2'd2;
  localparam logic [1:0] CAUSE_EARLY_START = 2'd3;

  // Configuration operations
  localparam logic [3:0] OP_STATUS_WRITE = 4'd1;
  localparam logic [3:0] OP_STATUS_READ = 4'd2;
  localparam logic [3:0] OP_REGISTER_WRITE = 4'd3;
  localparam logic [3:0] OP_REGISTER_READ = 4'd4;

  // Register map
  localparam logic [7:0] ADDRESS_SEED_THR = 8'h00;
  localparam logic [7:0] ADDRESS_ISO_T = 8'h01;
  localparam logic [7:0] ADDRESS_INFO = 8'h02;
  localparam logic [7:0] ADDRESS_EVENTS = 8'h10;
  localparam logic [7:0] ADDRESS_FRAME_ERRORS = 8'h11;
  localparam logic [7:0] ADDRESS_STRAY_WORDS = 8'h12;
  localparam logic [7:0] ADDRESS_CFG_DROPS = 8'h13;
  localparam logic [7:0] ADDRESS_SEED_DROPS = 8'h14;
  localparam logic [7:0] ADDRESS_RESP_OVERFLOWS = 8'h15;

  localparam logic [9:0] SEED_THR_RESET = 10'd20;
  localparam logic [7:0] ISO_T_RESET = 8'd32;

  // Renormalization factor R[n] = round(40 * 2^14 / n), R[0] = 0
  function automatic logic [19:0] renormalization(input logic [5:0] count);
    logic [19:0] factor;
    factor = '0;
    for (int k = 1; k <= 40; k++) begin
      if (count == 6'(k)) begin
        factor = 20'((2 * 655360 + k) / (2 * k));
      end
    end
    return factor;
  endfunction

endpackage
