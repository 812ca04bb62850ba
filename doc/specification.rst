Frame synchronizer specification
================================

The frame synchronizer finds the block phase of one staircase-FEC stream and
delivers its rows aligned, with a block start flag and a lock flag. Rows of 256
hard decisions arrive at 1.25 GHz (800 ps) with a valid and no
backpressure, which is 320 Gb/s, in the 1,250 MHz speed grade of release
4.0; release 3.0 is the 1,125 MHz grade (888.88 ps, 288 Gb/s) of the same
part. The search, confirmation and verdict bounds are counted in cycles and
stand at both grades. The DSP carries four copies, one per FEC
stream. The design is built in ASAP7 as the top level ``fsync_top`` and the
column slice ``fsync_slice``, which is hardened once and placed four times.

Ports, registers, packets and reset behaviour are in :doc:`interface`. The
review findings and the tests that cover them are in :doc:`design_review`.

Code conventions
----------------

The model in ``model/``, the RTL and the testbench use exactly these
definitions.

Field
  GF(2^9) with the primitive polynomial x^9 + x^4 + 1. An element is a 9-bit
  vector whose bit i is the coefficient of x^i. alpha is ``9'h002``.

Blocks and codewords
  A block is 256 rows of 256 bits. Bit c of a row is column c. For a block
  pair (B(i-1), B(i)) and index r, codeword r has 512 bits x_0 to x_511:
  x_k = B(i-1)[k][r] for k = 0 to 255 (column r of the earlier block, top row
  first) and x_(256+c) = B(i)[r][c] for c = 0 to 255 (row r of the later
  block).

Positions
  Bit x_j with j < 511 sits at polynomial position j. Bit x_511 (column 255
  of the row part) is the overall parity bit.

Syndrome
  A 19-bit vector ``{P, S3, S1}``: S1 (bits 8:0) is the sum of alpha^j over
  the set bits x_j with j < 511, S3 (bits 17:9) the sum of alpha^(3j) over
  the same bits, and P (bit 18) the XOR of all 512 bits. A codeword of the
  extended BCH(512,493) code has a zero syndrome.

Column and row vectors
  The syndrome is linear, so it splits into a column part and a row part:

  * h_col(k) = {1, alpha^(3k), alpha^k} for k = 0 to 255. Bit r of the row
    with index k of B(i-1) adds h_col(k) to the syndrome of codeword r.
  * h_row(c) = {1, alpha^(3(256+c)), alpha^(256+c)} for c = 0 to 254, and
    h_row(255) = {1, 0, 0}. Bit c of row r of B(i) adds h_row(c) to the
    syndrome of codeword r.

Encoding
  The check bits of each row are its columns 237 to 255. The model and the
  testbench compute them by solving the 19 x 19 system that these columns'
  h_row vectors form, which has full rank.

Partial row syndrome in a slice
  Slice k owns columns 64k to 64k+63. Every slice computes the same local
  partial ``L = XOR over its local columns c of h_row(c)``, c = 0 to 63, so
  one netlist serves all four placements. The top turns L into slice k's
  share by multiplying S1 by alpha^(64k) and S3 by alpha^(192k); P is kept.
  The product for slice 3, local column 63, would be {1, 1, 1} instead of
  h_row(255) = {1, 0, 0}, so the top XORs ``{0, 9'h001, 9'h001}`` into the
  combined syndrome when bit 255 of the row is set.

Decoding a syndrome
  With S1, S3 and P of a nonzero syndrome, the decoder's outcome is:

  ======================  =====  =========================================
  S1, S3                  P      outcome
  ======================  =====  =========================================
  S1 = 0, S3 = 0          1      one error at position 511
  S1 != 0, S3 = S1^3      1      one error at position log(S1)
  S1 != 0, S3 = S1^3      0      errors at log(S1) and 511
  S1 != 0, S3 != S1^3     0      two errors at the roots of
                                 x^2 + S1 x + (S3 + S1^3)/S1, if they exist
  any other                      failure
  ======================  =====  =========================================

  The roots exist when the trace of (S3 + S1^3)/S1^3 is 0. A position p < 256
  lies in the column part (row k = p of the earlier block), a position
  p >= 256 in the row part (column c = p - 256 of the later block).

Rows and phase
--------------

Valid rows are counted from the first valid row after rst_n ends, which is
row n = 0. Gaps in rx_valid do not count. A candidate phase q in 0 to 255
means that row n has the index k = (n - q) mod 256 in its block, so blocks
start at the rows with n mod 256 = q. After lock, the locked phase q is
reported and tx_block_start marks output rows whose index is 0.

Search
------

The block runs ``PHASES`` slots (a parameter in ``fsync_pkg``, 3 or 4). A slot
tests one candidate at a time in 511 rows. For candidate q it clears its
accumulators at the row with index 0, accumulates the 256 rows of that block,
and then evaluates rows 0 to 254 of the next block, one zero-syndrome verdict
a row. The row with index 255 of the second block is row 0 of candidate q - 1,
which the slot starts at once. The score of a candidate is the number of zero
verdicts, 0 to 255.

A search starts at a row n_s: the first valid row after reset; after a
restart by CONTROL, the first valid row taken at P+2 or later of the
restarting write (:doc:`interface`); after a loss or a failed confirmation,
the first taken at or after the edge before the one at which its event
enters the queue. With F = floor(256 / PHASES), slot s
starts at row n_s + s F with candidate (n_s + s F) mod 256 and tests its
candidates in descending order (mod 256): slot 0 tests 256 - (PHASES - 1) F of
them and every other slot F. The search ends with the last verdict of any
slot, at row n_end. For PHASES = 3 that is slot 0's, at n_s + 86 x 511 - 1 =
n_s + 43,945. For PHASES = 4 it is slot 3's, at n_s + 192 + 64 x 511 - 1 =
n_s + 32,895.

Each score is written to the score table at its candidate's address when the
candidate's last verdict is in, and compared with the best and runner-up
scores kept in registers. A score replaces the best only when it is strictly
higher, so of equal scores the one completed first wins; the runner-up is the
highest score of all other candidates. At the end of the search the best
candidate goes to confirmation when its score is at least THRESHOLD and
exceeds the runner-up by at least MARGIN. Otherwise the search restarts
with n_s = n_end + 16. The search-end event gives the outcome either way, and
a best score below THRESHOLD is reported as such even when the margin is also
missed.

Confirmation
------------

For the chosen phase q, B(a) is the first block of phase q whose row 0 has
n >= n_end + 16; B(b) and B(c) follow it.

* During B(a) slot 0 clears and accumulates.
* During B(b) slot 0 evaluates all 256 rows. Each row's full syndrome
  (row syndrome XOR accumulator) is the R syndrome of that row and is written
  to the R syndrome files. Slot 1 clears and accumulates B(b).
* During B(c) slot 1 absorbs each row's syndrome into its accumulator of the
  same index, so it ends holding the 256 C syndromes, one per column of B(b).
  Iteration R1 runs as soon as all R syndromes are written.
* C1, R2 and C2 follow, each pass one codeword a cycle. Each pass starts only
  when every correction of the pass before it has landed.

R word r is codeword r of pair (a, b). C word c is codeword c of pair (b, c).
An error that an R word finds in its row part, at column c, is a bit of B(b):
it clears the R word and XORs h_col(r) into C syndrome c. An error that a C
word finds in its column part, at row k, is a bit of B(b): it clears the C
word and XORs h_row(c) into R syndrome k. Errors in B(a) or B(c) change their
own word only. A word that decodes successfully ends with a zero syndrome. A
word that fails keeps its syndrome.

The R syndromes are kept as two XOR shares, one in each 128x64 register file,
two rows a word (row 2w in bits 31:0 of word w, row 2w+1 in bits 63:32, bits
18:0 of each half used). An R syndrome is the XOR of its two shares. A C
word's first correction (its lower position) goes to the share in file 0, its
second to file 1, so each file takes at most one read-modify-write a cycle.
An R pass reads both shares and writes the result back into file 0 with the
file 1 share cleared.

The confirmation counts failures: the nonzero words that fail to decode in R2
and in C2. With at most CONFIRM_LIMIT failures, lock is declared; otherwise
the confirmation-failed event is sent and the search restarts (Search gives
its first row).

At full rate confirmation takes at most 16 + 255 rows of wait, 768 rows of
blocks and 3 x 256 cycles of passes plus pipelines, which is within 2,048
cycles of the search-end event. The lock event or the confirmation-failed
event enters the queue 827 to 848 edges after the edge that takes the last
row of B(c): C1 starts 11 edges after it, or when R1 has drained (22 edges
at full rate), each pass issues 256 words, an R pass drains in 12 edges and
a C pass in 17, each 2 (R) or 3 (C) edges more when its last word makes a
correction, and the event follows C2's drain by 2.

Lock and loss
-------------

Lock is declared at the end of C2, and tx_lock rises. Let n_lock be the
count of valid rows taken up to and including the first edge at which
tx_lock is high. From the first block of phase q whose row 0 has
n >= n_lock + 16,
slots 0 and 1 alternate: slot 0 accumulates block j and evaluates block j+1,
slot 1 accumulates block j+1 and evaluates block j+2, and so on, so every
block pair is scored over its rows 0 to 254. A pair score below
LOSS_THRESHOLD is low. LOSS_COUNT consecutive low pairs declare loss of lock:
tx_lock is first sampled low, and the loss event enters the queue, at W+11
of the pair that declares it (:doc:`interface`), and the search restarts
(Search gives its first row). tx_lock is high exactly while the block is
locked.

Output
------

Rows are written into a window of 1,024 rows (row n at address n mod 1024)
and read back at a delay of D = 512 rows. For every valid input row n >= 512,
row n - 512 leaves on tx_data with tx_valid eight cycles after row n was at
the rx ports. Rows leave whether or not the block is locked. tx_block_start
is high with an output row whose index in the locked phase is 0, and only
while tx_lock is high. The read bank (address bits 9:8) always differs from
the bank being written, since 256 <= D <= 768.

Partition and verdict pipeline
------------------------------

Slice k holds columns 64k to 64k+63: a quarter of the window in four
256x64 SRAMs (one per bank), its local partial row syndrome, and
PHASES x 64 column accumulators of 19 bits. Slot 1's accumulators also take
the absorb and the two correction ports.

The verdict for a row forms within 10 cycles of the row entering. Cycle 0 is
the row at the rx ports:

=====  ============================  ===============================================
cycle  place                         stage
=====  ============================  ===============================================
1      top, west end                 rx port registers
2      top, spine                    fan-out register beside each slice's pins
3      slice                         port register: window write, accumulator update,
                                     each slot's accumulator word read
4      slice                         partial syndrome registered at the slice pins
5      top, spine centre             four partials scaled, combined and registered
6      slice                         broadcast syndrome at the port register
7      slice                         word XOR broadcast, zero test, verdict registered
=====  ============================  ===============================================

Three cycles are in reserve. The accumulator word for row r is read at cycle
3, before the next row can write the array, and travels with the row to the
zero test, so a slot hands over to its next candidate one row after row 254.

Slice ports
~~~~~~~~~~~

All slice inputs are registered at the slice's edge and all outputs come
from registers. Times are in clock edges after the edge E that registers the
inputs.

==================  =====  ==========  ==============================================
port                dir    width       meaning
==================  =====  ==========  ==============================================
clk                 in     1
rst_n               in     1           synchronous reset, already registered by the top
test_mode           in     1           held at 1 in scan shift
scan_en             in     1           scan enable, timed in shift (doc/budgets.rst)
scan_in             in     2           scan chain inputs
scan_out            out    2           scan chain outputs (0 until chains are stitched)
in_valid            in     1           a row is present: write it to the window
in_data             in     64          the slice's 64 columns of the row
in_wr_addr          in     10          window address of the row
in_rd_en            in     1           read the window
in_rd_addr          in     10          window read address (never in the bank written)
in_clear            in     PHASES      slot s restarts: acc[c] = in_data[c] ? h_s : 0
in_accum            in     PHASES      slot s accumulates: acc[c] ^= in_data[c] ? h_s : 0
in_h                in     19 PHASES   h_col of slot s's row index, slot s at bits 19s+18:19s
in_eval             in     PHASES      slot s's zero test counts (this slice owns the column)
in_col              in     6 PHASES    local column read by slot s (and absorbed for slot 1)
in_absorb           in     1           slot 1: acc[in_col of slot 1] ^= the broadcast at E+3
in_syn_en           in     1           out_syn carries a word
in_syn_slot         in     2           which slot's word
in_syn_xor          in     1           XOR the broadcast into it
in_bcast            in     19          broadcast row syndrome of the row registered 3 edges earlier
in_corr_valid       in     2           correction ports into slot 1
in_corr_col         in     12          local column of each port (port i at 6i+5:6i)
in_corr_mask        in     38          19-bit mask of each port
out_partial         out    19          local partial syndrome L, at E+1
out_verdict         out    PHASES      in_eval & (word XOR in_bcast == 0), at E+4
out_syn             out    19          word XOR (in_syn_xor ? in_bcast : 0), at E+4, else 0
out_rd_data         out    64          window row read, at E+2
==================  =====  ==========  ==============================================

Corrections apply to slot 1 at once, in any number and order, so two ports,
an absorb and an accumulate on one word in one cycle all take effect.

Window memory protocol
~~~~~~~~~~~~~~~~~~~~~~

Bank b of the slice's window is the SRAM behind wrapper ``g_bank[b]`` of
``u_window``. Its pins are sampled at each clock edge, and the protocol is
stated at those edges, counted from the edge E at which the slice takes its
inputs:

* A row taken with in_valid at E is written at E+1 into bank
  in_wr_addr[9:8] at address in_wr_addr[7:0] with in_data. At that edge the
  bank has ce_in and we_in at 1.
* A read taken with in_rd_en at E is made at E+1 from bank in_rd_addr[9:8]
  at address in_rd_addr[7:0], with ce_in at 1 and we_in at 0. The row is at
  out_rd_data from E+2 until the row of the next read replaces it.
* A bank that is neither written nor read at an edge has ce_in and we_in at
  0. Its address and data pins are then free, as is the data of a read.
* The top never reads and writes one bank at one edge, so a bank being read
  is never written.

Slice outputs in and after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let R be the first edge at which the slice samples rst_n low and E the first
edge at which it samples rst_n high again. The reset lasts at least four
edges, so R+2 comes before E.

* No bank is written or read at the edges R+1 to E.
* out_verdict and out_syn are 0 from R+2 to E+3. After that, each bit of
  out_verdict can be 1 only four edges after an edge from E on that took the
  slot's in_eval, and out_syn can be nonzero only four edges after an edge
  from E on that took in_syn_en.
* out_rd_data holds its value from R+2 until two edges after the first read
  taken from E on.
* out_partial shows the partial syndrome of the in_data taken at the edge
  before, in reset too.
* scan_out shows the last register of each chain and has no value of its own
  in func mode.

Clocks, resets and modes
------------------------

=========== =========================================== ============
clock       source                                      period
=========== =========================================== ============
clk         port clk                                    800 ps (func), 5 ns (shift)
sensor_clk  clk through a clock gate open one cycle     6,400 ps
            in eight
=========== =========================================== ============

sensor_clk keeps clk's edges, so every path between the two is a
single-cycle path of clk. There are no asynchronous clocks. The divider
belongs to the clk domain and is reset by rst_n only. Every clock gate's test
enable is scan_en, so the gates stay open while scan_en is high and the shift
clock reaches every register with both edges. In shift, sensor_clk is
therefore clk itself. Modes: func holds test_mode and scan_en at 0. Shift
runs clk at 5 ns and holds test_mode at 1, while scan_en is timed from its
port with the south edge's budget, so that its tree is timed at every scan
flop and clock gate, for the shift edges and for the capture edge after its
fall.

Each memory's clock pin takes clk through a clock gate of its own, which
passes an edge only where the memory is accessed at it: a window bank where
it is written or read, the score table where it is written or read, and each
register file's read and write clocks where that port is enabled. A memory
does nothing at an edge whose access enable is low, and holds its read data,
so the gates change nothing at the ports; they keep the macros' clock power
to the cycles that use them. Their enables are the memories' own access
enables, and their test enable is scan_en, as for every other gate.

Both resets are active low and synchronous. Port input registers take the
raw rst_n, so a transfer in the first cycle after reset is taken. Every stage
behind them gets the reset delayed like its data, so the first row after
reset is row 0 everywhere. There is no asynchronous reset in the design.
