// Cluster and annulus sums
module ring_sum #(
  parameter int LANES = 4
) (
  input  logic              clk,

  // Column sums and seeds at T+6
  input  logic [13:0][12:0] column_energy7,
  input  logic [13:0][2:0]  column_count7,
  input  logic [9:0][11:0]  column_all3,
  input  logic [9:0][11:0]  column_energy3,
  input  logic [9:0][1:0]   column_count3,
  input  logic [7:0]        seed,
  input  logic [7:0][2:0]   seed_he,
  input  logic [4:0]        seed_row,
  input  logic [3:0]        seed_segment,
  input  logic              seed_tag,

  // Sums at T+8
  output logic [7:0]        seed8,
  output logic [7:0]        keep8,
  output logic [7:0][13:0]  cluster8,
  output logic [7:0][15:0]  annulus8,
  output logic [7:0][5:0]   count8,
  output logic [7:0][2:0]   he8,
  output logic [4:0]        row8,
  output logic [3:0]        segment8,
  output logic              tag8
);

  logic [7:0]        seed7;
  logic [7:0][15:0]  energy7;
  logic [7:0][5:0]   total7;
  logic [7:0][13:0]  cluster7;
  logic [7:0][13:0]  inner7;
  logic [7:0][3:0]   inner_count7;
  logic [7:0][2:0]   he7;
  logic [4:0]        row7;
  logic [3:0]        segment7;
  logic              tag7;

  // Sum 7x7 and 3x3 around each seed
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (seed[j]) begin
        logic [15:0] energy_sum;
        logic [5:0]  total_sum;
        logic [13:0] cluster_sum;
        logic [13:0] inner_sum;
        logic [3:0]  inner_count;
        energy_sum = '0;
        total_sum = '0;
        for (int c = 0; c < 7; c++) begin
          energy_sum = energy_sum + 16'(column_energy7[j+c]);
          total_sum = total_sum + 6'(column_count7[j+c]);
        end
        cluster_sum = '0;
        inner_sum = '0;
        inner_count = '0;
        for (int c = 0; c < 3; c++) begin
          cluster_sum = cluster_sum + 14'(column_all3[j+c]);
          inner_sum = inner_sum + 14'(column_energy3[j+c]);
          inner_count = inner_count + 4'(column_count3[j+c]);
        end
        energy7[j] <= energy_sum;
        total7[j] <= total_sum;
        cluster7[j] <= cluster_sum;
        inner7[j] <= inner_sum;
        inner_count7[j] <= inner_count;
        he7[j] <= seed_he[j];
      end
    end
    seed7 <= seed;
  end

  always_ff @(posedge clk) begin
    if (|seed) begin
      row7 <= seed_row;
      segment7 <= seed_segment;
      tag7 <= seed_tag;
    end
  end

  // Rank the seeds for three lanes
  if (LANES < 4) begin : g_rank
    logic [7:0] drop;
    logic [7:0] drop8;
    logic [3:0] seeds;

    // A full segment holds four seeds and loses the one that every other seed
    // beats. Neighboring positions are skipped, since they are never both seeds.
    always_comb begin
      seeds = '0;
      for (int j = 0; j < 8; j++) begin
        seeds = seeds + 4'(seed7[j]);
      end
      for (int j = 0; j < 8; j++) begin
        drop[j] = seed7[j] && (seeds == 4'd4);
        for (int k = 0; k < 8; k++) begin
          if ((k < j - 1) && seed7[k] && (cluster7[k] < cluster7[j])) begin
            drop[j] = 1'b0;
          end
          if ((k > j + 1) && seed7[k] && (cluster7[k] <= cluster7[j])) begin
            drop[j] = 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      drop8 <= drop;
    end

    assign keep8 = seed8 & ~drop8;
  end else begin : g_all
    assign keep8 = seed8;
  end

  // Form the annulus and its good tower count
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (seed7[j]) begin
        cluster8[j] <= cluster7[j];
        annulus8[j] <= energy7[j] - 16'(inner7[j]);
        count8[j] <= total7[j] - 6'(inner_count7[j]);
        he8[j] <= he7[j];
      end
    end
    seed8 <= seed7;
  end

  always_ff @(posedge clk) begin
    if (|seed7) begin
      row8 <= row7;
      segment8 <= segment7;
      tag8 <= tag7;
    end
  end

endmodule
