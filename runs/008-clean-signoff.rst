008: whole sign-off from an emptied flow folder
===============================================

The flow's results were removed (``make clean``) and ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` rebuilt synthesis, floorplan, placement, tree, routing, the ECO round and the hand-off views from the files of commit 9fc5de8, then ran the sign-off command and the own checks. The RTL is that of the freeze (99c5e9b). Since run 007 the testbench gained two phases that catch mutants 90 and 109, and the design description now lists the ``exchange`` run, which sign-off had never run before.

The layout came out the same as in run 007 at the same thread count, so every layout figure of run 007 stands, and ``runs/signoff.csv`` did not change.

::

  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
          all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
          control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
  PASS  goals        12 of 12 items passed
  SIGNOFF PASS d2d_adapter: 29 passed; not applicable: frozen, antenna, levels, faults, record
  check-own: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - testbench runs in sign-off
     - 9
     - 10
   * - coverage, lines / branches
     - 99.2% / 97.5%
     - 99.6% / 98.1%
   * - mutants caught, all / control
     - 27 of 30 / 15 of 20
     - 27 of 30 / 17 of 20
   * - outline goals
     - not yet set
     - 4 of 4 met

The static voltage at the PHY's supply pins is 692.4 mV on VDD (7.55 mV of drop, 1.08%) and 6.13 mV on VSS (0.88%). The worst VSS drop, 8.4 mV (1.20%), lies at a class-queue regfile.

Six mutants survive: 22, 23 and 25 over all modules, 93, 96 and 99 in control logic. The testbench description gives the reason for each (Top-level testbench, Surviving mutants). Five change nothing that the ports can show, and 99 delays the first mode flit after a write by 32 cycles, a time the specification does not bound.
