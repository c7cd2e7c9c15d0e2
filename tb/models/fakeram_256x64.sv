// Status memory macro model
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Access the word on an enabled edge
  // A write replaces the whole word and returns the old one on rd_out.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // Report the macro, its clock edges and its enables to the testbench
  int number;

  initial begin
    number = iso_probe_pkg::macro_number($sformatf("%m"));
    if (number >= 0)
      iso_probe_pkg::add_macro(number, $sformatf("%m"));
  end

  always @(posedge clk)
    if (number >= 0 && number < iso_probe_pkg::MACROS)
      iso_probe_pkg::macro_rose[number] = 1'b1;

  always @(iso_probe_pkg::sample)
    if (number >= 0 && number < iso_probe_pkg::MACROS) begin
      iso_probe_pkg::macro_ce[number] = ce_in;
      iso_probe_pkg::macro_we[number] = we_in;
    end

endmodule
