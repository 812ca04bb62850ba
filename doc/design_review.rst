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
