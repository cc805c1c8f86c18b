Slice run slice-6: GDS, views and the first sign-off run
========================================================

slice-6 finished the slice-5 database to GDS and wrote the abstract and one Liberty view per corner.
The full sign-off run of the slice then gave::

   SIGNOFF FAIL, 25 passed; failed structure, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause
   * - structure
     - 63 unread inputs not listed under [[allow]]: qw_data[320], qw_data[321], ...
     - bits 382:320 are zero in both queue-entry formats and the slice does not store them; now listed with that reason
   * - clocks
     - slew/func/TT: 61.359 ps (at most 60), u_queue.write_pointer[0]/CLK; 1 of 5743 pins over
     - one clock leaf (BUFx24, 23 sinks) beside the SRAMs
   * - electrical
     - slew/func/SS: 22 pins over; worst 0.3251 ns (at most 0.32)
     - the loads of one buffered net that carries the queue write enable
   * - electrical
     - port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0..3]
     - the chains are stitched after the flow buffers the ports
   * - record
     - runs/signoff.csv has no row for rtu_slice
     - the first run must record its figures

Every other check passed, among them slack in both modes at both corners, equivalence, the RTL comparison, gate simulation, crossings, LVS, DRC on 36 of 176 windows, IR drop, routing and the planted faults.
The run reported setup slack 22.1 ps, hold slack 9.3 ps, 5,889 um2 of cells, a core of 16,912 um2 and 30.09 mW on the workload.
