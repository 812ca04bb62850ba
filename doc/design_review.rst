Design review
=============

The plan was reviewed against the requirements before design work started,
and again later on a second reading. Each finding below is a concrete case
that breaks the plan as first written. The fix is in
:doc:`specification` and :doc:`interface`, and the last column names the
test or run that shows it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - In C1, C word 10 corrects rows 4 and 6 of B(b). With even and odd rows
       split across the two 1R1W files, both updates are read-modify-writes
       of one file in one cycle, so one is lost or the decoder stalls up to
       256 cycles a pass (2,338 cycles in all, over 2,048).
     - high
     - Each R syndrome is kept as two XOR shares, one per file, two rows a
       word under the write mask. A C word's first correction goes to file
       0 and its second to file 1. R passes read both shares and write the
       result back as one share. The decoder never stalls.
     - Bench run ``test=review`` (errors at row 4 columns 10, 20, 30 and
       row 6 columns 10, 40, 50 of B(b) lock with 0 failures, as the model
       gives in ``tests/cases/review_case_1.txt``); FIGURE confirm_cycles of
       ``test=workload``.
   * - PHASES = 2 sweeps in 128 x 511 rows, about 65,500 cycles against
       44,032.
     - high
     - PHASES is 3 or 4 only. If the cell count is off, the planned size is
       corrected.
     - First synthesis counts and the choice in ``runs/``; FIGURE
       search_cycles in every sign-off run.
   * - All-zero and all-one rows give zero syndromes under every phase. All
       candidates tie, confirmation passes, and tx_lock rises with a
       meaningless block start.
     - high
     - Confirm only when the best score reaches THRESHOLD and beats the
       runner-up by MARGIN. The search-end event gives the reason when it
       does not.
     - Bench run ``test=noise``: random, all-zero and all-one streams never
       lock, then real traffic locks at its phase; model test of the tie.
   * - With every clock gate's test enable on test_mode, capture runs with
       the gates open. The divide-by-eight decode that only enables the
       sensor_clk gate is never observed, and the sensor's 19 outputs feed
       only the functional leg of test-mode multiplexers.
     - high
     - Test enable is scan_en. Scan flip-flops capture the sensor outputs at
       its pins, ahead of the multiplexers.
     - ``make scoap`` on the routed top netlist (no net unbounded), and
       ``make scoap-fails``, which fails without the capture flip-flops.
   * - A divider reset by sensor_rst_n holds the gate enable fixed, so the
       interface gets no edge (start and mode stay unknown) or sees the full
       clock. A conversion started before the reset returns after it.
     - high
     - The divider is in the clk domain, reset by rst_n only, and runs
       through sensor_rst_n. sensor_rst_n lasts at least 64 cycles (two
       sensor_clk periods and the conversion), and a result for a start
       issued before the reset is dropped.
     - Bench run ``test=sensor``: sensor_rst_n alone in mid-conversion with a
       start in the first cycle after it, rst_n alone in mid-conversion, and
       both resets at minimum length at 84 offsets across a sensor transfer.
       Every run also passes four-state in the simulator.
   * - A slot hands over to candidate q-1 one row after row 254. If row
       254's accumulator word were read at the zero test, it would already
       hold the new candidate's data, so every candidate would score at
       most 254.
     - high
     - Each slot's word for row r is read at the slice port stage of row r
       (cycle 3) and carried beside the round trip to the zero test.
     - Bench run ``test=workload``: SCORE of the true phase reads 255 on an
       error-free stream, as in the model.
   * - With all sensor pins on M4 under an M1-M4 blockage, the 25 signal pins
       have no access, and a wire reaching them would run on M4 over the
       sensor.
     - high
     - The sensor LEF has its signal pins on M5 on the top face, and VDD and
       VSS on M4.
     - The floorplan check (keep-out, blockage layers, pin layers); routing
       with no opens at the sensor (not built yet).
   * - A slice core sized at exactly 50% from synthesized area reaches 53 to
       58% after scan, the clock tree, hold buffers and repair.
     - medium
     - The core is sized from the expected routed area, and the outline
       from the routed area at RTL freeze.
     - The utilization figure of the floorplan check on the placed slice;
       the routed figure later.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - One hardened slice cannot hold four different row-syndrome networks.
       A row with only bit 64 set needs h_row(64) in slice 1, but the same
       netlist gives h_row(0) in slice 0.
     - high
     - Every slice computes the same local partial. The top multiplies S1
       by alpha^(64k) and S3 by alpha^(192k) for slice k and mends the parity
       column 255. No slice-specific logic is needed.
     - Every locking bench run (a wrong scale gives no zero verdict); model
       test of the scaling.
   * - At power-up with both resets low together, the sensor_clk gate is
       closed for all of rst_n, so the sensor interface gets no edge and
       keeps a random state. A conversion frozen by rst_n resumes later and
       its result could answer the next start.
     - high
     - After rst_n ends, the sensor interface stays in reset for 64 cycles
       while sensor_clk runs, so the frozen conversion drains and is
       dropped. Starts are refused meanwhile.
     - Bench run ``test=sensor`` (both resets together at their minimum
       lengths), run four-state and from random starts.
   * - The sensor Liberty written from the SS data sheet alone gives 280 ps
       of clock-to-out at FF too, so hold at FF passes on paper while the
       real sensor changes its outputs much earlier.
     - high
     - The FF Liberty has zero clock-to-out until an FF figure is known, and
       the SS setup and hold.
     - Sign-off hold at the FF corner of the top, and flat timing at FF
       (``runs/own_checks.rst``).
   * - The top's IR run would see only the SRAMs' power if the slices drew
       nothing, and the sensor pins sit where the four slices meet.
     - medium
     - Sign-off takes each hardened slice's power from its own run by
       default. The sensor's 0.4 mW is added in the top's configuration, and
       the sensor-pin IR script uses the same figures.
     - Sign-off ``ir`` at the top and ``make sensor-ir``
       (``runs/signoff.rst``).

Release 1.1: sensor event
-------------------------

The change of release 1.1 (SENSOR_CONTROL bit 8, event 5 and STATUS bit 2
in :doc:`interface`) was reviewed against the requirements and the change's
specification alone, before the testbench and the model were written and
while a first draft of the RTL was under way. Each case was worked edge by
edge at the ports. Every finding was fixed in the specification; none
needed a change of that draft.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - A conversion dropped by sensor_rst_n, or frozen by rst_n, runs on in
       the sensor, which has no reset. With no conversion length stated, its
       valid could come after the interface leaves reset and be taken as a
       result, with an event 5 that no start asked for.
     - high
     - The specification states the sensor's conversion (valid six
       sensor_clk periods after it takes the start) and that the interface
       takes a valid only while a conversion of its own is open. Both
       resets outlast a conversion.
     - Bench runs ``test=sensor`` (both resets in mid-conversion),
       ``test=sensor_events`` and ``test=event_queue`` (no event 5 after
       either reset without a start).
   * - A result taken at X or X+1 of sensor_rst_n has no stated outcome, and
       "SENSOR_RESULT reads 0" contradicts an event 5 that carries
       SENSOR_RESULT's values.
     - high
     - Results taken at X and X+1 are taken with their events.
       SENSOR_RESULT is cleared at X+2, and results from X+2 on form no
       event. Event 5 carries the values taken with the result.
     - ``test=event_queue`` (results at X, X+1, X+2 and X+30); model test
       ``test_results_at_sensor_reset``.
   * - Whether an entry freed at an edge can take an event at the same edge
       is not stated, so a full queue's outcome is open.
     - medium
     - An entry whose data beat is taken at D is free for events that enter
       at D+1 and later.
     - ``test=event_queue`` (an entry freed at the edge of two events, a
       lock event at D+1); model test ``test_entry_freed_at_data_beat``.
   * - "A response is waiting" is not defined at the ports, so a sensor
       event formed next to a write's response can go either way.
     - medium
     - A response waits from P+1, or P+7 for a start passed to the sensor
       interface. At an edge C with no packet in progress the response goes
       first if it waited before C, else the oldest event queued before C.
     - ``test=sensor_events`` (a result's event ahead of a start's
       response, a SENSOR_RESULT read at R-1 and at R); model test
       ``test_sensor_event_near_waiting_response_idle_port``.
   * - The edges at which events are formed cannot be seen at the ports, so
       the same-cycle cases cannot be checked.
     - medium
     - An event entering at T with cfg_out idle has its header offered from
       T+1, so every entering edge can be measured. The sensor's edges
       follow from the timing table under Sensor.
     - ``test=sensor_events`` and ``test=event_queue`` aim results at the
       entering edges of search end, lock and loss events, with four, two,
       one and no entries free.
   * - A read of SENSOR_RESULT and a new result at the same edge: the clear
       of bit 31 could hide the new result.
     - medium
     - A result taken at P+1 of the read leaves bit 31 set; the read
       returns the older value.
     - ``test=sensor_events``; model test ``test_result_at_clearing_edge_keeps_new_bit``.
   * - The edges at which busy and in-reset are judged for a start are not
       stated.
     - medium
     - Timing table under Sensor: refused at once if busy after P-1,
       judged by the interface on its reset after P+2, response from P+7.
     - ``test=sensor`` and ``test=sensor_events``.
   * - The P rule for reads contradicts the score table's rule.
     - medium
     - SCORE reads are outside the P rule and keep the score table's rule.
     - ``test=decisions`` (score reads during writes).
   * - How many requests may be open, and when cfg_in_ready is low outside
       reset, is not stated, so responses could need unbounded storage.
     - medium
     - One request is open at a time. cfg_in_ready stays low from P until
       the edge after the response's data beat is taken.
     - Every bench run checks it on cfg_in.
   * - The end of the sensor interface's reset is not defined at the ports,
       after either reset or both.
     - medium
     - The Resets table gives the first accepted start and the reads of
       SENSOR_CONTROL bit 2 after each reset. Writes during a reset still
       set bits 7:4 and 8.
     - ``test=sensor`` (a start in the first cycles after each reset).
   * - With sensor events queued, the search-end bound of 8 cycles has no
       checkable condition.
     - low
     - The bound holds with no packet in progress, no response waiting and
       an empty queue; each packet ahead adds its cycles.
     - ``test=workload`` (FIGURE search_cycles).
   * - Bits 31:18 of event 5's data beat are not stated.
     - low
     - Bits of a data beat that the event table does not list are 0.
     - ``test=sensor_events``; model test ``test_sensor_event_data_beat``.

Release 2.1: overrun and count clear
------------------------------------

The change of release 2.1 (SENSOR_RESULT bit 30 and CONTROL bit 1) was
reviewed once more against the requirements, the rest of
:doc:`interface` and its RTL change alone. The nine findings were all fixed
in :doc:`interface`. The bench runs and model tests named below were
written from the fixed text.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - A restart by CONTROL bit 0 next to a search end is not specified,
       so a write of 0x3 four edges before T reads as giving an event and a
       count of 1, where the design gives neither.
     - medium
     - Under Search count: a restart ends the search in progress, a search
       with T at P+3 or earlier still ends and counts, one with T at P+4 or
       later forms no event and is not counted.
     - ``test=release21`` (its review21 part) (writes of 0x1, 0x2 and 0x3 at T-3 and T-4, event
       and count of the next read); model tests
       ``test_control_write_near_search_end`` and
       ``test_restart_abandons_search_in_progress``.
   * - Whether a search whose search-end event is dropped counts is not
       stated, and "would enter it, were the queue full" says the opposite.
     - medium
     - T is the edge for which the event is formed, whether it enters the
       queue or is dropped, and the search counts either way.
     - ``test=event_queue`` (a dropped search end, then a STATUS read with
       bit 2 set and the count one higher); model test
       ``test_dropped_search_end_counts``.
   * - The write response of a read-only register has two rules that
       differ when the register changes at P+1.
     - medium
     - The packet table: a read-only register's write response is what a
       read with the same P returns, without the read's clearing.
     - ``test=release21`` (its review21 part) (STATUS writes at T-2 and T-1, SENSOR_RESULT writes
       at R-1 and R, nothing cleared); model tests
       ``test_status_store_near_search_end`` and
       ``test_store_keeps_both_bits``.
   * - STATUS bits 31:24 are still "searches ended since reset", which the
       clear contradicts.
     - low
     - "since reset or the last clear by CONTROL bit 1" in the table and
       under Search count.
     - ``test=release21`` (its count_clear part); model test
       ``test_count_wraps_and_counts_after_clear``.
   * - "A read or a reset clears both at one edge" is false for a result
       taken at P+1 of the read.
     - low
     - A read clears bit 30 at P+1, and bit 31 too unless a result is taken
       at that edge; a reset clears both.
     - ``test=release21`` (its overrun part: results at P, P+1 and P+2 of a read), and every
       run checks that bit 30 never reads 1 with bit 31 at 0; model test
       ``test_result_near_clearing_read``.
   * - Event 5 is not said not to count as a read, so a host that reads
       results only from events sees bit 30 set with nothing lost to it.
     - low
     - Event 5 does not count as a read: while bit 31 is set, every result
       sets bit 30.
     - ``test=release21`` (its review21 part) (two results with events and no read); model test
       ``test_sensor_event_is_not_a_read``.
   * - Register bits that the table does not list are undefined, and
       CONTROL bit 1 used to be ignored.
     - low
     - They read 0 and are ignored by writes, and software writes them as
       0. The note says that stray ones in CONTROL now clear the count.
     - Every run checks the unlisted bits of every response;
       ``test=release21`` (its review21 part) (CONTROL 0xFFFFFFFE clears without a restart,
       0xFFFFFFFC changes nothing); model test
       ``test_clear_by_control_bit_1_only``.
   * - Software cannot tell release 2.1 from earlier releases.
     - low
     - ID stays 0x46530001, as changing it would take more spares, and the
       table says that ID is the same in every release.
     - ``test=workload`` reads ID and checks its value.
   * - Shared resources does not list the two new meetings, and the new
       heading pulled the one-request rule under it.
     - low
     - Entries for Search count and SENSOR_RESULT under Shared resources;
       Search count follows the one-request paragraph.
     - Covered by the rows above.

Release 5.0: memory clock gates
-------------------------------

The clock gates in front of the memories (release 5.0, under Clocks, resets
and modes in :doc:`specification`) were reviewed against the requirements,
the specification and the change alone, after the RTL was written. Each case
was worked edge by edge at the memory pins and at the ports. Function held in
every case worked: read data held over an edge without access, a register
file read in the cycle of a write with the two port clocks gated apart (the
bypass and the write mask cover every collision), the first cycles after
reset, shift and capture with scan_en as the test enable. The findings below
concern timing, test and checking, and none changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - Each gate drives one memory clock pin. If the tree balanced the
       gate's own clock pin, every memory would be clocked a gate delay after
       the registers: the window's write pins, driven straight from the port
       registers, would miss hold at FF, and the read data, which leaves at
       the later edge, would lose that delay of setup at SS.
     - medium
     - The tree takes each gate as a sink with its memory behind it, and the
       flow repairs hold at the memory pins at both corners. Memory clock
       pins arrive 5.0 to 8.2 ps after the registers' mean at FF in the
       slice and 11.4 to 12.9 ps at the top.
     - ``make memory-clocks`` on the release layout (least hold at a memory
       pin +17.2 ps in the slice and +18.5 ps at the top at FF, read data
       into the window's output register +267.7 ps at SS, gate enables
       +312.4 ps at SS); sign-off slack in func and shift at SS and FF
       (``runs/release_5_0.rst``).
   * - Scan cannot detect the gates' stuck-at faults. An enable or a test
       enable stuck at 1 leaves a gate open and changes no value, a test
       enable stuck at 0 matters only in shift, when no memory is observed,
       and an enable stuck at 0 shows only at a second capture edge.
     - low
     - None in the design. The faults are listed as untestable by scan in
       ``signoff/pending``. A gate shut for good is caught by the bench.
     - ``make gate-mutants``: each kind of gate shut (window bank, score
       table, register file read and write port) fails the workload run,
       and a gate held open passes it.
   * - No check shows that the gates ever close. A gate held open, or an
       enable that synthesis folds to 1, passes the bench, equivalence,
       scan and sign-off, and the IR analysis uses the memories' fixed
       figures.
     - low
     - ``make clock-gating``, one of the own checks, compares the edges at
       each memory clock pin on the sign-off's workload with the share of
       cycles its access enable is high, and fails where a pin takes more.
     - ``make clock-gating`` (``runs/release_5_0.rst``) and
       ``make clock-gating-fails``, which fails it on an activity with every
       memory clocked at every edge; the power goals of both levels.
   * - The window model's check for a write without chip enable no longer
       fires, since the same chip enable now gates the model's clock, so a
       write dropped that way shows only as wrong data rows later.
     - low
     - None in the model, which sees only the gated clock. The window
       derives we_in and ce_in from one write term. The sign-off's mutant
       that holds a bank's we_in at 1 is now caught by the slice's own bench
       alone, and is listed in ``signoff/pending``.
     - ``make gate-mutants``: the window's chip enable without its write
       term fails the workload run; sign-off ``mutants`` of the slice
       (``runs/release_5_0.rst``).
