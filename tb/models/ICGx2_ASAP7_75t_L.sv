// Integrated clock gate model
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

  // Report the cell and each pass of the clock to the testbench
  int number;

  initial begin
    iso_probe_pkg::gate_cells.push_back($sformatf("%m"));
    number = iso_probe_pkg::gate_number($sformatf("%m"));
    if (number >= 0)
      iso_probe_pkg::add_gate(number, $sformatf("%m"));
  end

  always @(posedge GCLK)
    if (number >= 0 && number < iso_probe_pkg::GATES)
      iso_probe_pkg::gate_rose[number] = 1'b1;

endmodule
