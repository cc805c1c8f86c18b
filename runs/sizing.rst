First synthesis of the slice at FMA_UNITS 1, 2 and 3
====================================================

The slice was synthesized by the project's script with ``VERILOG_TOP_PARAMS`` set to each size.
Areas are standard cells without the three SRAMs (4,213 um2).

.. list-table::
   :header-rows: 1

   * - FMA_UNITS
     - Start interval
     - Cells
     - Cell area (um2)
   * - 1
     - 24 cycles
     - 27,481
     - 3,535
   * - 2
     - 12 cycles
     - 35,982
     - 4,660
   * - 3
     - 8 cycles
     - 44,600
     - 5,785

One unit comes nearest the estimate of 27,000 cells, but eight slices at one triangle per 24 cycles test at most 333 triangles per 1,000 cycles, half the specification's 660.
FMA_UNITS stays 2, and the planned size is corrected to about 36,000 cells per slice.
