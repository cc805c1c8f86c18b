Slice run slice-2: clock tree and first route
=============================================

slice-2 took the outline from ``flow/scripts/slice_outline.tcl`` (die 109.782 by 159.3 um) and added the clock-tree hooks.
Before the tree the SRAM clock pins are taken off the clock net, and after it they hang on the nearest register leaf, because the tree builder otherwise puts the SRAMs on a macro tree of their own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Register to register (ps)
     - Hold WNS (ps)
     - Utilization
   * - placement
     - +53.7
     - +123.4
     - -4.3 (before repair)
     - 56%
   * - clock tree
     - +5.8
     - +105.1
     - +10.0 (1,456 hold buffers)
     - 58%
   * - detailed route, extracted
     - +166.4
     - +213.2
     - -13.45 (TNS -331.7)
     - 58%

Detailed routing ended with no violation after six iterations (1,066 after the second).
Clock latency was 218 to 354 ps with 136 ps of skew, the SRAM clock pins being the latest sinks.

The 43 hold misses after routing are on scan enable and scan input pins, and the flow repaired only the slow corner.
The next run therefore repairs at both corners.
