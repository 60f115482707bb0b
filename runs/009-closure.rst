009: flow-to-sign-off correlation, repair cost and worst paths
==============================================================

Run 009 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` from an emptied flow folder at commit b94483b. It ended in SIGNOFF PASS with 29 checks passed, among them the locked outline goal (die area 30,577 um2 against at most 30,580), and every own check passed. The RTL is the frozen RTL of commit 99c5e9b.

Correlation
-----------

Sign-off had read setup about 20 ps and hold up to 25 ps worse than the flow's final report on the layout of run 008, and the flow covered that with a hold margin of 40 ps and a setup margin of 20 ps. One path was timed in both timers with the same parasitics (sign-off's SPEF), the same libraries and the committed constraints. Extraction, derates, port drivers and loads and the SDC gave differences of a few ps. The whole gap was the clock reconvergence credit, 33.4 ps in the layout's timer and 1.7 ps in sign-off's.

Two causes were found. Synthesis had mapped the clock mux to an OA222 that takes ``lclk`` on two pins and ``scan_clk`` on two, so launch and capture can take different arcs through it. More important, sign-off's timer finds no common clock path across the PHY's ``refclk`` to ``lclk`` arc, so it credited only the port's spread. With the clock created on the PHY pin, the same session credited 26.8 ps. The floorplan now replaces the mux by an AO22 with one pin per clock (the placed netlist is proved equivalent to the RTL), ``lclk`` is a clock generated on the PHY pin, and the tree builder leaves ``refclk`` alone.

.. list-table:: The same endpoints in both timers (ps)
   :header-rows: 1

   * - Layout
     - Endpoint
     - Check
     - Flow
     - Sign-off
   * - run 008
     - ``u_tx_framer.partial_crc[0]``
     - setup, SS
     - +48.9 (reconvergence credit 33.4)
     - +25.0 (credit 1.7)
   * - run 008
     - ``u_tx_ingress.input_data[78]`` scan input
     - hold, FF
     - +37.5 (credit 33.6)
     - +6.8 (credit 0.9)
   * - run 009
     - ``u_tx_ingress`` data from ``tx_cfg``
     - setup, SS
     - +66.6
     - +66.9
   * - run 009
     - class-queue slot scan input
     - hold, FF
     - +13.2
     - +13.2

The flow's figures for run 009 are those of the worst-path report, which times the final layout in the layout's timer with sign-off's parasitics. The flow's own final report reads setup about 4 ps lower than sign-off, from its own extraction. The margins were then set from the residual: hold repair aims at 15 ps and setup repair at 10 ps, which leaves about 10 ps for timing at the top.

In shift the layout's timer still reads differently (its worst shift hold at SS is -7.3 ps, where sign-off's worst is +38.9 ps), because it counts the ports' budget from another reference register and with its own credit. The flow does not time shift. Its layout sessions instead tighten the data inputs' hold budget by the 30 ps offset of the forwarded clock, which sign-off's shift hold confirms.

Cost of repair
--------------

``make cell-roles`` counts the routed layout's cells by role, taps included and filler and decap left out. Hold repair dominated in run 008, on scan paths from flop to flop, on memory pins and on the ingress data inputs, because the 40 ps margin covered a gap that was not real.

.. list-table::
   :header-rows: 1

   * - Role
     - Run 008 cells
     - Run 008 area (um2)
     - Run 009 cells
     - Run 009 area (um2)
   * - logic from synthesis
     - 15,664
     - 1,536.7
     - 14,624
     - 1,413.0
   * - flops (scan)
     - 9,468
     - 3,457.9
     - 9,468
     - 3,458.6
   * - clock gates
     - 102
     - 26.8
     - 102
     - 26.8
   * - taps and ties
     - 6,590
     - 210.9
     - 6,590
     - 210.9
   * - clock tree
     - 569
     - 96.9
     - 485
     - 82.6
   * - port buffers
     - 565
     - 41.2
     - 565
     - 41.3
   * - scan-enable tree
     - 559
     - 50.4
     - 549
     - 46.9
   * - setup repair (added and resized)
     - 5,777
     - 674.3
     - 5,732
     - 669.1
   * - hold repair (added)
     - 18,418
     - 1,509.1
     - 4,100
     - 330.4
   * - design repair and other resizing
     - 3,140
     - 256.6
     - 3,949
     - 350.4
   * - total
     - 60,852
     - 7,861.0
     - 46,164
     - 6,629.9

Sign-off's own counts are 32,015 synthesized cells, 55,545 placed cells and 7,706 um2 of cell area in run 008, and 31,899, 40,857 and 6,475 um2 in run 009 (it leaves taps and fill out). Synthesis reads the constraints, so the generated ``lclk`` moved its count by 116 cells with the RTL unchanged, and the floorplan derived the same outline. Power at the workload fell from 103.3 to 100.9 mW (an estimate on typical-only memory views).

Worst paths
-----------

``make worst-paths`` groups the 50 worst endpoints of each check by the units at both ends.

- Setup at SS: every one of the 50 is ``tx_cfg`` into the ingress data and ready registers (+66.6 ps). The input arrives 400 ps after ``fwd_clk`` and fans out through buffers to 256 enables, and the data inputs' hold buffers stand on the same paths. A register on ``tx_cfg`` inside the block would free it, at one cycle of latency on configuration requests.
- Hold at FF: class-queue slot scan inputs (37 of 50, +13.2 ps), then scan paths inside the PHY interface, packer and framer. These are the repair margin, not a structure.
- Setup and hold at the PHY pins: +372.0 ps into the PHY and +355.9 ps from it at SS, +168.0 ps hold into it at FF.
- Shift: setup +637.8 ps, and the tightest hold is the ``fwd_clk`` output against the mean arrival (+8.1 ps at FF in sign-off), set by the tap offset.

.. code-block:: text

   Startpoint: tx_cfg (input port clocked by fwd_clk)
   Endpoint: u_tx_ingress.input_data[129]$_DFFE_PP_
                       400.0  757.5 ^ input external delay
     18   18.6   35.4   39.7  854.7 v _43443_/Y (OR2x6_ASAP7_75t_SL)
     26   18.7   64.6   78.7  976.9 v rebuffer3007/Y (BUFx4_ASAP7_75t_R)
                              66.6   slack (MET)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 009
   * - setup, func SS
     - +25.0 ps
     - +66.9 ps
   * - hold, func FF
     - +6.8 ps
     - +13.2 ps
   * - hold, ``fwd_clk`` output in shift at FF
     - +6.5 ps
     - +8.1 ps
   * - insertion at SS, func and shift
     - 324.7 and 344.5 ps
     - 297.3 and 317.8 ps
   * - skew at SS, func
     - 24.6 ps
     - 51.7 ps
   * - hold buffers (cell roles)
     - 18,418
     - 4,100
   * - static drop, VDD and VSS
     - 1.08% and 1.20%
     - 1.08% and 1.20%
   * - mutants
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20

Skew rose because the memory clock pins now arrive earlier than the registers (245.6 ps against up to 297.3 ps), still within the 80 ps limit. The ``fwd_clk`` shift hold stays thin: the tap offset of 30 ps buys 8 ps of it at FF, and a larger offset costs the same amount of north output hold in func.

Release run
-----------

``signoff run signoff/d2d_adapter.toml --release`` on the same commit and build ended in SIGNOFF PASS with 30 checks passed (frozen, antenna, levels and faults had nothing to judge) and the same figures:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS d2d_adapter: 30 passed; not applicable: frozen, antenna, levels, faults

Protocol models
---------------

``make model model-counterexamples`` ran again on the released design in 33.6 minutes on four threads: the seven model runs passed and the seventeen counterexample runs failed as they must.

Not checked
-----------

The layout's timer reads shift hold differently from sign-off, so the flow's shift coverage rests on the tightened input budget and on sign-off alone. The release run was made in the working checkout with its flow folder emptied, not in a fresh clone.
