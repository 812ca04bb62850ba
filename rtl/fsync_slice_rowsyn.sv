// Local partial row syndrome over the slice's 64 columns.
module fsync_slice_rowsyn
  import fsync_pkg::*;
(
  input  logic             clk,
  input  logic [63:0]      data,
  output logic [SYN_W-1:0] partial
);

  logic [SYN_W-1:0] column_h [64];
  logic [SYN_W-1:0] sum;

  // COLUMN CONSTANTS
  for (genvar c = 0; c < 64; c++) begin : g_col
    localparam logic [SYN_W-1:0] H_ROW = h_row_const(c);

    assign column_h[c] = H_ROW;
  end

  // XOR TREE
  always_comb begin
    sum = '0;
    for (int c = 0; c < 64; c++) begin
      if (data[c]) begin
        sum = sum ^ column_h[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= sum;
  end

endmodule
