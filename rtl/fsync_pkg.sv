// Shared sizes and GF(2^9) arithmetic of the frame synchronizer.
package fsync_pkg;

  // SIZING
  localparam int PHASES = 4;              // slots that test candidates at once
  localparam int SYN_W = 19;              // {P, S3, S1}
  localparam int WINDOW_DELAY = 512;      // output delay in rows

  // LATENCIES BETWEEN THE DECODER AND THE SLICES
  // Edges from the decoder's request register to the read data at its input.
  localparam int C_READ_LATENCY = 7;
  // Edges from the decoder's correction register to the accumulator update.
  localparam int CORR_LATENCY = 3;

  // GF(2^9), x^9 + x^4 + 1
  localparam logic [9:0] GF_POLY = 10'h211;

  function automatic logic [8:0] gf_mul(input logic [8:0] a, input logic [8:0] b);
    logic [16:0] product;
    product = '0;
    for (int i = 0; i < 9; i++) begin
      if (b[i]) begin
        product = product ^ (17'(a) << i);
      end
    end
    for (int i = 16; i >= 9; i--) begin
      if (product[i]) begin
        product = product ^ (17'(GF_POLY) << (i - 9));
      end
    end
    return product[8:0];
  endfunction

  function automatic logic [8:0] gf_square(input logic [8:0] a);
    return gf_mul(a, a);
  endfunction

  // alpha^e for a constant e, used to build tables and constants
  function automatic logic [8:0] alpha_pow(input int e);
    logic [8:0] value;
    logic [8:0] base;
    int exponent;
    value = 9'h001;
    base = 9'h002;
    exponent = e % 511;
    for (int i = 0; i < 9; i++) begin
      if (exponent[i]) begin
        value = gf_mul(value, base);
      end
      base = gf_square(base);
    end
    return value;
  endfunction

  // h_col(k) = {1, alpha^3k, alpha^k}
  function automatic logic [SYN_W-1:0] h_col_const(input int k);
    return {1'b1, alpha_pow(3 * k), alpha_pow(k)};
  endfunction

  // h_row(c) = {1, alpha^3(256+c), alpha^(256+c)}, and {1, 0, 0} for the parity column
  function automatic logic [SYN_W-1:0] h_row_const(input int c);
    if (c == 255) begin
      return {1'b1, 18'd0};
    end
    return {1'b1, alpha_pow(3 * (256 + c)), alpha_pow(256 + c)};
  endfunction

endpackage
