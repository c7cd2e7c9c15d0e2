// Cluster and annulus sums
module ring_sum #(
  parameter int LANES = 4
) (
  input  logic              clk,

  // Column sums and seeds at T+5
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

  // Sums at T+7
  output logic [7:0]        seed7,
  output logic [7:0]        keep7,
  output logic [7:0][13:0]  cluster7,
  output logic [7:0][15:0]  annulus7,
  output logic [7:0][5:0]   count7,
  output logic [7:0][2:0]   he7,
  output logic [4:0]        row7,
  output logic [3:0]        segment7,
  output logic              tag7
);

  logic [7:0]        seed6;
  logic [7:0][15:0]  energy6;
  logic [7:0][5:0]   total6;
  logic [7:0][13:0]  cluster6;
  logic [7:0][13:0]  inner6;
  logic [7:0][3:0]   inner_count6;
  logic [7:0][2:0]   he6;
  logic [4:0]        row6;
  logic [3:0]        segment6;
  logic              tag6;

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
        energy6[j] <= energy_sum;
        total6[j] <= total_sum;
        cluster6[j] <= cluster_sum;
        inner6[j] <= inner_sum;
        inner_count6[j] <= inner_count;
        he6[j] <= seed_he[j];
      end
    end
    seed6 <= seed;
  end

  always_ff @(posedge clk) begin
    if (|seed) begin
      row6 <= seed_row;
      segment6 <= seed_segment;
      tag6 <= seed_tag;
    end
  end

  // Rank the seeds for three lanes
  if (LANES < 4) begin : g_rank
    logic [7:0] drop;
    logic [7:0] drop7;
    logic [3:0] seeds;

    // A full segment holds four seeds and loses the one that every other seed
    // beats. Neighboring positions are skipped, since they are never both seeds.
    always_comb begin
      seeds = '0;
      for (int j = 0; j < 8; j++) begin
        seeds = seeds + 4'(seed6[j]);
      end
      for (int j = 0; j < 8; j++) begin
        drop[j] = seed6[j] && (seeds == 4'd4);
        for (int k = 0; k < 8; k++) begin
          if ((k < j - 1) && seed6[k] && (cluster6[k] < cluster6[j])) begin
            drop[j] = 1'b0;
          end
          if ((k > j + 1) && seed6[k] && (cluster6[k] <= cluster6[j])) begin
            drop[j] = 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      drop7 <= drop;
    end

    assign keep7 = seed7 & ~drop7;
  end else begin : g_all
    assign keep7 = seed7;
  end

  // Form the annulus and its good tower count
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (seed6[j]) begin
        cluster7[j] <= cluster6[j];
        annulus7[j] <= energy6[j] - 16'(inner6[j]);
        count7[j] <= total6[j] - 6'(inner_count6[j]);
        he7[j] <= he6[j];
      end
    end
    seed7 <= seed6;
  end

  always_ff @(posedge clk) begin
    if (|seed6) begin
      row7 <= row6;
      segment7 <= segment6;
      tag7 <= tag6;
    end
  end

endmodule
