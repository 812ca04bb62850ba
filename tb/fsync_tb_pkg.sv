package fsync_tb_pkg;

  typedef logic [255:0] row_t;
  typedef logic [18:0] syn_t;
  typedef logic [18:0][255:0] planes_t;   // bit plane j holds syndrome bit j of every column

  // DECODER OUTCOMES
  typedef struct packed {
    logic       ok;
    logic [1:0] count;
    logic [9:0] first;
    logic [9:0] second;
  } decode_t;

  // GF(2^9) AND CODE TABLES
  logic [8:0] gf_exp [1022];
  int         gf_log [512];
  syn_t       h_col [256];
  syn_t       h_row [256];
  syn_t       byte_syndrome [32][256];
  syn_t       solve_column [19];          // check bits 237..255 that cancel one syndrome bit
  int         quad_root [512];            // y with y^2 + y = v, or -1

  function automatic logic [8:0] gf_mul(input logic [8:0] a, input logic [8:0] b);
    if (a == 9'd0 || b == 9'd0) begin
      return 9'd0;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [8:0] gf_inv(input logic [8:0] a);
    return gf_exp[(511 - gf_log[a]) % 511];
  endfunction

  function automatic logic [8:0] alpha(input int e);
    return gf_exp[e % 511];
  endfunction

  // Returns 0 when the 19 check columns do not form a full-rank system.
  function automatic bit code_init();
    logic [8:0] value;
    logic [19:0] matrix [19];
    logic [18:0] inverse [19];
    int pivot;

    // Field
    value = 9'h001;
    for (int i = 0; i < 511; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 511] = value;
      gf_log[value] = i;
      value = {value[7:0], 1'b0} ^ (value[8] ? 9'h011 : 9'h000);
    end
    gf_log[0] = -1;

    // Column and row vectors
    for (int k = 0; k < 256; k++) begin
      h_col[k] = {1'b1, alpha(3 * k), alpha(k)};
      h_row[k] = (k == 255) ? {1'b1, 18'd0} : {1'b1, alpha(3 * (256 + k)), alpha(256 + k)};
    end
    for (int b = 0; b < 32; b++) begin
      for (int v = 0; v < 256; v++) begin
        syn_t sum;
        sum = '0;
        for (int i = 0; i < 8; i++) begin
          if (v[i]) begin
            sum = sum ^ h_row[8 * b + i];
          end
        end
        byte_syndrome[b][v] = sum;
      end
    end

    // Check bit solve by Gauss-Jordan elimination on [M | I]
    for (int j = 0; j < 19; j++) begin
      for (int i = 0; i < 19; i++) begin
        matrix[j][i] = h_row[237 + i][j];
      end
      matrix[j][19] = 1'b0;
      inverse[j] = 19'(1) << j;
    end
    for (int c = 0; c < 19; c++) begin
      pivot = -1;
      for (int r = c; r < 19; r++) begin
        if (pivot < 0 && matrix[r][c]) begin
          pivot = r;
        end
      end
      if (pivot < 0) begin
        return 1'b0;
      end
      if (pivot != c) begin
        logic [19:0] swap_row;
        logic [18:0] swap_inverse;
        swap_row = matrix[c];
        matrix[c] = matrix[pivot];
        matrix[pivot] = swap_row;
        swap_inverse = inverse[c];
        inverse[c] = inverse[pivot];
        inverse[pivot] = swap_inverse;
      end
      for (int r = 0; r < 19; r++) begin
        if (r != c && matrix[r][c]) begin
          matrix[r] = matrix[r] ^ matrix[c];
          inverse[r] = inverse[r] ^ inverse[c];
        end
      end
    end
    // Row i of the inverse gives check bit i as a parity of the target syndrome.
    for (int j = 0; j < 19; j++) begin
      solve_column[j] = '0;
      for (int i = 0; i < 19; i++) begin
        solve_column[j][i] = inverse[i][j];
      end
    end

    // Quadratic roots
    for (int v = 0; v < 512; v++) begin
      quad_root[v] = -1;
    end
    for (int y = 0; y < 512; y++) begin
      logic [8:0] image;
      image = gf_mul(9'(y), 9'(y)) ^ 9'(y);
      if (quad_root[image] < 0) begin
        quad_root[image] = y;
      end
    end

    return 1'b1;
  endfunction

  // ROW SYNDROMES
  function automatic syn_t row_syndrome(input row_t row);
    syn_t sum;
    sum = '0;
    for (int b = 0; b < 32; b++) begin
      sum = sum ^ byte_syndrome[b][row[8 * b +: 8]];
    end
    return sum;
  endfunction

  function automatic syn_t row_syndrome_slow(input row_t row);
    syn_t sum;
    sum = '0;
    for (int c = 0; c < 256; c++) begin
      if (row[c]) begin
        sum = sum ^ h_row[c];
      end
    end
    return sum;
  endfunction

  // Check bits for a row whose data part and column part are given.
  function automatic row_t encode_row(input row_t data, input syn_t column_part);
    syn_t target;
    syn_t check;
    row_t row;
    row = data;
    row[255:237] = '0;
    target = row_syndrome(row) ^ column_part;
    check = '0;
    for (int j = 0; j < 19; j++) begin
      if (target[j]) begin
        check = check ^ solve_column[j];
      end
    end
    row[255:237] = check;
    return row;
  endfunction

  // DECODER
  function automatic decode_t decode(input syn_t syndrome);
    decode_t result;
    logic [8:0] s1;
    logic [8:0] s3;
    logic parity;
    logic [8:0] cube;
    s1 = syndrome[8:0];
    s3 = syndrome[17:9];
    parity = syndrome[18];
    result = '0;
    if (syndrome == '0) begin
      result.ok = 1'b1;
      return result;
    end
    if (s1 == 9'd0) begin
      if (s3 == 9'd0 && parity) begin
        result.ok = 1'b1;
        result.count = 2'd1;
        result.first = 10'd511;
      end
      return result;
    end
    cube = gf_mul(s1, gf_mul(s1, s1));
    if (s3 == cube) begin
      result.ok = 1'b1;
      result.first = 10'(gf_log[s1]);
      if (parity) begin
        result.count = 2'd1;
      end else begin
        result.count = 2'd2;
        result.second = 10'd511;
      end
      return result;
    end
    if (!parity) begin
      logic [8:0] constant;
      logic [8:0] scaled;
      int root;
      constant = gf_mul(s3 ^ cube, gf_inv(s1));
      scaled = gf_mul(constant, gf_inv(gf_mul(s1, s1)));
      root = quad_root[scaled];
      if (root >= 0) begin
        int first;
        int second;
        first = gf_log[gf_mul(s1, 9'(root))];
        second = gf_log[gf_mul(s1, 9'(root) ^ 9'd1)];
        result.ok = 1'b1;
        result.count = 2'd2;
        result.first = 10'((first < second) ? first : second);
        result.second = 10'((first < second) ? second : first);
      end
    end
    return result;
  endfunction

  function automatic int mod256(input int value);
    return int'(((value % 256) + 256) % 256);
  endfunction

endpackage
