020: release 3.0, one layout at 1.0 and 1.2 GHz
================================================

Run 020 is release 3.0. ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` on a clean clone of commit a77d57b, beside the locked limits' and testbench's source, built one layout at ``SPEED_GRADE=1200`` from synthesis to the GDS, the ECO round and the hand-off views of both grades, signed it off with the configuration of each grade, and ran the own checks at 1.0 GHz and the clock-tree check at both grades, in 35.7 minutes. ``signoff run ... --release`` then judged the same layout at each grade in the same clone. The RTL is release 2.1's (runs/, RTL freeze), so the ports behave as in release 2.1 and ``make rtl-compare`` had nothing new to compare.

.. code-block:: text

   SIGNOFF PASS d2d_adapter_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, levels, faults, record
   check-own: PASS
   clock_tree: PASS on .../c4_eco/6_final.odb   (at 1.2 GHz)
   --release, 1.2 GHz: SIGNOFF PASS d2d_adapter_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   --release, 1.0 GHz: SIGNOFF PASS d2d_adapter: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check judged the clone against the locked limits and the testbench held since release 2.0, and the bench ran at 0.833 and 1.0 ns. After the release runs, ``make power-window-bad`` failed on its three bad inputs and ``make macro-pulses-bad`` on release 2.0's RTL, as they must. ``record`` is not applicable in a run that writes the record, and ``runs/signoff.csv`` now holds both grades' figures.

After run 020, a clean clone of release 2.1's commit def1bb8 beside the locked source ran its own ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` in 23 minutes. It rebuilt run 017's final DEF and netlist byte for byte, ended in SIGNOFF PASS with 29 checks and every own check passed, and wrote run 017's recorded figures unchanged, so release 2.1 still rebuilds as the README's release table says.

Changes
-------

The RTL and the outline are release 2.1's. Every change is in the flow, the constraints and the sign-off configurations, each with its cause in runs 018 and 019:

- The functional constraints take the link clock period from one table of speed grades, and each grade has its own sign-off configuration, design description and hand-off constraints.
- The scan chains are stitched by clock gate, since hops between gated branches took 2,366 of run 018's 4,161 hold buffers.
- Hold repair at global route and in the ECO round fixes missed ends only, to the 15 ps margin, and the ECO round restores that margin on the extracted layout, with the don't-use list.
- After the clock tree the flow stops where the north port registers or the receive capture miss the arrivals that the specification's budgets take (Clocking, design review G1 to G3).
- The setup repair aims at 35 ps, from the correlation of the layout timer with extracted timing at 833 ps (run 019e). On run 020's own layout ``make setup-correlation`` finds ends that lose at most 24.1 ps from global route to the final layout, all north inputs that the ECO round's hold buffers joined, so the aim keeps 10.9 ps above zero.

Worst paths
-----------

At 1.2 GHz the worst setup end is a north input, ``tx_valid`` into ``u_tx_ingress.input_data[247]``, +36.9 ps at SS in sign-off. Its 400 ps input delay and the fan-out of ``tx_valid`` to the enables of the 256-bit ingress input register take most of the period, and three hold buffers (``hold6515``, ``hold6516``, ``hold7079``, 87.6 ps at SS) stand on it, which the shift budget of the north inputs needs at FF. This is the path on which setup and hold repair meet, as run 018 foresaw. At 1.0 GHz the same end leads with +203.9 ps.

.. code-block:: text

   Startpoint: tx_valid (input port clocked by fwd_clk)
   Endpoint: u_tx_ingress.input_data[247]$_DFFE_PP_
    35   26.1   36.7   20.2  916.1 v rebuffer5777/Y (INVx8_ASAP7_75t_SL)
     1    0.5   16.5   54.4  973.6 v u_tx_ingress._2672_/Y (AO32x1_ASAP7_75t_R)
     1    0.7   11.0   30.6 1004.3 v hold6515/Y (BUFx2_ASAP7_75t_R)
     1    0.7   11.0   28.5 1032.9 v hold6516/Y (BUFx2_ASAP7_75t_R)
     1    0.6   10.9   28.5 1061.4 v hold7079/Y (BUFx2_ASAP7_75t_R)
                            1061.5   data arrival time
                              36.1   slack (MET)        (make worst-paths at 1.2 GHz, hand-off SS SPEF)

Hold at FF is +13.7 ps in both modes between registers, a scan hop from ``u_tx_packer.hold_beat[0][245]`` into ``u_rx_unpacker.write_data[22]``. The output ``rx_data[241]`` holds with +20.9 ps in func at FF.

The thinnest margin is the ``fwd_clk`` output's hold in shift, +6.6 ps at FF and +14.4 ps at SS, against release 2.1's +13.7 and +20.7 ps. In shift that port is data against the mean register arrival, and its hold is the forwarded clock's tap offset, aimed 30 ps above the mean, less the 8 ps uncertainty. After the clock tree the tap read +22.9 ps early at FF with placement parasitics (release 2.1: +24.9 ps). On the extracted layout the mean register arrival at FF is 200.7 ps and the ``fwd_clk`` driver 215.7 ps, 15.0 ps apart, against 190.0 and 212.4 ps, 22.4 ps apart, in release 2.1: the registers' mean moved 7 ps later against the driver after routing, and the tap is chosen before routing. The limit is met at both grades, and the offset was not raised, because a later ``fwd_clk`` takes the same amount from the north input setup, the 1.2 GHz grade's worst path.

Hold buffers
------------

``make hold-causes`` on the final layout finds 1,372 hold buffers, 0.461 mW at the 1.0 GHz workload, against 4,430 (1.030 mW) in release 2.1 and 2,886 (0.688 mW) in release 2.0:

.. code-block:: text

   cause                                   buffers  at cts  at grt  at eco     mW
   scan hop, capture later than launch         315     251      44      20  0.024
   scan hop on one leaf                         24      18       5       1  0.004
   data path between clock branches              5       4       1       0  0.001
   memory pins, memory clock later              19      19       0       0  0.013
   memory pins, library hold                   403     394       6       3  0.229
   north inputs, needed in func at -min 0      244     170      40      34  0.079
   north inputs, for the shift budget          362     235      91      36  0.113

The memory pins' 50 ps hold comes from the typical-only memory views, and the north inputs' from their minimum input delay of 0 against ``fwd_clk`` in func and from the test-pin budget in shift.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 017), 1.0 GHz
     - Release 3.0 (run 020), 1.0 GHz
     - Release 3.0 (run 020), 1.2 GHz
   * - setup, func SS (sign-off)
     - +107.4 ps
     - +203.9 ps
     - +36.9 ps
   * - hold, func FF / shift FF between registers (sign-off)
     - +13.2 / +11.3 ps
     - +13.7 / +13.7 ps
     - +13.7 / +13.7 ps
   * - hold of the ``fwd_clk`` output in shift, FF / SS
     - +13.7 / +20.7 ps
     - +6.6 / +14.4 ps
     - +6.6 / +14.4 ps
   * - hold of the ``rx_data`` outputs, func FF
     - +18.3 ps
     - +20.9 ps
     - +20.9 ps
   * - power at the workload (sign-off; goal)
     - 88.791 mW (93.0)
     - 88.424 mW (93.0)
     - 95.643 mW (96.7)
   * - controlled power, workload / idle window (own check at 1.0 GHz; bar 7.606 mW)
     - 40.173 / 5.967 mW
     - 39.789 / 6.003 mW
     - not measured
   * - throughput per direction, workload / retry-68
     - 32.0 / 22.7 GB/s
     - 32.0 / 22.7 GB/s
     - 38.4 / 27.2 GB/s
   * - latency, north to PHY / PHY to north
     - 9 / 10 cycles
     - 9 / 10 cycles
     - 9 / 10 cycles (7.5 / 8.3 ns)
   * - static drop, VDD / VSS
     - 1.08 / 0.96%
     - 1.08 / 1.01%
     - 1.08 / 1.16%
   * - insertion at SS, func, and skew at SS / FF (own check)
     - 254.8 to 304.1 ps, 49.2 / 33.0 ps
     - 279.0 to 324.9 ps, 45.9 / 31.1 ps
     - the same tree
   * - cells, synthesized / placed
     - 30,924 / 40,084
     - 31,476 / 37,676
     - 31,476 / 37,676
   * - SLVT share of cells
     - 4.8%
     - 10.1%
     - 10.1%
   * - hold buffers
     - 4,430
     - 1,372
     - 1,372
   * - wire
     - 390,370 um
     - 382,513 um
     - 382,513 um
   * - coverage, lines / branches; mutants caught
     - 99.6 / 98.1%; 27 of 30, 19 of 20
     - 99.6 / 98.1%; 27 of 30, 19 of 20
     - 99.6 / 98.1%; 27 of 30, 19 of 20

The netlist is synthesized at 833 ps, so it has 552 more cells than release 2.1's, and the placed count falls by 2,408 with the hold buffers. The insertion is longer by about 20 ps and inside the 350 ps limit. Power at 1.0 GHz is 0.37 mW below release 2.1's. At 1.2 GHz it is 1.06 mW under the goal, so the energy per byte is lower than release 2.1's (95.643 / 38.4 against 88.791 / 32.0 mW per GB/s).

Lost and unchecked
------------------

- The ``fwd_clk`` output's hold in shift fell from +13.7 to +6.6 ps at FF, explained above at the path. It is inside the limit and is the thinnest margin of the release.
- SLVT rose from 4.8% to 10.1% of the cells, the price of the faster grade's repair at a 35 ps aim, inside the 25% limit.
- The own power check and its idle bar ran at 1.0 GHz only, where the bar stands. The 1.2 GHz idle power was not measured, and sign-off's 1.2 GHz power rests on the per-macro figures taken as given at both grades, as do both static drops.
- ``make rtl-compare`` was not run, since the RTL is release 2.1's. The mutant comparison and the proofs of runs 015 to 017 cover the same RTL and were not run again.
- The setup aim rests on the spreads of four layouts (runs 018, 019b, 019d and 020), none with an end at zero.
