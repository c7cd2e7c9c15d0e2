// Seed packing onto lanes
module lane_select #(
  parameter int LANES = 4
) (
  input  logic                  clk,

  // Sums at T+7
  input  logic [7:0]            seed7,
  input  logic [7:0]            keep7,
  input  logic [7:0][13:0]      cluster7,
  input  logic [7:0][15:0]      annulus7,
  input  logic [7:0][5:0]       count7,
  input  logic [7:0][2:0]       he7,
  input  logic [4:0]            row7,
  input  logic [3:0]            segment7,
  input  logic                  tag7,

  // Work for the lanes and the drop counters
  output logic [LANES-1:0]      lane_assign,
  output logic                  seed_drop,

  // Lane operands at T+8
  output logic [LANES-1:0][13:0] lane_cluster,
  output logic [LANES-1:0][15:0] lane_annulus,
  output logic [LANES-1:0][5:0]  lane_count,
  output logic [LANES-1:0][2:0]  lane_he,
  output logic [LANES-1:0][4:0]  lane_row,
  output logic [LANES-1:0][6:0]  lane_phi,
  output logic [LANES-1:0]       lane_tag
);

  logic [LANES-1:0][7:0] select;

  // Give the kept seeds to the lanes in ascending phi
  always_comb begin
    logic [2:0] rank;
    select = '0;
    rank = '0;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < LANES; i++) begin
        if (keep7[j] && (rank == 3'(i))) begin
          select[i][j] = 1'b1;
        end
      end
      rank = rank + 3'(keep7[j]);
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_assign[i] = |select[i];
    end
  end

  assign seed_drop = |(seed7 & ~keep7);

  // Register the operands of each assigned lane
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (lane_assign[i]) begin
        logic [13:0] cluster;
        logic [15:0] annulus;
        logic [5:0]  count;
        logic [2:0]  he;
        logic [2:0]  position;
        cluster = '0;
        annulus = '0;
        count = '0;
        he = '0;
        position = '0;
        for (int j = 0; j < 8; j++) begin
          if (select[i][j]) begin
            cluster = cluster | cluster7[j];
            annulus = annulus | annulus7[j];
            count = count | count7[j];
            he = he | he7[j];
            position = position | 3'(j);
          end
        end
        lane_cluster[i] <= cluster;
        lane_annulus[i] <= annulus;
        lane_count[i] <= count;
        lane_he[i] <= he;
        lane_row[i] <= row7;
        lane_phi[i] <= {segment7[3:0], position};
        lane_tag[i] <= tag7;
      end
    end
  end

endmodule
