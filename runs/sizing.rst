Sizing the lanes
================

The first synthesis of the whole RTL (every unit and all 27 macros) was made at L = 4 with the project's synthesis
script, at the SS corner with LVT and RVT cells and every register kept by name. It gave 68,867 cells, 13,053 of
them registers, 11,100 under the planned 80,000. The predictor's lanes are about 4,500 cells each and a correlation
lane about 2,300, so one lane more of each was expected to add about 6,800.

.. list-table::
   :header-rows: 1

   * - L
     - cells
     - registers
     - area with macros (um2)
   * - 4
     - 68,867
     - 13,053
     - 42,966
   * - 5
     - 75,661
     - 13,885
     - 43,995

L = 5 comes nearest 80,000 and is the setting. The solver came out at about 11,900 cells against the plan's 6,000,
since each MAC product is split in two to meet the period, and the history multiplexers and capture registers are
in line with the plan. The bench passes at L = 5, with a snapshot period of 28,512 cycles in the virus run.
Before any repair the synthesis estimate showed the m_axis_tready fan-out into the egress registers 225 ps short;
placement repair closed it (place_l5.rst).
