// Isolation lane
module iso_lane
  import iso_pkg::*;
(
  input  logic            clk,
  input  logic            load,
  input  logic            valid10,
  input  logic            valid11,
  input  logic            valid12,

  // Operands at T+9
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

  logic [15:0] annulus10;
  logic [19:0] factor10;
  logic [13:0] cluster10;
  logic [7:0]  iso_factor10;
  logic [5:0]  count10;
  logic [2:0]  he10;
  logic [4:0]  row10;
  logic [6:0]  phi10;

  logic [25:0] product_low11;
  logic [25:0] product_high11;
  logic [21:0] limit11;
  logic [12:0] cluster11;
  logic [5:0]  count11;
  logic [2:0]  he11;
  logic [4:0]  row11;
  logic [6:0]  phi11;

  logic [35:0] product_sum;
  logic [35:14] product12;
  logic [21:0] limit12;
  logic [12:0] cluster12;
  logic [5:0]  count12;
  logic [2:0]  he12;
  logic [4:0]  row12;
  logic [6:0]  phi12;

  logic [11:0] iso;
  logic        pass;
  logic        degraded;

  // Load the operands only for an assigned seed
  always_ff @(posedge clk) begin
    if (load) begin
      annulus10 <= annulus;
      factor10 <= renormalization(count);
      cluster10 <= cluster;
      iso_factor10 <= iso_factor[tag];
      count10 <= count;
      he10 <= he;
      row10 <= row;
      phi10 <= phi;
    end
  end

  // Multiply by the two halves of R[n], and T by the cluster ET
  // The lane's gate passes T+10 to T+13 for each seed, and each later stage
  // loads only at the one edge that carries the seed.
  always_ff @(posedge clk) begin
    if (valid10) begin
      product_low11 <= annulus10 * factor10[9:0];
      product_high11 <= annulus10 * factor10[19:10];
      limit11 <= iso_factor10 * cluster10;
      cluster11 <= (cluster10 > 14'd8191) ? 13'd8191 : cluster10[12:0];
      count11 <= count10;
      he11 <= he10;
      row11 <= row10;
      phi11 <= phi10;
    end
  end

  // Add the halves with the rounding constant
  assign product_sum = 36'(product_low11) + {product_high11, 10'd0} + 36'd8192;

  always_ff @(posedge clk) begin
    if (valid11) begin
      product12 <= product_sum[35:14];
      limit12 <= limit11;
      cluster12 <= cluster11;
      count12 <= count11;
      he12 <= he11;
      row12 <= row11;
      phi12 <= phi11;
    end
  end

  // Shift by 14, saturate and compare with T x ET
  assign iso = (|product12[35:26]) ? 12'd4095 : product12[25:14];
  assign pass = {4'd0, iso, 6'd0} <= limit12;
  assign degraded = count12 < 6'd20;

  // Form the candidate
  always_ff @(posedge clk) begin
    if (valid12) begin
      candidate <= {phi12, row12, he12, degraded, pass, count12, iso, cluster12};
    end
  end

endmodule
