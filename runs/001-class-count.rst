001: trial synthesis and the class count
========================================

The RTL of commit ed46965 was synthesized flat at the slow corner with every threshold voltage allowed and scan-less flops barred, at two, three and four receive classes. The floorplan script then derived the outline at 52% starting utilization and an aspect of 1.5.

.. list-table::
   :header-rows: 1

   * - Classes
     - All cells
     - Logic cells
     - Flops
     - Clock gates
     - Macros
     - Core (um)
     - Die (um)
   * - 2
     - 29,138
     - 29,059
     - 7,867
     - 52
     - 16 and the PHY
     - 126.58 x 189.81
     - 130.90 x 194.13
   * - 3
     - 30,318
     - 30,235
     - 8,662
     - 77
     - 20 and the PHY
     - 132.84 x 199.26
     - 137.16 x 203.58
   * - 4
     - 32,127
     - 32,029
     - 9,457
     - 102
     - 24 and the PHY
     - 139.32 x 208.98
     - 143.64 x 213.30

Every count lies below the planned 50,000 cells, so four classes, the count nearest the plan, were chosen (``NUM_CLASSES = 4``). Throughput does not depend on the class count. At four classes the class-queue columns and the retry SRAMs leave about 1 um of the core's height, so the floorplan script stops with the height it needs if the logic shrinks. The counts were taken before the timing fixes of the RTL, which add pipeline registers, so they move again before RTL freeze.
