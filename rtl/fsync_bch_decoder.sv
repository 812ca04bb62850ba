// Pipelined t=2 decoder of one extended BCH(512,493) syndrome a cycle.
module fsync_bch_decoder
  import fsync_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [SYN_W-1:0] in_syndrome,
  output logic             out_valid,
  output logic             out_success,
  output logic [1:0]       out_count,
  output logic [8:0]       out_position0,   // lower position
  output logic [8:0]       out_position1,
  output logic [SYN_W-1:0] out_syndrome,
  output logic             busy
);

  // CONSTANT MAPS
  function automatic logic [8:0] trace_mask();
    logic [8:0] mask;
    logic [8:0] power;
    logic [8:0] sum;
    for (int i = 0; i < 9; i++) begin
      power = 9'(1 << i);
      sum = '0;
      for (int j = 0; j < 9; j++) begin
        sum = sum ^ power;
        power = gf_square(power);
      end
      mask[i] = sum[0];
    end
    return mask;
  endfunction

  // Column i is the half trace of alpha^i, which solves y^2 + y = K when Tr(K) = 0.
  function automatic logic [8:0][8:0] half_trace_columns();
    logic [8:0][8:0] columns;
    logic [8:0] power;
    for (int i = 0; i < 9; i++) begin
      power = 9'(1 << i);
      columns[i] = '0;
      for (int j = 0; j < 5; j++) begin
        columns[i] = columns[i] ^ power;
        power = gf_square(gf_square(power));
      end
    end
    return columns;
  endfunction

  localparam logic [8:0] TRACE_MASK = trace_mask();
  localparam logic [8:0][8:0] HALF_TRACE = half_trace_columns();

  function automatic logic [8:0] add_exponents(input logic [8:0] left, input logic [8:0] right);
    logic [9:0] sum;
    logic [9:0] wrapped;
    sum = {1'b0, left} + {1'b0, right};
    wrapped = sum + 10'd1;
    return wrapped[9] ? wrapped[8:0] : sum[8:0];
  endfunction

  logic [6:0] stage_valid;

  // STAGE 1: LOGARITHMS OF S1 AND S3
  logic [8:0] log_s1;
  logic [8:0] log_s3;
  logic [8:0] stage1_log_s1;
  logic [8:0] stage1_log_s3;
  logic [SYN_W-1:0] stage1_syndrome;

  fsync_gf_log u_log_s1 (
    .value    (in_syndrome[8:0]),
    .exponent (log_s1)
  );

  fsync_gf_log u_log_s3 (
    .value    (in_syndrome[17:9]),
    .exponent (log_s3)
  );

  always_ff @(posedge clk) begin
    stage1_log_s1 <= log_s1;
    stage1_log_s3 <= log_s3;
    stage1_syndrome <= in_syndrome;
  end

  // STAGE 2: LOG OF S3 / S1^3
  // Exponents are summed in ones' complement, where doubling is a rotation and 511 stands for 0.
  // The antilog table maps 511 to 1 as well.
  logic [8:0] minus_log_s1;
  logic [8:0] minus_log_s1_doubled;
  logic [10:0] exponent_sum;
  logic [9:0] exponent_folded;
  logic [8:0] stage2_exponent;
  logic [8:0] stage2_log_s1;
  logic [SYN_W-1:0] stage2_syndrome;

  assign minus_log_s1 = ~stage1_log_s1;
  assign minus_log_s1_doubled = ~{stage1_log_s1[7:0], stage1_log_s1[8]};
  assign exponent_sum = 11'(stage1_log_s3) + 11'(minus_log_s1) + 11'(minus_log_s1_doubled);
  assign exponent_folded = 10'(exponent_sum[8:0]) + 10'(exponent_sum[10:9]);

  always_ff @(posedge clk) begin
    stage2_exponent <= exponent_folded[8:0] + 9'(exponent_folded[9]);
    stage2_log_s1 <= stage1_log_s1;
    stage2_syndrome <= stage1_syndrome;
  end

  // STAGE 3: ANTILOG
  logic [8:0] ratio;
  logic [8:0] stage3_ratio;
  logic [8:0] stage3_log_s1;
  logic [SYN_W-1:0] stage3_syndrome;

  fsync_gf_antilog u_antilog (
    .exponent (stage2_exponent),
    .value    (ratio)
  );

  always_ff @(posedge clk) begin
    stage3_ratio <= (stage2_syndrome[17:9] == '0) ? '0 : ratio;
    stage3_log_s1 <= stage2_log_s1;
    stage3_syndrome <= stage2_syndrome;
  end

  // STAGE 4: QUADRATIC Y^2 + Y = K
  logic [8:0] quadratic_k;
  logic [8:0] root;
  logic stage4_k_zero;
  logic stage4_trace;
  logic [8:0] stage4_root;
  logic [8:0] stage4_log_s1;
  logic [SYN_W-1:0] stage4_syndrome;

  assign quadratic_k = stage3_ratio ^ 9'h001;

  always_comb begin
    root = '0;
    for (int i = 0; i < 9; i++) begin
      if (quadratic_k[i]) begin
        root = root ^ HALF_TRACE[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage4_k_zero <= (quadratic_k == '0);
    stage4_trace <= ^(quadratic_k & TRACE_MASK);
    stage4_root <= root;
    stage4_log_s1 <= stage3_log_s1;
    stage4_syndrome <= stage3_syndrome;
  end

  // STAGE 5: LOGARITHMS OF THE ROOTS
  logic [8:0] log_root0;
  logic [8:0] log_root1;
  logic [8:0] stage5_log_root0;
  logic [8:0] stage5_log_root1;
  logic stage5_k_zero;
  logic stage5_trace;
  logic [8:0] stage5_log_s1;
  logic [SYN_W-1:0] stage5_syndrome;

  fsync_gf_log u_log_root0 (
    .value    (stage4_root),
    .exponent (log_root0)
  );

  fsync_gf_log u_log_root1 (
    .value    (stage4_root ^ 9'h001),
    .exponent (log_root1)
  );

  always_ff @(posedge clk) begin
    stage5_log_root0 <= log_root0;
    stage5_log_root1 <= log_root1;
    stage5_k_zero <= stage4_k_zero;
    stage5_trace <= stage4_trace;
    stage5_log_s1 <= stage4_log_s1;
    stage5_syndrome <= stage4_syndrome;
  end

  // STAGE 6: POSITIONS OF TWO ERRORS
  logic [8:0] stage6_position0;
  logic [8:0] stage6_position1;
  logic stage6_k_zero;
  logic stage6_trace;
  logic [8:0] stage6_log_s1;
  logic [SYN_W-1:0] stage6_syndrome;

  always_ff @(posedge clk) begin
    stage6_position0 <= add_exponents(stage5_log_s1, stage5_log_root0);
    stage6_position1 <= add_exponents(stage5_log_s1, stage5_log_root1);
    stage6_k_zero <= stage5_k_zero;
    stage6_trace <= stage5_trace;
    stage6_log_s1 <= stage5_log_s1;
    stage6_syndrome <= stage5_syndrome;
  end

  // STAGE 7: OUTCOME
  logic s1_zero;
  logic s3_zero;
  logic parity;
  logic lower_first;
  logic success;
  logic [1:0] count;
  logic [8:0] position0;
  logic [8:0] position1;

  assign s1_zero = (stage6_syndrome[8:0] == '0);
  assign s3_zero = (stage6_syndrome[17:9] == '0);
  assign parity = stage6_syndrome[18];
  assign lower_first = (stage6_position0 < stage6_position1);

  always_comb begin
    success = 1'b0;
    count = 2'd0;
    position0 = '0;
    position1 = '0;
    if (s1_zero) begin
      if (s3_zero) begin
        success = 1'b1;
        if (parity) begin
          count = 2'd1;
          position0 = 9'd511;
        end
      end
    end else if (stage6_k_zero) begin
      success = 1'b1;
      position0 = stage6_log_s1;
      if (parity) begin
        count = 2'd1;
      end else begin
        count = 2'd2;
        position1 = 9'd511;
      end
    end else if (!parity && !stage6_trace) begin
      success = 1'b1;
      count = 2'd2;
      position0 = lower_first ? stage6_position0 : stage6_position1;
      position1 = lower_first ? stage6_position1 : stage6_position0;
    end
  end

  always_ff @(posedge clk) begin
    out_success <= success;
    out_count <= count;
    out_position0 <= position0;
    out_position1 <= position1;
    out_syndrome <= stage6_syndrome;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], in_valid};
    end
  end

  assign out_valid = stage_valid[6];
  assign busy = |stage_valid;

endmodule
