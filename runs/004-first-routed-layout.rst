004: first routed layouts
=========================

The back end was first run on the placement of the RTL as it stood before the last receive-side fixes (run 004a), then, after four faults were fixed, on the RTL of commit 0e4e053 from synthesis to the GDS (run 004b).

Clock tree
----------

The clock is created on the port ``refclk`` and reaches the tree through the PHY's zero-delay arc, so the tree builder saw one sink on ``refclk`` and built nothing below the PHY. The tree hook redefines the clock on the clock mux output for the tree builder alone, and the committed constraints are read again after the tree. Every memory sits behind its own clock gate, so the macro clock pins stay on the gated branches, which are balanced with the registers. Low-threshold buffers gave 375 ps of insertion, over the limit of 350 ps, so the tree uses super-low-threshold buffers. ``fwd_clk`` is tapped ahead of every clock gate.

Faults of run 004a and their fixes
----------------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - global route overflowed one gcell edge by one track
     - the centre-facing pin edge of the inner east regfile column lay 54 nm inside a gcell, on M6 that also carries the nets crossing to the outer column
     - each regfile column moves by whole sites until at least half of its pin-edge gcell is open
   * - 12 M4 spacing markers between stacked regfiles and 2 at the retry SRAM pins
     - regfiles stood 32 nm apart and SRAMs abutted, while wide M4 obstructions need 72 nm
     - 80 nm between regfiles and 144 nm between SRAMs
   * - a VDD strap on M6 shorted to the PHY's obstruction
     - the lowest PHY strap lay on the obstruction
     - PHY straps at a pitch of 1.152 um, one per net on the pins and 144 nm clear of the obstruction
   * - 46 ps setup miss from ``scan_in`` into the SI pins of the falling-edge capture flops, in functional mode
     - the cell's SI setup check applies whatever SE is, against the 400 ps north budget and the falling edge
     - the setup check alone is cut from ``scan_in`` in functional mode, where ``scan_en`` is held at 0 and every flop takes its data input; hold stays checked
   * - ``rx_credit[0]`` lost its port buffer
     - timing repair after the tree removed it
     - port buffers and their nets are kept through repair

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (run 004b)
     - WNS / TNS
     - Worst setup
     - Worst hold
     - Overflow
     - Router markers
     - Area (cells and macros)
   * - global placement
     - 0 / 0
     - +35.5 ps
     - not measured
     - not measured
     - \-
     - 15,418 um2
   * - clock tree
     - 0 / 0
     - +20.6 ps
     - +17.2 ps
     - \-
     - \-
     - 16,284 um2
   * - global route
     - 0 / 0
     - +20.5 ps
     - +40.0 ps
     - 0
     - \-
     - 17,079 um2
   * - final
     - 0 / 0
     - +22.9 ps
     - +33.0 ps
     - 0
     - 0
     - 17,079 um2

Run 004a had ended with WNS -41.8 ps, TNS -0.64 ns, one overflowing edge and 15 router markers. In run 004b the project's clock check measured 290.1 to 318.1 ps of insertion at SS in functional mode and 28.0 ps of skew. Sign-off's placement, grid, electrical, slack, routing, macros, clocks and drc checks passed on run 004b:

::

  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  PASS  macros       15 of 15 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items
  figures: ... cell_area_um2=7705.7 setup_slack_ns=0.004009 hold_slack_ns=0.004552

The sign-off margins are thin: setup +4.0 ps in functional mode at SS (``u_tx_packer.credit_pool[2]`` to ``credit_pending[3][5]``), where the flow read +20.5 ps, and hold +4.6 ps in shift at FF. The drc deck ran on 66 of the die's 330 windows, as the sign-off command samples a die of this size. The metal fill is filler cells only, and no IR-drop analysis was run in the flow.
