013: power baseline of release 2.0
==================================

Run 013 is ``make power-window`` on release 2.0's signed-off layout, the final netlist and parasitics of run 012 (clean clone of cb941d2), with the stage databases of that run for the roles of the cells. The check simulates the final netlist under the testbench's ``workload`` run at seed 1, two-state from a random start, dumps the block's nets, and reads the dump into the timer at the typical corner with the layout's parasitics, once over the whole run and once over the idle window. It took about 65 seconds at 4 threads.

.. code-block:: text

   power_window: PASS, workload 101.176 mW (controlled 52.176 mW), idle window 64.212 mW (controlled 15.212 mW)
   workload: 173753 pins, 100.00% annotated from the dump; clock pins of registers and memories 9512, 100.00% annotated
   idle window: cycles 1880 to 2135 (256 cycles), from 1879.000 to 2135.000 ns after the start of the run
   keep-alive idle flits in the window: 3 sent at the PHY transmit pins, 4 received at the PHY receive pins

The idle window is the last 256 whole cycles of the ``workload`` run, which ends with the testbench's credit check. In it the link is active in retry-256 mode both ways, the init exchange was done more than 1,500 cycles before, no flit and no configuration request is offered at either end, and the last ``tx_credit`` pulse came 43 cycles before it. The testbench finds the protocol layer's credit pool full at the end of the run, so the pool is full throughout the window. Keep-alive idle flits still pass, as the link protocol sends them. The check fails if any of this is not seen in the dump (Own checks, in the checks folder's description).

Sign-off's figure for the same layout is 100.736 mW. The check's 0.44 mW more come from the layout's own parasitics, which carry 9.2% more wire capacitance than sign-off's typical extraction (about 0.37 mW of switching), and from the random start, which moved the total by 0.05 mW between two seeds. Neither side counts glitches, and the memories have typical views only, so every figure here is an estimate.

Power by group
--------------

The fixed per-macro figures of the limits (2.5 mW for each of 4 retry SRAMs, 1.2 mW for each of 20 regfiles, 15 mW for the PHY) are added to the timer's total. The rest is the power that the design controls.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Workload
     - Idle window
   * - internal
     - 39.435
     - 9.424
   * - switching
     - 9.603
     - 2.641
   * - leakage
     - 3.138
     - 3.147
   * - sequential
     - 11.760
     - 8.221
   * - combinational
     - 7.669
     - 0.126
   * - clock network
     - 3.964
     - 3.767
   * - macro (Liberty)
     - 28.783
     - 3.098
   * - controlled
     - 52.176
     - 15.212
   * - fixed per-macro figures
     - 49.000
     - 49.000
   * - total
     - 101.176
     - 64.212

Power by role
-------------

.. list-table::
   :header-rows: 1

   * - Role
     - Cells
     - Workload (mW)
     - Idle window (mW)
   * - receive-queue regfiles, ``rclk``
     - 16
     - 8.484
     - 0
   * - receive-queue regfiles, ``wclk``
     - 16
     - 8.484
     - 0
   * - retry SRAMs, ``clk``
     - 4
     - 8.383
     - 0
   * - transmit-queue regfiles, ``rclk`` and ``wclk``
     - 4
     - 0
     - 0
   * - memory data pins and outputs
     - 24
     - 0.300
     - 0
   * - memory leakage
     - 24
     - 3.094
     - 3.094
   * - register clock pins behind a clock gate
     - 2,688
     - 0.000
     - 0.000
   * - register clock pins on the root clock
     - 6,780
     - 7.715
     - 8.190
   * - register data pins, outputs and leakage
     - 9,468
     - 4.045
     - 0.031
   * - clock tree
     - 349
     - 3.916
     - 3.727
   * - clock gates
     - 102
     - 0.043
     - 0.035
   * - logic from synthesis
     - 13,785
     - 1.994
     - 0.049
   * - port buffers
     - 565
     - 0.282
     - 0.004
   * - setup repair, added and resized
     - 5,950
     - 1.751
     - 0.021
   * - hold repair, added and resized
     - 3,703
     - 0.993
     - 0.010
   * - design repair, added and resized
     - 5,116
     - 2.655
     - 0.048

By unit, the retry buffer draws 9.1 mW at the workload, each receive queue 5.0 mW, the unpacker 3.5 mW, and the framer, packer and ingress 2.2 to 2.6 mW each. In the idle window the top level's clock tree (3.8 mW with the PHY's nets) and the unpacker (1.7 mW) lead.

Memory clock pulses
-------------------

Each memory clock pulse costs 2.69 pJ by the macros' Liberty views (1.345 pJ on each edge), and the check's pulse count times that energy lies within 0.1% of the timer's memory clock power (25.351 against 25.374 mW).

.. list-table::
   :header-rows: 1

   * - Memory pins, workload
     - Pulses each
     - With a read
     - With a write
     - Without access
   * - receive-queue regfile ``wclk``, classes 0 to 2
     - 420
     - 0
     - 416
     - 4
   * - receive-queue regfile ``rclk``, classes 0 to 2
     - 420
     - 416
     - 0
     - 4
   * - receive-queue regfile ``wclk``, class 3
     - 424
     - 0
     - 416
     - 8
   * - receive-queue regfile ``rclk``, class 3
     - 424
     - 419
     - 0
     - 5
   * - retry SRAM ``clk``
     - 1,664
     - 0
     - 1,664
     - 0
   * - transmit-queue regfile ``wclk`` and ``rclk``
     - 0
     - 0
     - 0
     - 0

In the idle window no memory clock pulses. The 148 pulses without access at the workload are the receive queues' shared clock, which one gate opens for a write or a read and so pulses both ports.

What the baseline shows
-----------------------

At the workload the memories' clock pins take 25.4 mW of the 52.2 mW that the design controls. Each receive-queue regfile is read as often as it is written (416 times each), because the north path reads a beat in the cycle in which it arrives whenever the queue holds nothing older. Such a read is of the entry being written, and the north path takes its data from the queue bypass register, not from the regfile. With the read port gated apart, 32 of the 416 reads remained (run 014), so 92% of the read port's half of the queue power (8.5 mW) does no work. The write half does, because a flit whose first half has been passed north is sent again from the queue's first beat after an abort (Receive path, in the specification), so the write stays. The retry SRAMs write every transmitted beat and are read only in a replay, which the workload has none of, so their 8.4 mW is the retry function's price. The transmit queues already pass beats around their memory while the queue is empty, and are idle at the workload.

In the idle window the memories are quiet, and 11.9 of the 15.2 controlled milliwatts are the clock pins of the 6,780 registers on the root clock (8.2 mW) and the clock tree that drives them (3.7 mW). Their data pins draw 0.03 mW, so almost none of that clock power moves a value. The memories' leakage (3.1 mW) cannot be changed by the design. Halving the idle figure therefore needs most of the root-clocked registers behind clock gates that the idle link shuts, so that both their clock pins and the tree branches behind the gates stop. At the workload the same gates save the cycles without a beat.

Repair buffers (hold 1.0 mW, setup and design repair 4.4 mW at the workload) toggle with their data and draw little in the idle window. They follow the layout and were left to the re-implementation, as was the clock tree's build, whose power falls with the gated branches.

These findings are the reason for lifting release 2.0's RTL freeze (RTL freeze, in the run table's page).
