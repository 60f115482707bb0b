022: spare cell islands
=======================

Run 022 puts the spare cell islands of the specification (Floorplan, Spare cells) into the layout of release 4.0 and measures what they cost. The flow of commit 45a2518, with the islands, and that of commit 911efd8, the same RTL and scripts without them, were each taken from a clean export through ``make place cts grt`` at four threads, in work folders of their own. The layout with the islands then went on through ``make route final eco``. The runs are deterministic here: the flow without islands, built twice, gave the same figures at global route.

Islands
-------

``flow/spare_cells.tcl`` runs in the stage that writes ``3_3_place_gp.odb``, after global placement and ahead of that stage's repair. It reads both tables of the specification, finds each unit's control registers by their instance path, takes the point nearest to all of them, and places the island in the nearest bin of 20 rows by 100 sites that is free of blockages and has room for it at 90% of its rows. Global placement is not changed, so the worst register paths after it are the same in both runs (+7.07 ps into ``u_tx_ingress.ready_q``). The check on the global route database gives:

.. code-block:: text

   spare_cells: tx_ingress    37 spares at (74.9, 159.2) um,  62 control registers within 32.2 um (u_tx_ingress.cfg_wait)
   spare_cells: tx_packer     37 spares at (64.0, 121.5) um, 114 control registers within 48.4 um (u_tx_packer.credit_reset)
   spare_cells: tx_framer     64 spares at (64.1, 78.8) um,  76 control registers within 43.4 um (u_tx_framer.mode_info_q[3])
   spare_cells: retry_buffer  37 spares at (53.3, 72.7) um,  68 control registers within 10.9 um (u_retry_buffer.replay_timer[0])
   spare_cells: rx_checker    37 spares at (58.7, 67.4) um,  83 control registers within 23.3 um (u_rx_checker.mode_received)
   spare_cells: rx_unpacker   37 spares at (69.5, 115.9) um,  87 control registers within 44.5 um (u_rx_unpacker.ready_class[1])
   spare_cells: rx_north      37 spares at (58.5, 159.3) um,  48 control registers within 46.8 um (u_rx_north.rx_last)
   spare_cells: link_ctrl     37 spares at (53.4, 105.3) um,  85 control registers within 52.2 um (u_link_ctrl.cfg_response_valid)
   spare_cells: class_0       37 spares at (58.8, 137.6) um,  61 control registers within 34.0 um (gen_class[0].gen_queue.u_rx_class_queue.c_start[4])
   spare_cells: class_1       37 spares at (58.7, 148.4) um,  61 control registers within 26.7 um (gen_class[1].gen_queue.u_rx_class_queue.c_start[0])
   spare_cells: class_2       37 spares at (58.6, 143.0) um,  61 control registers within 27.9 um (gen_class[2].gen_queue.u_rx_class_queue.c_start[0])
   spare_cells: class_3       37 spares at (53.4, 153.9) um,  61 control registers within 29.1 um (gen_class[3].gen_queue.u_rx_class_queue.c_write_slot[1])
   spare_cells: PASS, 12 islands as the specification gives them on .../c4/5_1_grt.odb

The link controller comes nearest to the reach of 60 um, because its configuration response registers sit at the north end beside the north path. The legalizer moved the island centres by at most 0.2 um in x and in y, and the check passed again on the final database of the ECO round. Of the 942 cells, the 444 gates and 471 tie cells are still dont_touch at global route, and the tree builder drove the 27 spare flops from its leaf buffers (25 ``BUFx4_ASAP7_75t_SL`` and 2 ``BUFx8_ASAP7_75t_SL``). The clock tree check counted 9,541 sinks against 9,514.

The first version of the check's bad inputs could not write its DEFs, because the database refuses to destroy, disconnect or change the master of a dont_touch cell or net (ODB-0362, ODB-0370, ODB-0372 and ODB-0368). The bad inputs now clear dont_touch on the spare and its tie net first, and a metal-only ECO must do the same. On them the check gives:

.. code-block:: text

   spare_cells_bad: none: exit 0, spare_cells: PASS, 12 islands as the specification gives them on .../bad/none.def
   spare_cells_bad: removed:   spare_cells: island tx_framer has 2 of 3 INVx1_ASAP7_75t_R
   spare_cells_bad: untied:   spare_cells: spare_link_ctrl_0/A is not tied to its tie cell
   spare_cells_bad: moved:   spare_cells: island class_3: control register gen_class[3].gen_queue.u_rx_class_queue.c_start[3] lies 213.5 um from the island, beyond 60 um
   spare_cells_bad: slvt:   spare_cells: spare_rx_checker_0 is SLVT (INVx1_ASAP7_75t_SL)
   spare_cells_bad: PASS, the check passed the unchanged DEF and failed on each bad one for its own reason

Scan and equivalence
--------------------

The spare flops stay off the chains, and the floorplan check and the scan check accept them by name. ``make ci-flow`` passed on the placed layout, and the scan check on the netlist of the final database gave:

.. code-block:: text

   scan_chains: 16 chains hold all 9470 scan flops, and 27 spare flops stay off them
   scan_shift: PASS, 16 chains of 591 to 592 flops shift at 100 MHz

``make equivalence`` proved the placed netlist with the spares equal to the RTL (``Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one)``), and named no spare cell. ``signoff run signoff/d2d_adapter_1200.toml --early`` on the placed DEF passed lock, placement, constrained, exceptions and sdc (SIGNOFF PARTIAL, 5 passed).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Without islands (911efd8)
     - With islands (45a2518)
   * - design area after global placement, of the core's 29,055 um2
     - 15,337 um2 (52.79%)
     - 15,419 um2 (53.07%)
   * - cells at global route, taps and macros aside
     - 37,672
     - 38,807, of which 942 spares and tie cells
   * - worst setup slack after the tree and its repair, SS
     - +38.2 ps
     - +37.2 ps
   * - worst setup slack at global route, SS
     - +36.5 ps
     - +49.3 ps
   * - worst hold slack after the tree and at global route
     - +15.0 ps (the margin)
     - +15.0 ps (the margin)
   * - overflow at global route
     - 0
     - 0
   * - global route wire length
     - 465,210 um
     - 467,878 um
   * - hold buffers at global route
     - 1,263
     - 1,377
   * - SLVT share at global route
     - 18.1%
     - 6.3%
   * - clock insertion and skew at SS, functional, after the tree
     - 290.3 to 339.0 ps, skew 48.7 ps
     - 261.4 to 310.3 ps, skew 48.9 ps
   * - detailed route violations
     - not routed
     - 0

The area grows by the 81.8 um2 that the specification gives, 0.28 points of utilization, inside the held outline. The spares have no timing path, since every input is tied and every output open, so the differences in setup slack, hold buffers and SLVT share come from the repairs taking other turns on a placement that the legalizer changed around the islands. The repair at global route started with two ends under its aim without islands and none with them, and it resized 8,821 and 4,692 cells, 5,918 and 3,689 of them by threshold alone. Nothing in the figures is worse in a way that the islands cause.

Review of the plan
------------------

A review of the spare cell plan showed that the reach of 60 um had been judged against a new chain of drive-2 gates, while a fix goes into an existing path with little slack and most spares were of drive 1 (design review, rows E1 to E9). The specification (Floorplan, Spare cells) now derives the reaches from slack and from the slowest output that a run can start from. Every set takes drive-2 cells, every island a buffer and a tie-high cell, and the framer, retry buffer and receive checker eight flops. Each unit also gets control clusters of eight gates, so that every control register lies within 13 um of one. The spare flops are stitched into the chains as the islands are placed. The flow with these changes was taken from an export through ``make place ci-flow`` (which runs ``spare-cells`` and ``spare-cells-bad``) and ``make cts grt`` at four threads, in a work folder of its own.

Three faults came up on the way. The first stitch found chains of 86 to 592 flops, because the timing-driven placement had put inverters on some chain nets and shared others with the functional inverter of a flop's QN, so the chains ended up 591 to 613 long. The stitch now follows buffers and inverters to the next scan input. The repair after the tree then sized five spare flops up to ``SDFHx2_ASAP7_75t_R``, because each now drives a stretch of a chain, and the check counts a rising-edge regular-threshold scan flop of any drive as the table's flop. Last, ``u_rx_north.rx_class[1]`` stands in the pin channel between two ingress regfiles and was 13.4 um from its nearest cluster at global routing, since a cluster took only whole bins and those beside the channel are cut by the macros. A cluster may now take a bin cut by a macro or under a channel's partial blockage, and the unit's farthest control register came to 9.8 um. The check on the global route database gives:

.. code-block:: text

   spare_cells: tx_framer     68 spares at (64.0, 80.7) um,  76 control registers within 45.3 um (u_tx_framer.mode_info_q[3])
   spare_cells: tx_framer    mix 7 AND2x2_ASAP7_75t_R, 1 AO21x2_ASAP7_75t_R, 2 AO22x2_ASAP7_75t_R, 1 AOI21x1_ASAP7_75t_R, 1 BUFx2_ASAP7_75t_R, 3 INVx2_ASAP7_75t_R, 1 NAND2x2_ASAP7_75t_R, 1 NAND3x2_ASAP7_75t_R, 1 NOR2x2_ASAP7_75t_R, 1 NOR3x2_ASAP7_75t_R, 2 OA21x2_ASAP7_75t_R, 5 OR2x2_ASAP7_75t_R, 2 OR4x2_ASAP7_75t_R, 4 OR5x2_ASAP7_75t_R, 8 SDFHx1_ASAP7_75t_R, 28 XOR2x2_ASAP7_75t_R
   spare_cells: tx_framer      5 clusters of 8 spares, control registers within 10.2 um of one (u_tx_framer.wait_count[3])
   spare_cells: rx_north      38 spares at (58.6, 159.8) um,  48 control registers within 45.8 um (u_rx_north.rx_last)
   spare_cells: rx_north       8 clusters of 8 spares, control registers within 9.8 um of one (u_rx_north.rx_valid_q)
   spare_cells: link_ctrl     38 spares at (53.4, 109.5) um,  85 control registers within 48.2 um (u_link_ctrl.cfg_response_valid)
   spare_cells: link_ctrl     11 clusters of 8 spares, control registers within 7.6 um of one (u_link_ctrl.mode_outstanding)
   spare_cells: 66 control clusters, every control register within 13 um of one of its unit
   spare_cells: PASS, 12 islands as the specification gives them on .../c4/5_1_grt.odb

The other nine islands and their clusters are alike, with 3 to 10 clusters a unit and every control register within 10.2 um of a cluster. Two bad inputs were added, and the check fails on each of the six for its own reason:

.. code-block:: text

   spare_cells_bad: removed:   spare_cells: island tx_framer has 2 of 3 INVx2_ASAP7_75t_R
   spare_cells_bad: untied:   spare_cells: spare_link_ctrl_0/A is not tied to its tie cell
   spare_cells_bad: moved:   spare_cells: island class_3: control register gen_class[3].gen_queue.u_rx_class_queue.c_start[3] lies 215.5 um from the island, beyond 60 um
   spare_cells_bad: slvt:   spare_cells: spare_rx_checker_0 is SLVT (INVx2_ASAP7_75t_SL)
   spare_cells_bad: clusters:   spare_cells: unit u_rx_north: control register u_rx_north.busy lies 201.5 um from its nearest cluster, beyond 13 um
   spare_cells_bad: unchained:   spare_cells: spare_tx_framer_60/SI is not on a scan chain
   spare_cells_bad: PASS, the check passed the unchanged DEF and failed on each bad one for its own reason

The floorplan check and the scan check no longer name the spares. ``make check-scan`` on the global route database and ``make equivalence`` on the placed netlist gave:

.. code-block:: text

   scan_chains: 16 chains hold all 9512 scan flops
   scan_shift: PASS, 16 chains of 594 to 595 flops shift at 100 MHz
   Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

.. list-table::
   :header-rows: 1

   * - Figure
     - With islands (45a2518)
     - After the review
   * - spare and tie cells
     - 942
     - 2,064, of which 528 cluster gates and 12 tie-high cells
   * - design area after global placement, of the core's 29,055 um2
     - 15,419 um2 (53.07%)
     - 15,510 um2 (53.38%)
   * - cells at global route, taps and macros aside
     - 38,807
     - 39,978
   * - worst setup slack after the tree and its repair, SS
     - +37.2 ps
     - +32.0 ps
   * - worst setup slack at global route, SS
     - +49.3 ps
     - +34.8 ps
   * - worst hold slack after the tree and at global route
     - +15.0 ps (the margin)
     - +15.0 ps (the margin)
   * - overflow at global route
     - 0
     - 0
   * - global route wire length
     - 467,878 um
     - 467,834 um
   * - hold buffers at global route
     - 1,377
     - 1,451
   * - SLVT share at global route
     - 6.3%
     - 7.1%
   * - utilization at global route, as the flow reports it
     - 54.2%
     - 54.5%
   * - clock sinks, and skew at FF after the tree
     - 9,541
     - 9,556, skew 26.4 ps
   * - scan chains
     - 591 to 592 flops, 27 spare flops off them
     - 594 to 595 flops, every flop on them

The area grows by the 91.3 um2 that the specification's new budget adds. The five worst setup endpoints at global route are functional registers, led by ``u_tx_ingress.ready_q``, the endpoint that was also worst after global placement in run 022. Its +34.8 ps lies 0.2 ps under the repair's aim of 35 ps and is met. The spare gates still have no timing path, and the spare flops' only paths are those of the chains. Run 022 saw the slack at global route move by 12.8 ps between two layouts that differed only by such cells, so the lower slack is not put down to the spares, though no run without them was made on this commit.

Not checked
-----------

The whole sign-off was not run on the layout with islands, because its configurations read the release's work folder. The power check, the netlist reset check and the gate-level testbench were not run on it either. The leakage of the spares is the specification's figure from the Liberty, not a measurement. The reach of 60 um and the fit of an island in its bin were judged on this netlist only, and a change of RTL that moves a unit's control registers apart can break the reach, which the check in CI then shows. The layout after the review was taken to global route only, so detailed routing, the final database and the ECO round were not run on it, and the integration tables were not made again from it. The clock power of the spare flops is the specification's estimate, and no power run measured it. No metal-only ECO has been made, so the hold check of an ECO path and the ``nets_rerouted`` goal are rules that no run has used yet.
