005: static drop at the PHY
===========================

The whole sign-off run on the layout of run 004b failed the static drop at the PHY, which draws 15 mW through its eight M5 supply pins on the north face:

::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.6774 % (at most 2), 25.7 mV at u_phy (74.028, 25.584)
          fail drop/VSS: 4.1921 % (at most 2), 29.3 mV at u_phy (69.612, 25.584)
          note: static, with ideal supplies: VDD over its 44 pin shapes on M9

That run fed the grid at the block's M9 pin shapes, since the configuration gave no sources. Fed from the bump map, the same layout dropped 33.7 mV on VDD and 45.4 mV on VSS. The current files showed about 21.4 mA per rail entering the PHY through one 0.288 um M6 strap per net on each pin, reaching only four VDD and five VSS M7 stitches at a 16 um pitch, with the first VSS M8 strap 6 um above the opening and the nearest VSS bumps 42 um away.

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
   * - run 004b, fed at the M9 pin shapes
     - 25.7 mV
     - 29.3 mV
   * - run 004b, fed at the bumps
     - 33.7 mV
     - 45.4 mV
   * - shared bump rows, M7 every 4 um, M8 pairs close to the opening
     - 17.7 mV
     - 20.9 mV
   * - and taller PHY supply pins with two M6 straps per net (run 005)
     - 16.7 mV (2.38%)
     - 19.5 mV (2.79%)

The limit is 14 mV per rail. Most of what remains is lateral conduction in the M8/M9 mesh between bumps 40 um apart per rail, which more straps do not remove. The remedies left are bumps of the PHY's own, a denser bump pitch along the PHY's face, or a share of the 2% set for the PHY, and each needs a decision beyond the grid. The drop stays listed as open. In run 005 the lvs, slack, grid, routing and drc checks passed, with setup slack +2.9 ps and hold slack +3.9 ps.
