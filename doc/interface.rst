Interface
=========

Everything here is seen at the ports of ``fsync_top``. All signals are
synchronous to the rising edge of clk. A port sample means the value at a
rising edge.

This page describes release 5.0, whose ports and function are release
2.1's. Release 1.1 added the sensor event (SENSOR_CONTROL bit 8 and event
code 5) and STATUS bit 2. Release 2.1 added SENSOR_RESULT bit 30 (overrun)
and CONTROL bit 1 (clear the search count). Everything else is as in
release 1.0.

Besides P (Registers), T (Search count) and E (Resets), edges are named
as follows. L is the first edge that samples tx_lock high, and F the first
that samples it low after a lock. N is the edge at which the lock
event or the confirmation-failed event enters the queue, so N = L for a
lock. W is the edge that takes row 254 of a candidate's second block, its
last verdict row (:doc:`specification`, Search), or of the later block of a
pair scored while locked.

Ports
-----

=================  ====  =====  ====================================================
port               dir   width  function
=================  ====  =====  ====================================================
clk                in    1      core clock, 1.25 GHz (1.125 GHz in release 3.0)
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
of lock, on a restart and in reset. A restart by CONTROL forms no loss
event, and tx_lock is first sampled low at P+4.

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
                                  register's value after the write, and for
                                  a read-only register the value that a read
                                  with the same P returns, without the
                                  read's clearing
event header          31:30       2'b11
                      27:24       event code
                      other       0
event data            31:0        see the event table
====================  ==========  ============================================

Responses leave in request order. An event packet goes out between two
packets, never inside one. With cfg_out_ready held high, a read response's
header leaves at most 8 cycles after the request's header was taken.

Each beat is offered for one cycle. A beat that is not taken at the edge
after its offer begins is offered again from the edge after that, so
cfg_out_valid is high in at most every second cycle. The data beat is
offered from the edge after the one that takes the header, and a SCORE
response's data beat not before P+7, or P+8 when P is W+7 of a score write.
A beat offered before the first edge that samples rst_n low can still be
taken at that edge.

Registers
---------

Addresses are word addresses. Writes to read-only registers and to unused
addresses change nothing; reads of unused addresses return 0. Register
bits that the table does not list read 0 and are ignored by writes, and
software writes them as 0. Before release 2.1, CONTROL bit 1 was such a
bit, so software that wrote stray ones to CONTROL now also clears the
search count.

===========  ===============  ====  ==========  =========================================
address      name             type  reset       fields
===========  ===============  ====  ==========  =========================================
0x000        ID               RO    0x46530001  design identifier (the same in every
                                                release)
0x001        CONTROL          RW    0x0         bit 0 written 1: restart the search at the
                                                next valid row;
                                                bit 1 written 1 (since 2.1): clear STATUS
                                                bits 31:24;
                                                reads back 0
0x002        STATUS           RO    0x0         1:0 state (0 search, 1 confirm, 2 locked),
                                                2 event lost (since 1.1, cleared by this
                                                read),
                                                15:8 chosen or locked phase,
                                                23:16 best score of the last search,
                                                31:24 searches ended since reset or the
                                                last clear by CONTROL bit 1 (mod 256)
0x003        THRESHOLD        RW    16          7:0 least best score that is confirmed
0x004        MARGIN           RW    8           7:0 least best minus runner-up
0x005        CONFIRM_LIMIT    RW    64          9:0 most confirmation failures for lock
0x006        LOSS_THRESHOLD   RW    8           7:0 a pair score below it is low
0x007        LOSS_COUNT       RW    4           7:0 consecutive low pairs for loss (0 acts as 1)
0x008        SENSOR_CONTROL   RW    0x0         write: bit 0 start, 7:4 mode,
                                                8 event enable (since 1.1);
                                                read: 1 busy, 2 in reset, 7:4 mode,
                                                8 event enable;
                                                write response bit 31: start refused
0x009        SENSOR_RESULT    RO    0x0         9:0 temperature, 17:10 droop,
                                                30 overrun (since 2.1, cleared by this
                                                read),
                                                31 new result (cleared by this read)
0x100-0x1FF  SCORE            RO    none        7:0 score of candidate (address - 0x100)
                                                in the last search that tested it
===========  ===============  ====  ==========  =========================================

Settings take effect at the next decision that uses them:

* a search end uses THRESHOLD and MARGIN as written with P up to T-4 (a
  write with P = T-3 is not used);
* a confirmation uses CONFIRM_LIMIT as written with P up to N-5;
* a pair scored while locked uses LOSS_THRESHOLD and LOSS_COUNT as written
  with P up to W+7 of that pair.

Let P be the edge at which cfg_in takes a request's last beat. A write
changes its register at P+1. A read of a register other than SCORE returns
it as it stands between P and P+1, and a bit that the read clears is
cleared at P+1. STATUS bits 1:0, 15:8 and 23:16 pass a register on their
way. They take a search's outcome for P from T-1, with the count. The state
reads 2 exactly when edge P samples tx_lock high, and reads 0 from N of a
confirmation-failed event. SENSOR_CONTROL bits 1 and 2 pass a register on
their way, so a read shows the interface as it stood between P-1 and P.
SCORE reads follow the score table's rule (see Shared resources).

One request is open at a time. After P, cfg_in_ready stays low until the
edge after the one at which cfg_out takes the request's response data beat,
and rises at that edge. It also rises at E and at the edge after the one
that takes a write's header. While the port waits for a beat, it is high in
every second cycle, never in two in a row.

Search count
~~~~~~~~~~~~

STATUS bits 31:24 count the searches that ended since reset or since the
last clear, modulo 256. Let T be the edge for which a search's search-end
event is formed: the event enters the queue at T, or is dropped at T and
sets STATUS bit 2 when no entry is free. A search counts either way, from
T-1: a read with P at T-1 or later includes it. A write of CONTROL with
bit 1 set clears the count at P+1. A search whose T is P+3 of the clearing
write or earlier is not counted after the clear, and one whose T is P+4 or
later is. A read with P from P+1 of the write on therefore returns 0 until
the first search with T at P+4 or later counts. The clear changes no
search-end event. rst_n clears the count.

A restart by CONTROL bit 0 ends the search in progress. A search whose T is
P+3 of the restarting write or earlier still ends with its event and
counts. One whose T would be P+4 or later forms no event, is not counted
and leaves STATUS bits 23:16 as they were. After a write with bits 0 and 1
both set, STATUS bits 31:24 therefore read 0 until the restarted search
ends.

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
5     sensor result           9:0 temperature, 17:10 droop, the values
      (since 1.1)             that SENSOR_RESULT takes with the result
====  ======================  ================================================

Bits of a data beat that the table does not list are 0.

Events 1 to 4 come from the lock control, at most one a cycle. Event 5
comes from the sensor interface (see Sensor). Both kinds can be formed in
one cycle. The search-end event enters the queue 12 edges after the edge
that takes row n_end, the lock event at the first edge that samples tx_lock
high and the loss event at the first edge that samples it low.

Event queue
~~~~~~~~~~~

Events wait in a queue of four entries and leave in the order in which they
entered it, one packet each. At every edge the queue takes the events formed
for that edge, the lock-control event ahead of the sensor event, while it
has a free entry. An entry is free again at the edge that takes the data beat
of the event packet that held it. An event that finds no free entry is
dropped and sets STATUS bit 2. Let D be the edge at which cfg_out takes an
event packet's data beat. Its entry is free for the events that enter at
D+1 and later, so an event entering at D+1 finds it free:

=================  ========================================================
free entries       outcome for a lock-control and a sensor event together
=================  ========================================================
two or more        both enter, the lock-control event first
one                the lock-control event enters, the sensor event is
                   dropped, STATUS bit 2 is set
none               both are dropped, STATUS bit 2 is set
=================  ========================================================

STATUS bit 2 stays set until a read of STATUS clears it. A drop at the edge
at which a read clears the bit leaves it set, and the next read returns it.

Responses never enter the queue, and outside rst_n they are never dropped.
A packet is in progress from the edge at which cfg_out_valid first rises
with its header up to and including the edge after the one that takes its
data beat (D+1). At an edge C with no packet in progress, cfg_out starts the
next packet. cfg_out_valid rises with its header at C, so the header can be
taken at C+1 at the earliest, and the next packet can start at D+2:

* the waiting response, if one waited before C;
* otherwise the oldest event that entered the queue before C.

A response waits from P+1, or from P+7 for a write of SENSOR_CONTROL whose
start is passed to the sensor interface (see Sensor). An event packet in
progress is finished first, so at most one event packet comes between a
request and its response, and responses keep their order. An event enters
the queue at the edge for which it is formed. With no packet in progress and
no response waiting, an event that enters at T starts at T+1 and can be
taken at T+2 at the earliest, so the edge at which any event enters can be
seen at the ports.

The search-end event's header is offered on cfg_out at most 8 cycles after
the last verdict of the search is formed, when no packet is in progress, no
response waits and the queue is empty at that verdict. Each packet ahead of
it adds the cycles that it takes on cfg_out.

Sensor
------

A write of SENSOR_CONTROL with bit 0 set starts a conversion with the given
mode, unless the sensor interface is busy or in reset; then the start is
refused and bit 31 of the write response is set. The start reaches the
sensor at the next sensor_clk edge. The result (10-bit temperature, 8-bit
droop) arrives with the sensor's valid and is held in SENSOR_RESULT with
bit 31 set until it is read. The sensor interface is busy from an accepted
start until its result is in. It takes the sensor's valid only while a
conversion of its own is open, so a valid left over from a conversion that
a reset dropped is ignored.

The sensor raises valid six sensor_clk periods after the edge that takes
its start. Let E be the first edge that samples rst_n high after a reset and
P the edge that takes the start's data beat. At the ports:

==========================================  ==================================
step                                        edge
==========================================  ==================================
sensor_clk rises                            E+9+8m, for m = 0, 1, 2 ...
start refused at once                       the interface is busy after P-1
                                            (a read with this P shows bit 1)
otherwise the start is passed on and        taken unless the interface is in
judged by the interface                     reset after P+2
write response of a start passed on         waits from P+7; bits 1 and 2
                                            show the interface after P+5,
                                            and bit 31 is set unless it is
                                            busy then
write response, no start passed on          bits 1 and 2 as a read with the
                                            same P returns them
start reaches the sensor (A)                first sensor_clk edge at or after
                                            P+4
sensor's valid sampled (S)                  A+64
SENSOR_RESULT takes the result (R)          S+3
busy                                        after P+3 to after R-3
==========================================  ==================================

A start whose P is R-1 of the previous conversion or later is therefore
not refused for busy. A conversion uses the mode written with its start, and
a later write of the mode applies to later starts. A result taken at the edge at which a read of
SENSOR_RESULT clears bit 31 (P+1 of that read) leaves bit 31 set, and the
read returns the value before it.

SENSOR_RESULT bit 30 (overrun, since 2.1) tells that a result was lost
unread. A result taken at an edge at which bit 31 is set, that is, while
the previous result has not been read, replaces it and sets bit 30. A read
of SENSOR_RESULT returns bit 30 with the rest of the register, as it stands
between P and P+1, and clears it at P+1. A result taken at P+1 of such a
read does not set bit 30, since the read returned the result that it
replaces: it sets bit 31 as above and leaves bit 30 at 0. Bit 30 is set
only while bit 31 is set. A read clears bit 30 at P+1, and bit 31 too
unless a result is taken at that edge, and a reset clears both, so bit 30
never reads 1 with bit 31 at 0. Event 5 does not count as a read: while
bit 31 is set, every result sets bit 30, whether its event was sent,
dropped or not formed. A write to SENSOR_RESULT changes
neither bit, and its response returns them as a read with the same P
would.

Every write of SENSOR_CONTROL sets the event enable (bit 8) from its data
at P+1, as it sets the mode, whether the start bit is 0, the start is taken
or the start is refused, and also while either reset of the sensor
interface lasts. While the enable is 1, every result that SENSOR_RESULT
takes also forms event 5 for the same edge, with the same temperature and
droop. The enable counts as it stands just before that edge, so a write
that changes it at the edge at which a result is taken applies from the
next result on. SENSOR_RESULT is unchanged by the event: bit 31 is set by
the result and cleared only by a read of SENSOR_RESULT, whether or not the
event was sent or dropped.

Resets
------

=============  ============  =========================================================
reset          least length  what it does alone
=============  ============  =========================================================
rst_n          4 cycles      resets the clk domain: search restarts at row 0, registers
                             return to their reset values, pending requests, responses and
                             events are dropped, tx_valid, tx_lock and tx_block_start
                             fall, cfg_in_ready and cfg_out_valid are low. STATUS
                             bits 31:24 and SENSOR_RESULT (bits 30 and 31 with it)
                             read 0 for P from E on. A packet
                             being sent is cut after the beats already taken and
                             not sent again. The event queue is emptied, STATUS
                             bit 2 and SENSOR_CONTROL bit 8 are cleared. The sensor_clk
                             gate stays closed and restarts with a full eight-cycle
                             period. The sensor interface stays in reset until edge
                             E+64, so a conversion frozen by the reset drains and
                             its valid is ignored. A start with P at E+62 or later
                             is taken. SENSOR_CONTROL bit 2 reads 1 for P up to
                             E+64.
sensor_rst_n   64 cycles     resets the sensor interface only: a conversion in flight is
                             dropped, SENSOR_RESULT reads 0, starts are refused while it
                             lasts. Rows, lock and packets go on. Let X be the first
                             edge that samples sensor_rst_n low and Y the first that
                             samples it high again. A result taken at X or X+1 is
                             taken as usual, with its event, and sets SENSOR_RESULT
                             bit 30 if bit 31 is set. SENSOR_RESULT, bit 30 with
                             it, is cleared at X+2 and reads 0 for P from X+2 on. A result
                             that would be taken at X+2 or later is dropped, forms
                             no event and leaves STATUS bit 2 as it was. Sensor
                             events already queued or being sent leave as usual,
                             with the values they were formed with. The reset
                             leaves SENSOR_CONTROL bits 7:4 and 8 as they are.
                             A start is refused for P from X-2 up to Y-3 and taken
                             from Y-2 on. The write response of every start with P
                             from X-4 up to Y-3 has bit 31 set. A start with P
                             before X-4 is reported taken, and the reset drops its
                             conversion. Busy falls at X+1. SENSOR_CONTROL bit 2 reads 1 for P from
                             X+1 up to Y.
=============  ============  =========================================================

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
  The scheduler writes a score when a candidate ends, and a configuration
  read of SCORE waits while it writes. A read with P from W+7 of a
  candidate returns its new score, and one with P up to W+6 the old one.

Syndrome words
  Corrections and absorbs to one accumulator word in one cycle all take
  effect, in any order, because they are XORs. Read-modify-writes of one R
  share in consecutive cycles see each other through a bypass. The outcome
  is the same in every order.

Window
  Reads and writes are never in one bank in one cycle.

Event queue
  A lock-control event and a sensor event formed for one edge enter in that
  order while entries are free. The outcomes for a full or nearly full queue
  are in the table under Event queue.

Search count
  A search end, a clear by CONTROL bit 1 and rst_n meet on STATUS bits
  31:24 as stated under Search count: the clear wins over a search whose T
  is P+3 or earlier.

SENSOR_RESULT
  A result, a read of SENSOR_RESULT and sensor_rst_n meet on bits 30 and 31
  as stated under Sensor: a result at P+1 of a read sets bit 31 again and
  leaves bit 30 at 0, and the reset wins from X+2 on.

Sensor transfers
  A start crosses from clk to sensor_clk as a request held until the
  sensor_clk edge takes it; a result crosses back at the sensor_clk edge that
  captures it. A request and a sensor reset in one cycle: the reset wins and
  the start is refused.
