Slice run slice-3: repair at both corners
=========================================

slice-3 set ``CORNERS = slow fast`` with the SRAM view in both library lists, so placement, clock tree and repair see the FF corner too.
RTL and outline were those of slice-2.

The clock tree stage repaired 3,007 hold endpoints with 6,557 buffers (1,456 in slice-2), mostly on scan inputs, and utilization rose to 60%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup (ps)
     - Slow hold (ps)
     - Fast setup (ps)
     - Fast hold (ps)
   * - clock tree
     - -1.0 (scan_en to an ICG SE, flow only)
     - +15.1
     - +147.7
     - +9.8
   * - detailed route, extracted
     - +174.7 (register to register +210.4)
     - -2.2
     - +313.4
     - -14.6

Detailed routing ended with no violation.
The fast-corner hold miss is at SRAM write-data pins (``u_queue.u_ram.ram[1].u_ram/wd_in[84]``), and nothing repairs hold after detailed routing.
A scripted ECO stage on the routed database follows for these endpoints.
