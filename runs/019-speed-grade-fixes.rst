019: hold buffers, planned arrivals and the setup aim at 0.833 ns
=================================================================

Run 019 is a series of trial layouts at ``SPEED_GRADE=1200``, each a clone of the main branch with one change more than the last, taken through ``make final eco``, ``make cell-roles`` and ``make power-window`` at 4 threads. Run 018's RTL stays unchanged in all of them. The power figures are the project's power check at the workload of the 1.2 GHz bench, which read run 018's layout 0.45 mW above sign-off (96.898 against 96.451 mW).

019a: scan chains by clock gate
-------------------------------

Run 018 (and release 2.1, run 018's record) spent most hold buffers on scan hops between flops behind two different clock gates, where the derate on both branches below their common point makes the capture later than the launch. The chains were stitched by position alone, up the west half of each strip and down its east half. ``flow/scan_stitch.tcl`` now follows each rising-edge flop by the nearest flop behind the same clock gate, and moves to another gate's flops only when none is left in the strip (commit 5da2af1). On the first placement of a trial layout the chains cross between clock groups 583 times instead of 4,271, for 3.4 mm more scan wire. The routed layout's hold buffers on scan hops across leaves fell from 2,366 to 342 and its wire by 4.9 mm, since the buffers went with them.

019b: setup aim of 15 ps
------------------------

At 0.833 ns release 2.1's aim of 80 ps made the repair lower the threshold of most cones: 18.6% of the cells of 019a are SLVT, against 10.0% in run 018 and 4.8% in release 2.1. With the aim at 15 ps, 5.1% are SLVT, the setup repair resizes 3,053 cells instead of 5,037, the wire falls by 8 mm, and the workload power by 0.46 mW. The layout's final setup is +26.3 ps.

019c and 019d: hold repair to the margin
----------------------------------------

The global route stage's hold repair found 178 ends under the 15 ps margin in 019a and inserted 1,111 buffers. In a replay of that stage's repair with its own database, constraints and parasitics, all 467 violating ends of the replay's layout were at the fast corner and a median 2 ps short, yet the repair inserted 1,322 buffers, 516 of them on ends that already met the margin; it took every north input under about 26 ps to 39 to 50 ps. The layout tool's repair keeps slack in hand at ends near the margin (tools/, Notes). Trial 019c repaired only missed ends at global route (``tools/hold_repair.tcl``) with the stage's margin raised to 20 ps: the north input buffers fell from 1,293 to 587, but the scan hops between 15 and 20 ps took 549 more, for no net gain. Trial 019d keeps the 15 ps margin at global route, where routing and extraction then took up to 5.6 ps from ends that met it (worst hold 9.4 ps at the final report), and lets the ECO round repair every end under 15 ps on the extracted layout, with missed ends only (commit be6742e). The ECO round found 127 such ends and added 24 buffers.

.. code-block:: text

   019d eco: [INFO RSZ-0046] Found 127 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 24 hold buffers.
             eco: 276 nets to route again

Planned arrivals
----------------

After the clock tree, the flow finds the registers that capture north inputs and those that drive north outputs, and stops where one captures more than 80 ps ahead of ``fwd_clk`` or drives more than 20 ps after it, late at SS. It also bounds the half-cycle skew from the falling-edge receive capture flops to the registers and clock gates they feed at 225 ps, which keeps 150 ps for those cones at 1.2 GHz (commits e9139db and 42be4d9, and design review G1 to G3). On 019d's tree the input registers capture at most 36.7 ps ahead of ``fwd_clk``, the output registers drive at least 30.9 ps ahead of it, and the half-cycle skew is 143.0 ps, from the capture valid to the receive retime gate, which sits high in the tree. Each check was seen to stop the stage with its bound set below the measured figure (10 ps, and 50 ps for the skew).

.. code-block:: text

   port registers: 311 capture north inputs, the earliest 36.7 ps ahead of fwd_clk (plan at most 10)
   port registers: 270 drive north outputs, the latest -30.9 ps after fwd_clk (plan at most 20)
   [ERROR FLW-0506] the clock tree misses the planned arrivals at the north port registers
   receive capture: 259 flops, half-cycle skew at most 143.0 ps, u_rx_phy_if.capture_valid$_DFF_N_/QN to u_rx_phy_if.u_data_gate.u_icg/ENA (plan at most 50)
   [ERROR FLW-0507] the clock tree misses the planned arrival at the receive capture flops

019e: the setup aim from correlation
------------------------------------

The setup slack of every end under 200 ps was listed on the global route database with the layout's estimate and on the final layout with the hand-off SS SPEF, for the layouts of 019b (aim 15 ps) and run 018 (aim 80 ps). The final slack fell below the global route slack by at most 24.8 and 14.2 ps, on north outputs (``rx_data[20]``) whose output-register nets detailed routing loaded from 6.3 to 8.7 fF; 1% of the ends fell by more than 6.7 and 4.5 ps. No cell on those paths changed between global route and the final layout. The clock tree stage's figures did not predict the final ones, because the repair at global route reshapes them (it swaps thresholds back up above the aim). An aim of 25 ps at global route would keep every end at or above zero on these layouts, and the flow takes 35 ps to keep about 10 ps for the top, as the hold margin does (commit 29fffe9). The comparison rests on two layouts, and no end of either lies at zero, so it shows the spread and not the limit. Trial 019e is 019d with the aim at 35 ps: its final setup is +34.8 ps, with 10.2% of the cells SLVT and the ECO round adding 39 hold buffers for 119 ends.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure at 1.2 GHz
     - Run 018
     - 019a
     - 019b
     - 019c
     - 019d
     - 019e
   * - change
     - baseline
     - chains by gate
     - + aim 15 ps
     - + missed ends at 20 ps
     - + missed ends at 15 ps, ECO to 15 ps
     - + aim 35 ps
   * - hold buffers
     - 4,161
     - 2,534
     - 2,434
     - 2,436
     - 1,580
     - 1,317
   * - of which scan hops across leaves / north inputs
     - 2,366 / 1,050
     - 342 / 1,170
     - 394 / 1,293
     - 943 / 587
     - 391 / 480
     - 314 / 551
   * - setup / hold, final layout
     - +61.3 / +12.2 ps
     - +84.7 / +13.3 ps
     - +26.3 / +11.4 ps
     - +26.1 / +12.7 ps
     - +25.3 / +15.1 ps
     - +34.8 / +15.1 ps
   * - SLVT share of cells
     - 10.0%
     - 18.6%
     - 5.1%
     - \-
     - 5.3%
     - 10.2%
   * - wire
     - 391.9 mm
     - 387.0 mm
     - 379.0 mm
     - 378.8 mm
     - 378.2 mm
     - 382.4 mm
   * - workload power, own check
     - 96.898 mW
     - 96.889 mW
     - 96.432 mW
     - 96.289 mW
     - 96.087 mW
     - 96.032 mW

The ECO round's hold repair, which before these trials ran only on failing ends, placed 138 and 125 of the kit's smallest hold buffers (HB1xp67, HB2xp67) in 019d and 019e, cells that the project's cell policy bars, because the round did not read the don't-use list. The round now reads it (commit a77d57b); on 019e's layout it then adds 94 buffers of allowed sizes for the same 119 ends, and the final layout's hold stays at +15.1 ps and its setup at +36.1 ps. The hold buffer counts of 019d and 019e in the table include those cells.

Not checked in these trials: sign-off, which the release run gives (run 020), and hold in shift, which only sign-off and the hand-off's worst-paths time. 019c's SLVT share was not read.
