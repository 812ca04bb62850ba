Interface
=========

Everything here is seen at the ports of ``fsync_top``. All signals are
synchronous to the rising edge of clk. A port sample means the value at a
rising edge.

Ports
-----

=================  ====  =====  ====================================================
port               dir   width  function
=================  ====  =====  ====================================================
clk                in    1      core clock, 1.125 GHz
rst_n              in    1      reset of the clk domain, active low, synchronous
sensor_rst_n       in    1      reset of the sensor interface, active low, synchronous
test_mode          in    1      0 in operation, 1 in scan shift
scan_en            in    1      scan shift enable
scan_in            in    8      scan chain inputs
scan_out           out   8      scan chain outputs
rx_data            in    256    hard decisions of one row, bit c is column c
rx_valid           in    1      rx_data holds a row
tx_data            out   256    delayed row
tx_valid           out   1      tx_data holds a row
tx_block_start     out   1      the row is row 0 of a block of the locked phase
tx_lock            out   1      the block is locked
cfg_in_data        in    32     request beat
cfg_in_valid       in    1      request beat present
cfg_in_ready       out   1      request beat taken when valid and ready
cfg_out_data       out   32     response or event beat
cfg_out_valid      out   1      response or event beat present
cfg_out_ready      in    1      response or event beat taken when valid and ready
=================  ====  =====  ====================================================

Rows
----

rx has no backpressure: a row is taken at every edge with rx_valid high.
Output row n - 512 leaves with tx_valid eight cycles after input row n, so
tx_valid copies rx_valid with a delay of eight cycles once 512 rows are in.
tx_data equals the input row exactly. tx_block_start is high only with
tx_valid and tx_lock. tx_lock rises when lock is declared and falls on loss
of lock, on a restart and in reset.

Configuration packets
---------------------

Requests on cfg_in are one header beat, followed by one data beat for a
write. Responses and events on cfg_out are always two beats, a header and a
data beat. Beats of one packet need not be in consecutive cycles.

====================  ==========  ============================================
beat                  bits        content
====================  ==========  ============================================
request header        31:30       2'b01 read, 2'b10 write; 2'b00 and 2'b11 are
                                  taken as a read
                      29:16       ignored
                      15:0        register address
request data          31:0        value to write
response header       31:30       2'b01 read response, 2'b10 write response
                      29:16       0
                      15:0        register address of the request
response data         31:0        read: the register's value; write: the
                                  register's value after the write
event header          31:30       2'b11
                      27:24       event code
                      other       0
event data            31:0        see the event table
====================  ==========  ============================================

Responses leave in request order. An event packet goes out between two
packets, never inside one. With cfg_out_ready held high, a read response's
header leaves at most 8 cycles after the request's header was taken.

Registers
---------

Addresses are word addresses. Writes to read-only registers and to unused
addresses change nothing; reads of unused addresses return 0.

===========  ===============  ====  ==========  =========================================
address      name             type  reset       fields
===========  ===============  ====  ==========  =========================================
0x000        ID               RO    0x46530001  design identifier
0x001        CONTROL          RW    0x0         bit 0 written 1: restart the search at the
                                                next valid row (reads back 0)
0x002        STATUS           RO    0x0         1:0 state (0 search, 1 confirm, 2 locked),
                                                15:8 chosen or locked phase,
                                                23:16 best score of the last search,
                                                31:24 searches ended since reset (mod 256)
0x003        THRESHOLD        RW    16          7:0 least best score that is confirmed
0x004        MARGIN           RW    8           7:0 least best minus runner-up
0x005        CONFIRM_LIMIT    RW    64          9:0 most confirmation failures for lock
0x006        LOSS_THRESHOLD   RW    8           7:0 a pair score below it is low
0x007        LOSS_COUNT       RW    4           7:0 consecutive low pairs for loss (0 acts as 1)
0x008        SENSOR_CONTROL   RW    0x0         write: bit 0 start, 7:4 mode;
                                                read: 1 busy, 2 in reset, 7:4 mode;
                                                write response bit 31: start refused
0x009        SENSOR_RESULT    RO    0x0         9:0 temperature, 17:10 droop,
                                                31 new result (cleared by this read)
0x100-0x1FF  SCORE            RO    none        7:0 score of candidate (address - 0x100)
                                                in the last search that tested it
===========  ===============  ====  ==========  =========================================

Settings take effect at the next decision that uses them.

Events
------

====  ======================  ================================================
code  event                   data beat
====  ======================  ================================================
1     search end              7:0 best candidate, 15:8 best score,
                              23:16 runner-up score, 25:24 outcome
                              (0 confirm, 1 below THRESHOLD, 2 below MARGIN)
2     lock                    7:0 phase, 25:16 failures
3     confirmation failed     7:0 phase, 25:16 failures
4     loss of lock            7:0 phase
====  ======================  ================================================

The search-end event's header is offered on cfg_out at most 8 cycles after
the last verdict of the search is formed, when cfg_out is idle.

Sensor
------

A write of SENSOR_CONTROL with bit 0 set starts a conversion with the given
mode, unless the sensor interface is busy or in reset; then the start is
refused and bit 31 of the write response is set. The start reaches the
sensor at the next sensor_clk edge. The result (10-bit temperature, 8-bit
droop) arrives with the sensor's valid and is held in SENSOR_RESULT with
bit 31 set until it is read. The sensor interface is busy from an accepted
start until its result is in.

Resets
------

=============  ===========  =========================================================
reset          least length what it does alone
=============  ===========  =========================================================
rst_n          4 cycles     resets the clk domain: search restarts at row 0, registers
                            return to their reset values, pending requests, responses and
                            events are dropped, tx_valid, tx_lock and tx_block_start
                            fall, cfg_in_ready and cfg_out_valid are low. The sensor_clk
                            gate stays closed and restarts with a full eight-cycle
                            period. The sensor interface stays in reset for 64 cycles
                            after rst_n ends, so a conversion frozen by the reset
                            drains and its result is dropped.
sensor_rst_n   64 cycles    resets the sensor interface only: a conversion in flight is
                            dropped, SENSOR_RESULT reads 0, starts are refused while it
                            lasts. Rows, lock and packets go on.
=============  ===========  =========================================================

Reset acts at the first edge at which rst_n is sampled low. A request beat
offered at that edge is dropped with everything pending, even though
cfg_in_ready, which comes from a register, is still high in that cycle. From
the next edge on, cfg_in_ready is low. No port accepts a transfer while the
logic behind it is in reset. Let E be
the first edge at which rst_n is sampled high after a reset. A row with
rx_valid at E is row 0. cfg_in_ready comes from a register, so it is still
low at E and rises just after it. A request held from E on is therefore
taken at the edge after E, the first at which the port is out of reset.

Shared resources
----------------

Score table
  The scheduler writes a score when a candidate ends; a configuration read
  of SCORE waits while the scheduler writes. A read in the cycle of a write to
  the same address returns the new score.

Syndrome words
  Corrections and absorbs to one accumulator word in one cycle all take
  effect, in any order, because they are XORs. Read-modify-writes of one R
  share in consecutive cycles see each other through a bypass. The outcome
  is the same in every order.

Window
  Reads and writes are never in one bank in one cycle.

Sensor transfers
  A start crosses from clk to sensor_clk as a request held until the
  sensor_clk edge takes it; a result crosses back at the sensor_clk edge that
  captures it. A request and a sensor reset in one cycle: the reset wins and
  the start is refused.
