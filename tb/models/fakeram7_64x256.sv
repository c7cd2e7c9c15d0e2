// Line buffer macro model
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];
  logic [5:0]   read_address;
  logic         read_last;

  // Access the word on an enabled edge
  // A write to the address of the access just before, when that access was a
  // read, leaves rd_out holding the word that the read returned. Any other
  // write drives rd_out unknown until the next read, so that a four-state run
  // fails on a use of rd_out that the memory requirements do not promise.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (!we_in) begin
        rd_out <= memory[addr_in];
      end else if (!(read_last && (addr_in == read_address))) begin
        rd_out <= 'x;
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      read_last <= !we_in;
      read_address <= addr_in;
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
