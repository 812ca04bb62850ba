// Discrete logarithm to base alpha of a nonzero GF(2^9) element.
module fsync_gf_log
  import fsync_pkg::*;
(
  input  logic [8:0] value,
  output logic [8:0] exponent   // 0 to 510, 0 for a zero value
);

  function automatic logic [511:0][8:0] build_entries();
    logic [511:0][8:0] entries;
    logic [8:0] power;
    entries = '0;
    power = 9'h001;
    for (int e = 0; e < 511; e++) begin
      entries[power] = 9'(e);
      power = gf_mul(power, 9'h002);
    end
    return entries;
  endfunction

  localparam logic [511:0][8:0] ENTRIES = build_entries();

  assign exponent = ENTRIES[value];

endmodule
