// Combines the four partial row syndromes into the broadcast syndrome.
module fsync_combine
  import fsync_pkg::*;
(
  input  logic               clk,
  input  logic [4*SYN_W-1:0] partial,      // slice k at the k-th field
  input  logic               column_255,   // row bit 255 at the fan-out stage
  output logic [SYN_W-1:0]   bcast
);

  // COLUMN 255 ALIGNED WITH THE PARTIALS
  logic column_255_d1;
  logic column_255_d2;

  always_ff @(posedge clk) begin
    column_255_d1 <= column_255;
    column_255_d2 <= column_255_d1;
  end

  // SLICE SHARES
  logic [SYN_W-1:0] share [4];

  for (genvar k = 0; k < 4; k++) begin : g_share
    localparam logic [8:0] ScaleS1 = alpha_pow(64 * k);
    localparam logic [8:0] ScaleS3 = alpha_pow(192 * k);
    logic [SYN_W-1:0] local_partial;

    assign local_partial = partial[SYN_W*k +: SYN_W];
    assign share[k] = {local_partial[18],
                       gf_mul(local_partial[17:9], ScaleS3),
                       gf_mul(local_partial[8:0], ScaleS1)};
  end

  // COMBINE AND BROADCAST REGISTER
  // Slice 3's local column 63 scales to {1, 1, 1}, so column 255 is mended to {1, 0, 0}.
  always_ff @(posedge clk) begin
    bcast <= share[0] ^ share[1] ^ share[2] ^ share[3] ^ {1'b0, {8'd0, column_255_d2}, {8'd0, column_255_d2}};
  end

endmodule
