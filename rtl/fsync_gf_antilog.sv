// Power of alpha for an exponent in ones' complement form.
module fsync_gf_antilog
  import fsync_pkg::*;
(
  input  logic [8:0] exponent,   // 511 is a second code of 0
  output logic [8:0] value
);

  function automatic logic [511:0][8:0] build_entries();
    logic [511:0][8:0] entries;
    logic [8:0] power;
    power = 9'h001;
    for (int e = 0; e < 511; e++) begin
      entries[e] = power;
      power = gf_mul(power, 9'h002);
    end
    entries[511] = 9'h001;
    return entries;
  endfunction

  localparam logic [511:0][8:0] ENTRIES = build_entries();

  assign value = ENTRIES[exponent];

endmodule
