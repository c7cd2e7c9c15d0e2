// Isolation lane
module iso_lane
  import iso_pkg::*;
(
  input  logic            clk,
  input  logic            load,

  // Operands at T+8
  input  logic [13:0]     cluster,
  input  logic [15:0]     annulus,
  input  logic [5:0]      count,
  input  logic [2:0]      he,
  input  logic [4:0]      row,
  input  logic [6:0]      phi,
  input  logic            tag,
  input  logic [1:0][7:0] iso_factor,

  // Candidate word at T+13
  output logic [47:0]     candidate
);

  logic [15:0] annulus9;
  logic [19:0] factor9;
  logic [13:0] cluster9;
  logic [7:0]  iso_factor9;
  logic [5:0]  count9;
  logic [2:0]  he9;
  logic [4:0]  row9;
  logic [6:0]  phi9;

  logic [25:0] product_low10;
  logic [25:0] product_high10;
  logic [21:0] limit10;
  logic [12:0] cluster10;
  logic [5:0]  count10;
  logic [2:0]  he10;
  logic [4:0]  row10;
  logic [6:0]  phi10;

  logic [35:0] product_sum;
  logic [35:14] product11;
  logic [21:0] limit11;
  logic [12:0] cluster11;
  logic [5:0]  count11;
  logic [2:0]  he11;
  logic [4:0]  row11;
  logic [6:0]  phi11;

  logic [11:0] iso12;
  logic [21:0] limit12;
  logic [12:0] cluster12;
  logic [5:0]  count12;
  logic [2:0]  he12;
  logic [4:0]  row12;
  logic [6:0]  phi12;

  logic        pass;
  logic        degraded;

  // Load the operands only for an assigned seed
  always_ff @(posedge clk) begin
    if (load) begin
      annulus9 <= annulus;
      factor9 <= renormalization(count);
      cluster9 <= cluster;
      iso_factor9 <= iso_factor[tag];
      count9 <= count;
      he9 <= he;
      row9 <= row;
      phi9 <= phi;
    end
  end

  // Multiply by the two halves of R[n], and T by the cluster ET
  always_ff @(posedge clk) begin
    product_low10 <= annulus9 * factor9[9:0];
    product_high10 <= annulus9 * factor9[19:10];
    limit10 <= iso_factor9 * cluster9;
    cluster10 <= (cluster9 > 14'd8191) ? 13'd8191 : cluster9[12:0];
    count10 <= count9;
    he10 <= he9;
    row10 <= row9;
    phi10 <= phi9;
  end

  // Add the halves with the rounding constant
  assign product_sum = 36'(product_low10) + {product_high10, 10'd0} + 36'd8192;

  always_ff @(posedge clk) begin
    product11 <= product_sum[35:14];
    limit11 <= limit10;
    cluster11 <= cluster10;
    count11 <= count10;
    he11 <= he10;
    row11 <= row10;
    phi11 <= phi10;
  end

  // Shift by 14 and saturate
  always_ff @(posedge clk) begin
    iso12 <= (|product11[35:26]) ? 12'd4095 : product11[25:14];
    limit12 <= limit11;
    cluster12 <= cluster11;
    count12 <= count11;
    he12 <= he11;
    row12 <= row11;
    phi12 <= phi11;
  end

  // Compare with T x ET and form the candidate
  assign pass = {4'd0, iso12, 6'd0} <= limit12;
  assign degraded = count12 < 6'd20;

  always_ff @(posedge clk) begin
    candidate <= {phi12, row12, he12, degraded, pass, count12, iso12, cluster12};
  end

endmodule
