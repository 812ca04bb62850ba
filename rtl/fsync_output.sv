// Window read at the output delay and the tx port registers.
module fsync_output
  import fsync_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,           // raw reset pin, for the port registers
  input  logic         test_enable,

  // ROW STREAM AND LOCK STATE
  input  logic         row_valid,
  input  logic [9:0]   row_count,
  input  logic [7:0]   phase,
  input  logic         locked,

  // WINDOW READ TOWARDS THE FAN-OUT REGISTERS
  output logic         read_enable,
  output logic [9:0]   read_address,

  // SLICE READ DATA, SLICE k AT BITS 64k+63:64k
  input  logic [255:0] slice_rd_data,

  // TX PORTS
  output logic [255:0] tx_data,
  output logic         tx_valid,
  output logic         tx_block_start,
  output logic         tx_lock
);

  // The read leaves two cycles after the row's fan-out stage, so the read data of
  // the slices lands straight in the tx port registers eight cycles after rx.
  localparam int ValidDepth = 6;

  // WINDOW FILL
  logic primed;                           // WINDOW_DELAY rows are in the window

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= 1'b0;
    end else if (row_valid && (row_count == 10'(WINDOW_DELAY - 1))) begin
      primed <= 1'b1;
    end
  end

  // READ CONTROL
  logic       read_issue;
  logic       read_enable_d1;
  logic [9:0] read_address_d1;

  assign read_issue = row_valid && primed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_d1 <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      read_enable_d1 <= read_issue;
      read_enable <= read_enable_d1;
    end
  end

  always_ff @(posedge clk) begin
    read_address_d1 <= row_count - 10'(WINDOW_DELAY);
    read_address <= read_address_d1;
  end

  // OUTPUT ROW FLAGS
  logic [ValidDepth-1:0] out_valid;
  logic [ValidDepth-1:0] out_block_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= {out_valid[ValidDepth-2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    out_block_start <= {out_block_start[ValidDepth-2:0], row_count[7:0] == phase};
  end

  // TX PORT REGISTERS
  logic load_clk;

  fsync_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (out_valid[ValidDepth-1]),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    tx_data <= slice_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      tx_valid <= 1'b0;
      tx_block_start <= 1'b0;
      tx_lock <= 1'b0;
    end else begin
      tx_valid <= out_valid[ValidDepth-1];
      tx_block_start <= out_valid[ValidDepth-1] && out_block_start[ValidDepth-1] && locked;
      tx_lock <= locked;
    end
  end

endmodule
