007: protocol-model rules, RTL freeze and the first passing sign-off
===================================================================

The RTL took the rules that the protocol models added to the specification (review rows P1 to P5), and the testbench gained a directed phase for each of the models' sequences. One of those phases, a reset in raw mode with a PHY that takes 30 cycles to act on ``retrain``, failed: the retimed ``link_up`` was cleared by the reset and read as a fall in the first cycle after it, which ended the reset's retrain at once. ``link_up`` now follows the PHY pin through the reset (commit 99c5e9b, the last RTL change). Another phase found the final init flit carrying the fresh bit, because the bits were cleared on entering the active state, one flit too late (commit e5ad555).

The layout of that RTL first stopped at global routing with one gcell edge a track over, at the west inner regfile column's face, where the class read multiplexers gathered at the pins. The nets on that edge were read data of the inner column and nets of the outer column crossing it on M6, the only horizontal layer over the macros. Half-density strips along the inner columns' faces moved the overflow to the east column, and M6's routing adjustment, 0.25 from the platform, was then set to 0.10, since M6 holds no cell pin over the columns. The run then routed globally with no edge over and in detail with no violation.

Repair after the tree now aims at 20 ps of setup slack, because sign-off read 3 ps in run 005 where the flow had repaired to zero. The margin left four hold buffers on the memories' enable pins over the slew limit at SS, and the scripted ECO round on the routed database resized them. The ECO round's layout is the one signed off.

Sign-off, ``signoff run signoff/d2d_adapter.toml -j 8 --record`` on the layout of commit 22d2624:

::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
          pass drop/VDD: 1.079 % (at most 2), 7.55 mV at u_phy (74.028, 25.224)
          pass drop/VSS: 1.1996 % (at most 2), 8.4 mV at gen_class[2].gen_queue.u_rx_class_queue.gen_slice[3].u_regfile.u_macro (136.966, 131.904)
  PASS  mutants
          pass all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
          pass control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
  figures: synth_cells=32015 die_area_um2=30577 core_area_um2=29055 cell_area_um2=7706.2 power_mw=103.32 setup_slack_ns=0.025 hold_slack_ns=0.006505
  SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - synthesized cells
     - 31,889
     - 32,015
   * - core
     - 139.21 x 208.71 um
     - 139.21 x 208.71 um
   * - setup slack, func SS
     - +2.9 ps
     - +25.0 ps
   * - hold slack, worst (shift FF)
     - +3.9 ps
     - +6.5 ps
   * - static drop, VDD / VSS
     - 2.38% / 2.79%
     - 1.08% / 1.20%
   * - clock insertion at SS, func / shift
     - 305.4 / 325.2 ps
     - 324.7 / 344.5 ps
   * - clock skew at SS
     - 30.4 ps
     - 24.6 ps
   * - verdict
     - SIGNOFF FAIL (ir)
     - SIGNOFF PASS

The own checks (``make check-own``) passed on the same layout: no unknown control output after a reset of 8 cycles on the RTL and on the synthesized netlist, 16 chains of 591 to 592 flops that shift at 100 MHz, 2.6% SLVT cells, and insertion of 300.2 to 324.7 ps in functional mode and up to 344.5 ps in shift at SS with 24.6 ps of skew. The hand-off views passed their check. Worst slack at the PHY pins from the views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Transmit pins setup
     - Transmit pins hold
     - Receive pins setup
     - Receive pins hold
   * - slow
     - 267.2 ps
     - 315.0 ps
     - 368.6 ps
     - 315.2 ps
   * - typical
     - 447.9 ps
     - 226.8 ps
     - 315.2 ps
     - 397.6 ps
   * - fast
     - 547.2 ps
     - 177.4 ps
     - 288.3 ps
     - 440.6 ps

Left open by this run: hold slack is thin in shift (+6.5 ps at FF on the forwarded clock's output against the test clock), the shift-mode insertion is 5.5 ps under its limit, both latencies sit exactly at their limits, and eight mutants survived (22, 23, 25, 90, 93, 96, 99 and 109). Sign-off's setup slack (+25 ps) is lower than the flow's last reading (+38.9 ps at global route), so the flow's margin does not carry over whole.
