// Seed packing onto lanes
module lane_select #(
  parameter int LANES = 4
) (
  input  logic                  clk,

  // Sums at T+8
  input  logic [7:0]            seed8,
  input  logic [7:0]            keep8,
  input  logic [7:0][13:0]      cluster8,
  input  logic [7:0][15:0]      annulus8,
  input  logic [7:0][5:0]       count8,
  input  logic [7:0][2:0]       he8,
  input  logic [4:0]            row8,
  input  logic [3:0]            segment8,
  input  logic                  tag8,

  // Work for the lanes and the drop counters
  output logic [LANES-1:0]      lane_assign,
  output logic                  seed_drop,

  // Lane operands at T+9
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
        if (keep8[j] && (rank == 3'(i))) begin
          select[i][j] = 1'b1;
        end
      end
      rank = rank + 3'(keep8[j]);
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_assign[i] = |select[i];
    end
  end

  assign seed_drop = |(seed8 & ~keep8);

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
            cluster = cluster | cluster8[j];
            annulus = annulus | annulus8[j];
            count = count | count8[j];
            he = he | he8[j];
            position = position | 3'(j);
          end
        end
        lane_cluster[i] <= cluster;
        lane_annulus[i] <= annulus;
        lane_count[i] <= count;
        lane_he[i] <= he;
        lane_row[i] <= row8;
        lane_phi[i] <= {segment8[3:0], position};
        lane_tag[i] <= tag8;
      end
    end
  end

endmodule
