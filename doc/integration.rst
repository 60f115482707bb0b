Possumhaw-D2D integration
=========================

``d2d_adapter`` is a hard block of the chiplet I/O die. The die carries four instances, one for each compute-die link. Each instance connects the protocol layer, which abuts its north edge, to the link PHY (``d2d_phy``), which is placed inside the block against its south edge. The link leaves the die through the PHY, so every instance stands with its south edge on a die edge. All four instances are the same layout, and each has its own clock, reset, test and supply pins. The block is offered at two speed grades, 1.0 GHz and 1.2 GHz, from one layout (see Speed grades).

This reference gives what the chip needs to place, connect, time, supply and test the block from its hand-off views. The behaviour at the ports is given in the interface description (Possumhaw-D2D interface) and the link protocol in the specification (Possumhaw-D2D specification). Every figure from a run names that run. The figures come from run 025, the sign-off of release 4.2, whose flow built the layout at the 1.2 GHz grade from the RTL to the GDS with its ECO round on a clean clone of commit 93fc0de, and whose ``--release`` runs in the same clone signed it off at both grades. They describe that final layout, the database of the ECO round (``c4_eco``), unless another run is named. The tables of the clock tree, the port registers, the timing, the PHY pins, the power, the testbench figures and the spare cells are generated from the sign-off runs of both grades on one layout, its hand-off views, the logs of the own clock-tree and spare cell checks and the report of the own power check (see Hand-off views), and each states the run, the layout database and the commit that it comes from. All coordinates are in um from the lower-left corner of the block in orientation N.

Release 4.2
-----------

Release 4.2 behaves at the ports exactly as release 4.1, whose RTL it keeps. Its layout was built anew from the repair after the clock tree onward, with the spare flops held at their regular-threshold cell from then on, so the netlist, the abstract's obstructions, the Liberty models and the parasitics of the hand-off differ from release 4.1's. The pins, the outline, the keep-outs, the supply grid and bump map, every latency and the places of the spare cells are release 4.1's. The spare cells are unused.

Release 4.1
-----------

Release 4.1 differs from release 4.0 at the ports only at the end of an init exchange. Its receiver is active from the cycle after the exchange completes, so it takes data, raw and mode flits that a far end sends right behind its final init flit, answers far init flits with the complete bit clear that arrive after the completion, and requests NAKs for bad halves from then on. Its transmitter, its ``STATUS`` bit and the first ``tx_credit`` after ``credit_reset`` still wait for the last init flit of the exchange, and a completion sends exactly one final init flit (Possumhaw-D2D specification, Init exchange). In the testbench's ``workload`` run the only change at the pins is one more init flit at bring-up, the answer to a far init flit that release 4.0 left unanswered (run 024). A far end of release 4.0 works with release 4.1, but it still refuses, and recovers by replay, data sent right behind a final in the retry modes, and loses such raw flits in raw mode. The link format, the registers, the pins, the outline, the keep-outs, the supply grid and bump map and every latency are release 4.0's. The layout was built anew, so the netlist, the abstract's obstructions, the Liberty models and the parasitics of the hand-off differ from release 4.0's. The spare cells are release 4.0's islands and clusters, unused.

Speed grades
------------

Both grades use the same layout, netlist, abstract, Liberty models and parasitics. The grade sets only the period of the link clock, which ``refclk``, ``lclk`` and ``fwd_clk`` share. Every latency, reset length and timer in the specification is counted in link clock cycles, so each is the same number of cycles at both grades and scales with the period in time.

.. list-table:: Speed grades
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - ``SPEED_GRADE``
     - 1000
     - 1200
   * - link clock period
     - 1000 ps
     - 833 ps
   * - functional constraints in the hand-off
     - ``d2d_adapter_1000_func.sdc``
     - ``d2d_adapter_1200_func.sdc``
   * - sign-off configuration
     - ``signoff/d2d_adapter.toml``
     - ``signoff/d2d_adapter_1200.toml``
   * - throughput per direction, 256-byte flits
     - 32 GB/s
     - 38.4 GB/s
   * - retry-68 throughput per direction (68 bytes in three cycles)
     - 22.7 GB/s
     - 27.2 GB/s
   * - latency limit, north pins to PHY pins, retry mode without contention
     - 9 cycles (9.0 ns)
     - 9 cycles (7.5 ns)
   * - latency limit, PHY pins to north pins, retry mode without contention
     - 10 cycles (10.0 ns)
     - 10 cycles (8.3 ns)
   * - power goal at the workload, fixed per-macro figures included
     - 93.0 mW
     - 96.7 mW

The pins, the outline, the keep-outs, the supply grid and bump map, the shift mode and the PHY's figures do not change with the grade. The PHY's pin timing (Possumhaw-D2D interface, PHY pins) is stated against ``lclk`` in ps and holds at both periods. The north interface keeps its 400 ps of input and output delay against ``fwd_clk`` at both grades, so the protocol layer's budget does not change, while the block has 167 ps less of the 1.2 GHz period for its own side.

Constraints
^^^^^^^^^^^

The functional constraints of the repository (``constraints/func.sdc``) hold one table that gives each grade its period in ps and read the grade from the environment variable ``SPEED_GRADE``. The period sets the ``refclk`` clock, from which ``lclk`` and ``fwd_clk`` are generated, and the one-period bound on ``rst_n``. Uncertainty, derating, port drivers and loads, and every port delay are the same at both grades. ``make`` exports ``SPEED_GRADE`` with a default of 1200, the grade that the layout is built for, and derives the testbench's clock period from the same table (``flow/speed_grade.py``). Each sign-off configuration sets ``SPEED_GRADE`` for its functional mode. The hand-off carries the functional constraints of each grade with the period written in as a number, so that they read in any timer without the environment variable.

The shift constraints (``constraints/shift.sdc``) are the same at both grades. They time ``scan_clk`` at 100 MHz and keep ``lclk`` at 1000 ps, where it only bounds the crossings between the chains and the PHY's pins (see Test).

Timing models
^^^^^^^^^^^^^

One Liberty model for each corner serves both grades. The models state the block at its pins as delays from ``refclk`` and as setup and hold requirements against ``refclk``, and none of these depends on the period. The period reaches only the timing between the block's own registers, which a model of its pins does not carry and which each grade's sign-off run checks. The one-period bound on ``rst_n`` does not reach the model either, which gives ``rst_n`` a setup requirement against ``refclk`` at both grades. ``make views`` writes the models, abstract and parasitics from the constraints of each grade and stops unless they come out byte for byte the same, so a change that made them depend on the grade stops the build of the views.

The chip's own constraints set the period of the clock at the instance's ``refclk`` pin, and the Liberty model is timed against it. The reports at the PHY pins are written for each grade, since their slack depends on the period.

Power at both grades
^^^^^^^^^^^^^^^^^^^^

Sign-off adds the fixed per-macro figures of the limits to the timer's power at both grades: 2.5 mW per ``fakeram_256x64``, 1.2 mW per ``fakeregfile_64x64`` and 15 mW for the PHY. These figures are given without a frequency, so they are taken as given at 1.2 GHz and not scaled with the clock, and the power and static drop at that grade rest on that assumption.

Testbench figures
^^^^^^^^^^^^^^^^^

The testbench runs at the period of each grade in that grade's sign-off run. It measures the throughput of 256-byte flits in retry-256 and of 68-byte flits in retry-68, and both latencies in cycles. The table of these figures is generated from the two runs.

.. begin bench table
.. generated by doc/integration_tables.py; edit the script, not the table

The figures below are those of run 025, read from the testbench runs of the sign-off runs in ``build/signoff/release_1000`` (1.0 GHz, SIGNOFF PASS, release run) and ``build/signoff/release_1200`` (1.2 GHz, SIGNOFF PASS, release run). The layout is the database ``c4_eco/6_final.odb`` of 2026-12-26T14:44Z, whose hand-off views were built at commit 93fc0de. The testbench passed 10 of 10 runs at 1.0 GHz and 10 of 10 runs at 1.2 GHz.

.. list-table:: Testbench figures at each grade
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - throughput per direction, 256-byte flits in retry-256, transmit
     - 32 GB/s
     - 38.415 GB/s
   * - throughput per direction, 256-byte flits in retry-256, receive
     - 32 GB/s
     - 38.415 GB/s
   * - retry-68 throughput, transmit
     - 22.667 GB/s
     - 27.211 GB/s
   * - retry-68 throughput, receive
     - 22.667 GB/s
     - 27.211 GB/s
   * - latency, north pins to PHY pins
     - 9 cycles (9.00 ns)
     - 9 cycles (7.50 ns)
   * - latency, PHY pins to north pins
     - 10 cycles (10.00 ns)
     - 10 cycles (8.33 ns)

.. end bench table

Placement
---------

Outline
^^^^^^^

.. list-table:: Outline (run 020)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - die (block outline)
     - 143.532 x 213.03 um, 30,576.6 um2
   * - core
     - 139.212 x 208.71 um, from (2.16, 2.16) to (141.372, 210.87)
   * - core margin
     - 2.16 um on every side, free of cells
   * - core aspect and starting utilization
     - 1.4992, and 51.90% at the start of placement on the synthesized netlist of 31,476 cells (51.85% by the floorplan plan's estimate)
   * - placed standard cells
     - 37,676 with buffers and the clock tree, not counting tap, fill and decap cells
   * - PHY
     - 72 x 24 um at (35.856, 2.16), orientation N, centred on the south edge
   * - memories
     - 4 ``fakeram_256x64`` in the south corners, 20 ``fakeregfile_64x64`` in four columns down the east and west sides and in the north centre
   * - signal layers
     - M1 to M7
   * - supply layers
     - M8 and M9, with VDD and VSS pins on M9 and at the ends of the M8 straps

The outline was derived in run 007 from the synthesized netlist at 52% utilization and a 1.5 aspect, and is held as a sign-off goal from run 008 on. The floorplan refuses a netlist that would start placement on it more than 2 points from 52% utilization. The macro placement and the slicing of the data path are described in the specification (Possumhaw-D2D specification, Floorplan).

Orientation
^^^^^^^^^^^

The block is built for orientation N, with the protocol layer to the north and the PHY's link side facing the die edge to the south. An instance on the die's south edge is placed in N, and an instance on the die's north edge in S (turned by 180 degrees), so that in both cases the north pins face the protocol layer and the PHY faces the die edge. In S the pins keep their order along the edge as seen from the block, so on the chip byte 0 lies at the east end and a pin's x from the instance's lower-left corner is 143.532 um minus its x in the pin tables.

The block must not be turned by 90 or 270 degrees. ASAP7 gives each routing layer one preferred direction for the whole chip, and the block's edge pins on M5, its rows and its M8 and M9 straps are drawn for N. A link can therefore leave only through the die's north or south edge.

The mirrored orientations FN (on the die's south edge) and FS (on its north edge) also keep the north pins toward the protocol layer and the PHY toward the die edge, but they mirror the PHY and reverse the byte order along both edges compared with N and S. They can be used only if the PHY team accepts a mirrored PHY, which the PHY's views do not state.

The block's M5 pins lie 0.012 um plus a multiple of 0.048 um from its lower-left corner. On a chip whose M5 tracks start 0.012 um from its origin at a 0.048 um pitch, as the kit sets them up, an instance in N needs its origin on a multiple of 0.048 um and an instance in S needs it 0.012 um past one, so that the pins land on tracks.

Edges and neighbours
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Edge
     - Faces
     - What it needs
   * - north
     - protocol layer, abutted
     - the protocol layer's pins meet the block's M5 pins at the same x (see Pins), and its M9 shapes at the edge either meet the block's M9 straps net for net or stay clear of them
   * - south
     - die edge
     - the PHY's south face stands 2.16 um inside this edge, and the die's own edge structures lie beyond it
   * - east, west
     - other blocks, or another instance
     - no signal crosses, so a neighbour needs no pins here. The block's M8 straps end on these edges as VDD and VSS pin shapes, so a neighbour's M8 shapes at the edge must meet them net for net or stay clear

Two instances in the same orientation can abut on their east and west edges, because their M8 strap ends then meet at the same heights net for net. The M9 straps are centred at x = 4 + 8n um (VDD) and x = 8 + 8n um (VSS), and the M8 straps at y = 4 + 8n um (VSS) and y = 6.6 + 8n um (VDD), each 1.6 um wide.

Keep-outs
^^^^^^^^^

The abstract obstructs M1 to M9 over the whole outline, so the chip routes nothing over the block and places nothing inside it. Inside the block the PHY has a 4 um halo free of cells on its west, east and north sides, from (31.856, 2.16) to (111.856, 30.16), and signal routing over it is blocked below M7.

The M8 and M9 grid has an opening over the PHY, from (35.856, 2.16) to (107.856, 26.16), for the PHY's analog supply bumps. The block's M8 and M9 straps stop at least 1 um clear of it. The abstract does not show the opening, because it obstructs M8 and M9 over the whole outline, so the chip takes the opening from this section and from the floorplan (``flow/floorplan.py``). The connection from the chip's bumps to the PHY through the opening is not part of the block's views and comes from the PHY team's own data.

Pins
----

Every signal pin is on M5 and reaches the block's edge. The north edge carries the interface to the protocol layer, with ``tx_data`` and ``rx_data`` interleaved by byte. Bytes 0 to 15 lie in the west half and bytes 16 to 31 in the east half, as the data path inside is sliced, and the control pins and ``fwd_clk`` sit in the centre. The south edge carries the clock, reset and test pins in two groups beside the PHY. The east and west edges carry no signal. The functions of the ports are given in the interface description (Possumhaw-D2D interface, Ports).

The tables below are generated by ``doc/pin_map.py`` from the final DEF and the PHY's LEF, and are refreshed with ``python3 doc/pin_map.py --def DEF --phy-lef views/d2d_phy.lef --run RUN --update doc/integration.rst``.

.. begin pin tables
.. generated by doc/pin_map.py from the final DEF of run 025; edit the script, not the tables

The north edge holds 532 pins on M5, each 0.024 um wide and 0.084 um deep from the edge, with centres at y = 212.988 um and from x = 6.492 to 137.052 um. Neighbouring pins are 0.240 um or 0.288 um apart (466 steps of 0.240 um, 65 steps of 0.288 um).

.. list-table:: North edge, data by byte slice (x of pin centres, um)
   :header-rows: 1
   :widths: 8 22 20 22 20

   * - Byte
     - Transmit bits
     - x
     - Receive bits
     - x
   * - 0
     - ``tx_data[7:0]``
     - 6.492 to 8.220
     - ``rx_data[7:0]``
     - 8.460 to 10.188
   * - 1
     - ``tx_data[15:8]``
     - 10.428 to 12.156
     - ``rx_data[15:8]``
     - 12.396 to 14.124
   * - 2
     - ``tx_data[23:16]``
     - 14.364 to 16.092
     - ``rx_data[23:16]``
     - 16.332 to 18.060
   * - 3
     - ``tx_data[31:24]``
     - 18.300 to 20.028
     - ``rx_data[31:24]``
     - 20.268 to 21.948
   * - 4
     - ``tx_data[39:32]``
     - 22.236 to 23.916
     - ``rx_data[39:32]``
     - 24.204 to 25.884
   * - 5
     - ``tx_data[47:40]``
     - 26.172 to 27.852
     - ``rx_data[47:40]``
     - 28.140 to 29.820
   * - 6
     - ``tx_data[55:48]``
     - 30.108 to 31.788
     - ``rx_data[55:48]``
     - 32.076 to 33.756
   * - 7
     - ``tx_data[63:56]``
     - 34.044 to 35.724
     - ``rx_data[63:56]``
     - 35.964 to 37.692
   * - 8
     - ``tx_data[71:64]``
     - 37.932 to 39.660
     - ``rx_data[71:64]``
     - 39.900 to 41.628
   * - 9
     - ``tx_data[79:72]``
     - 41.868 to 43.596
     - ``rx_data[79:72]``
     - 43.836 to 45.564
   * - 10
     - ``tx_data[87:80]``
     - 45.804 to 47.532
     - ``rx_data[87:80]``
     - 47.772 to 49.500
   * - 11
     - ``tx_data[95:88]``
     - 49.740 to 51.468
     - ``rx_data[95:88]``
     - 51.708 to 53.436
   * - 12
     - ``tx_data[103:96]``
     - 53.676 to 55.404
     - ``rx_data[103:96]``
     - 55.644 to 57.372
   * - 13
     - ``tx_data[111:104]``
     - 57.612 to 59.340
     - ``rx_data[111:104]``
     - 59.580 to 61.308
   * - 14
     - ``tx_data[119:112]``
     - 61.548 to 63.276
     - ``rx_data[119:112]``
     - 63.516 to 65.244
   * - 15
     - ``tx_data[127:120]``
     - 65.484 to 67.212
     - ``rx_data[127:120]``
     - 67.452 to 69.180
   * - 16
     - ``tx_data[135:128]``
     - 74.364 to 76.092
     - ``rx_data[135:128]``
     - 76.332 to 78.060
   * - 17
     - ``tx_data[143:136]``
     - 78.300 to 79.980
     - ``rx_data[143:136]``
     - 80.268 to 81.948
   * - 18
     - ``tx_data[151:144]``
     - 82.236 to 83.916
     - ``rx_data[151:144]``
     - 84.204 to 85.884
   * - 19
     - ``tx_data[159:152]``
     - 86.172 to 87.852
     - ``rx_data[159:152]``
     - 88.140 to 89.820
   * - 20
     - ``tx_data[167:160]``
     - 90.108 to 91.788
     - ``rx_data[167:160]``
     - 92.076 to 93.756
   * - 21
     - ``tx_data[175:168]``
     - 93.996 to 95.724
     - ``rx_data[175:168]``
     - 95.964 to 97.692
   * - 22
     - ``tx_data[183:176]``
     - 97.932 to 99.660
     - ``rx_data[183:176]``
     - 99.900 to 101.628
   * - 23
     - ``tx_data[191:184]``
     - 101.868 to 103.596
     - ``rx_data[191:184]``
     - 103.836 to 105.564
   * - 24
     - ``tx_data[199:192]``
     - 105.804 to 107.532
     - ``rx_data[199:192]``
     - 107.772 to 109.500
   * - 25
     - ``tx_data[207:200]``
     - 109.740 to 111.468
     - ``rx_data[207:200]``
     - 111.708 to 113.436
   * - 26
     - ``tx_data[215:208]``
     - 113.676 to 115.404
     - ``rx_data[215:208]``
     - 115.644 to 117.372
   * - 27
     - ``tx_data[223:216]``
     - 117.612 to 119.340
     - ``rx_data[223:216]``
     - 119.580 to 121.308
   * - 28
     - ``tx_data[231:224]``
     - 121.548 to 123.276
     - ``rx_data[231:224]``
     - 123.516 to 125.244
   * - 29
     - ``tx_data[239:232]``
     - 125.484 to 127.212
     - ``rx_data[239:232]``
     - 127.452 to 129.180
   * - 30
     - ``tx_data[247:240]``
     - 129.420 to 131.148
     - ``rx_data[247:240]``
     - 131.388 to 133.116
   * - 31
     - ``tx_data[255:248]``
     - 133.356 to 135.084
     - ``rx_data[255:248]``
     - 135.324 to 137.052

.. list-table:: North edge, control in the centre (x of pin centres, um)
   :header-rows: 1
   :widths: 40 20 40

   * - Port
     - Direction
     - x
   * - ``credit_reset``
     - output
     - 69.420
   * - ``rx_abort``
     - output
     - 69.660
   * - ``rx_cfg``
     - output
     - 69.900
   * - ``rx_class[1:0]``
     - output
     - 70.188 to 70.428
   * - ``rx_credit[3:0]``
     - input
     - 70.668 to 71.388
   * - ``fwd_clk``
     - output
     - 71.628
   * - ``rx_last``
     - output
     - 71.868
   * - ``rx_valid``
     - output
     - 72.156
   * - ``tx_cfg``
     - input
     - 72.396
   * - ``tx_cfg_ready``
     - output
     - 72.636
   * - ``tx_credit[3:0]``
     - output
     - 72.876 to 73.596
   * - ``tx_ready``
     - output
     - 73.836
   * - ``tx_valid``
     - input
     - 74.124

The south edge holds 37 pins on M5 with centres at y = 0.042 um, in two groups beside the PHY.

.. list-table:: South edge, scan chains (x of pin centres, um)
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - ``scan_in``
     - ``scan_out``
   * - 0
     - 19.980
     - 20.604
   * - 1
     - 21.228
     - 21.852
   * - 2
     - 22.524
     - 23.148
   * - 3
     - 23.772
     - 24.396
   * - 4
     - 25.068
     - 25.692
   * - 5
     - 26.316
     - 26.940
   * - 6
     - 27.612
     - 28.236
   * - 7
     - 28.860
     - 29.484
   * - 8
     - 112.956
     - 113.532
   * - 9
     - 114.108
     - 114.684
   * - 10
     - 115.308
     - 115.884
   * - 11
     - 116.460
     - 117.084
   * - 12
     - 117.660
     - 118.236
   * - 13
     - 118.812
     - 119.436
   * - 14
     - 120.012
     - 120.588
   * - 15
     - 121.212
     - 121.788

.. list-table:: South edge, clock, reset and test control (x of pin centres, um)
   :header-rows: 1
   :widths: 40 20 40

   * - Port
     - Direction
     - x
   * - ``refclk``
     - input
     - 30.156
   * - ``rst_n``
     - input
     - 30.780
   * - ``scan_clk``
     - input
     - 122.364
   * - ``scan_en``
     - input
     - 122.940
   * - ``test_mode``
     - input
     - 123.564

The PHY (72 x 24 um) stands at (35.856, 2.160) um in orientation N. Its pins lie on its north face on M5, reaching 0.384 um into the macro from y = 26.160 um. Each transmit byte is followed by the receive byte of the same number.

.. list-table:: PHY face (x of pin centres in the block, um)
   :header-rows: 1
   :widths: 60 40

   * - Pins
     - x
   * - ``tx_data[127:0]``, ``rx_data[127:0]``, bytes 0 to 15, west half
     - 37.260 to 71.148
   * - ``tx_data[255:128]``, ``rx_data[255:128]``, bytes 16 to 31, east half
     - 72.492 to 106.380
   * - ``tx_valid``
     - 71.340
   * - ``tx_start``
     - 71.436
   * - ``retrain``
     - 71.532
   * - ``refclk``
     - 71.724
   * - ``lclk``
     - 71.916
   * - ``rx_valid``
     - 72.108
   * - ``rx_start``
     - 72.204
   * - ``link_up``
     - 72.300
   * - ``VDD`` (8 pins)
     - 40.956, 49.788, 58.620, 67.452, 80.604, 89.436, 98.268, 107.100
   * - ``VSS`` (8 pins)
     - 36.540, 45.372, 54.204, 63.036, 76.188, 85.020, 93.852, 102.684

.. end pin tables

The PHY's pins are inside the block and are connected by its own routing. They are listed for the timing reports at the PHY pins and for the PHY team. The PHY's link side and its analog supplies are not in its views.

The block's constraints take a ``BUFx4_ASAP7_75t_R`` driver on every input and a load of 2.0 fF on every output. Every port meets a buffer before any logic. The chip's drivers and loads at the pins must be checked against the Liberty models of the block.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 46 12 28

   * - Clock
     - Source
     - Period
     - Mode
   * - ``refclk``
     - port ``refclk``, whose only sink is the PHY's ``refclk`` pin
     - 1000 or 833 ps, by grade
     - func
   * - ``lclk``
     - the PHY's ``lclk`` pin (``u_phy/lclk``), defined there as a clock generated from ``refclk`` and divided by 1, then the clock multiplexer and the tree
     - as ``refclk``
     - func (``test_mode`` low)
   * - ``fwd_clk``
     - the tree's trunk ahead of every clock gate, out on port ``fwd_clk``, defined at that port as a clock generated from the PHY's ``lclk`` pin (``u_phy/lclk``, master clock ``lclk``) and divided by 1
     - as ``refclk``
     - func, and carries ``scan_clk`` in test mode
   * - ``scan_clk``
     - port ``scan_clk``, through the clock multiplexer and the same tree
     - 10 ns
     - shift (``test_mode`` and ``scan_en`` high)

``refclk`` is the PHY's reference at the frequency of the grade. The PHY views model the PLL as an arc of zero delay from ``refclk`` to ``lclk``, so the block's Liberty models state every arc from ``refclk``. The block's own constraints define ``lclk`` on the PHY's pin and not at the port, because the sign-off timer finds no common clock path across the PHY's arc and would otherwise give the tree no reconvergence credit. The real PLL delay shifts the ports and ``fwd_clk`` alike, so it cancels on the north interface, but it does appear in any path that the chip times from ``refclk`` to the block's ports without ``fwd_clk``.

North interface
^^^^^^^^^^^^^^^

The north ports are timed against ``fwd_clk`` as it appears at the block's ``fwd_clk`` pin, with 400 ps of input and output delay (Possumhaw-D2D specification, Clocking). The block's func constraints define ``fwd_clk`` at that pin as a clock generated from the PHY's ``lclk`` pin and divided by 1. That pin lies inside the block, and the block's Liberty models state every arc from ``refclk``, so in the chip's constraints ``fwd_clk`` is defined at the instance's ``fwd_clk`` pin as a clock generated from the clock at the instance's ``refclk`` pin and divided by 1.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Direction
     - Block's constraint
     - Protocol layer's budget
   * - into the block (``tx_valid``, ``tx_data``, ``tx_cfg``, ``rx_credit``)
     - input delay at most 400 ps and at least 0 ps after the ``fwd_clk`` edge at the pin
     - its clock-to-output and wire to the block's pin within 400 ps of that edge, and no change before it
   * - out of the block (every other north output)
     - output delay of 400 ps before the next edge, and 0 ps for hold
     - 400 ps for wire and setup before the next edge at the pin, and a hold requirement of at most 0 ps after the edge at the pin

The block adds its own uncertainty of 30 ps for setup and 8 ps for hold on top of these budgets. Any delay that the protocol layer puts on ``fwd_clk`` between the block's pin and its own registers counts against its side of the budget.

The north ports are registered at the block's edge (Possumhaw-D2D specification, Latency). Sign-off holds these port registers within 50 ps of their mean clock arrival in func at 1.0 GHz, within 41.65 ps at 1.2 GHz, and within 500 ps in shift.

.. begin port register table
.. generated by doc/integration_tables.py; edit the script, not the table

The figures below are those of run 025, read from the sign-off runs in ``build/signoff/release_1000`` (1.0 GHz, SIGNOFF PASS, release run) and ``build/signoff/release_1200`` (1.2 GHz, SIGNOFF PASS, release run). The layout is the database ``c4_eco/6_final.odb`` of 2026-12-26T14:44Z, whose hand-off views were built at commit 93fc0de.

.. list-table:: Port registers
   :header-rows: 1

   * - Grade
     - Mode
     - Corner
     - Clock
     - Port registers
     - Mean arrival
     - Widest distance from the mean
   * - 1.0 GHz
     - func
     - SS
     - ``lclk``
     - 591
     - 268.2 ps
     - 28.2 ps
   * - 1.0 GHz
     - func
     - TT
     - ``lclk``
     - 591
     - 205.3 ps
     - 22.6 ps
   * - 1.0 GHz
     - func
     - FF
     - ``lclk``
     - 591
     - 170.9 ps
     - 19.0 ps
   * - 1.0 GHz
     - shift
     - SS
     - ``scan_clk``
     - 607
     - 268.3 ps
     - 28.0 ps
   * - 1.0 GHz
     - shift
     - TT
     - ``scan_clk``
     - 607
     - 205.3 ps
     - 22.5 ps
   * - 1.0 GHz
     - shift
     - FF
     - ``scan_clk``
     - 607
     - 170.4 ps
     - 18.9 ps
   * - 1.2 GHz
     - func
     - SS
     - ``lclk``
     - 591
     - 268.2 ps
     - 28.2 ps
   * - 1.2 GHz
     - func
     - TT
     - ``lclk``
     - 591
     - 205.3 ps
     - 22.6 ps
   * - 1.2 GHz
     - func
     - FF
     - ``lclk``
     - 591
     - 170.9 ps
     - 19.0 ps
   * - 1.2 GHz
     - shift
     - SS
     - ``scan_clk``
     - 607
     - 268.3 ps
     - 28.0 ps
   * - 1.2 GHz
     - shift
     - TT
     - ``scan_clk``
     - 607
     - 205.3 ps
     - 22.5 ps
   * - 1.2 GHz
     - shift
     - FF
     - ``scan_clk``
     - 607
     - 170.4 ps
     - 18.9 ps

.. end port register table

In test mode the clock multiplexer sends ``scan_clk`` down the whole tree, so ``fwd_clk`` then carries ``scan_clk``.

Tree as built
^^^^^^^^^^^^^

The tree is rooted at the clock multiplexer beside the PHY and is built from super-low-threshold buffers with wires on M5 and above. The limits are 350 ps of insertion from the PHY's ``lclk`` pin at SS and 80 ps of skew over all sinks, memory clock pins included. The shift tree is timed from the ``scan_clk`` port, and the insertion limit does not bind it.

.. begin clock tree table
.. generated by doc/integration_tables.py; edit the script, not the table

The figures below are those of run 025, read from the logs of the own clock-tree check in ``build/checks/clock``, and the clock slew from the sign-off runs in ``build/signoff/release_1000`` (1.0 GHz, SIGNOFF PASS, release run) and ``build/signoff/release_1200`` (1.2 GHz, SIGNOFF PASS, release run). The layout is the database ``c4_eco/6_final.odb`` of 2026-12-26T14:44Z, whose hand-off views were built at commit 93fc0de. The own clock-tree check passed in each mode and corner.

.. list-table:: Insertion and skew, own clock-tree check on the extracted layout
   :header-rows: 1

   * - Mode
     - Corner
     - Root
     - Sinks
     - Insertion
     - Skew
   * - func
     - SS
     - ``u_phy/lclk``
     - 9,557
     - 257.7 to 298.4 ps
     - 40.7 ps
   * - func
     - FF
     - ``u_phy/lclk``
     - 9,557
     - 163.8 to 192.4 ps
     - 28.6 ps
   * - shift
     - SS
     - ``scan_clk``
     - 9,557
     - 276.1 to 316.8 ps
     - 40.7 ps
   * - shift
     - FF
     - ``scan_clk``
     - 9,557
     - 172.8 to 201.4 ps
     - 28.6 ps

The worst slew that sign-off measured at a clock pin is 37.2 ps in func at TT and 37.2 ps in shift at TT at every grade, against its limit of 60 ps.

.. end clock tree table

Timing as signed off
^^^^^^^^^^^^^^^^^^^^

Each grade is signed off in a run of its own, on the same layout and in both modes, at SS (0.63 V, 100 C), TT and FF, with extracted parasitics, 5% OCV, and 30 ps of setup and 8 ps of hold uncertainty. The delays of the memories and the PHY are derated by 10% instead of 5%, because their views are typical only or the same at every corner. Output setup and output hold are the checks at the output ports.

.. begin timing table
.. generated by doc/integration_tables.py; edit the script, not the table

The figures below are those of run 025, read from the sign-off runs in ``build/signoff/release_1000`` (1.0 GHz, SIGNOFF PASS, release run) and ``build/signoff/release_1200`` (1.2 GHz, SIGNOFF PASS, release run). The layout is the database ``c4_eco/6_final.odb`` of 2026-12-26T14:44Z, whose hand-off views were built at commit 93fc0de.

.. list-table:: Worst slack
   :header-rows: 1

   * - Grade
     - Mode
     - Corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - 1.0 GHz
     - func
     - SS
     - +212.9 ps
     - +36.5 ps
     - +321.6 ps
     - +40.7 ps
   * - 1.0 GHz
     - func
     - TT
     - +288.7 ps
     - +20.8 ps
     - +404.0 ps
     - +18.1 ps
   * - 1.0 GHz
     - func
     - FF
     - +275.0 ps
     - +10.4 ps
     - +444.9 ps
     - +7.5 ps
   * - 1.0 GHz
     - shift
     - SS
     - +617.4 ps
     - +36.5 ps
     - +892.4 ps
     - +36.4 ps
   * - 1.0 GHz
     - shift
     - TT
     - +643.0 ps
     - +20.2 ps
     - +913.0 ps
     - +28.1 ps
   * - 1.0 GHz
     - shift
     - FF
     - +649.7 ps
     - +9.7 ps
     - +925.1 ps
     - +22.9 ps
   * - 1.2 GHz
     - func
     - SS
     - +50.6 ps
     - +36.5 ps
     - +154.6 ps
     - +40.7 ps
   * - 1.2 GHz
     - func
     - TT
     - +144.8 ps
     - +20.8 ps
     - +237.0 ps
     - +18.1 ps
   * - 1.2 GHz
     - func
     - FF
     - +191.5 ps
     - +10.4 ps
     - +277.8 ps
     - +7.5 ps
   * - 1.2 GHz
     - shift
     - SS
     - +617.4 ps
     - +36.5 ps
     - +892.4 ps
     - +36.4 ps
   * - 1.2 GHz
     - shift
     - TT
     - +643.0 ps
     - +20.2 ps
     - +913.0 ps
     - +28.1 ps
   * - 1.2 GHz
     - shift
     - FF
     - +649.7 ps
     - +9.7 ps
     - +925.1 ps
     - +22.9 ps

.. list-table:: Worst path of each check
   :header-rows: 1

   * - Grade
     - Check
     - Mode
     - Corner
     - Slack
     - Path
   * - 1.0 GHz
     - Setup
     - func
     - SS
     - +212.9 ps
     - ``u_rx_phy_if.capture_valid$_DFF_N_/QN`` to ``u_rx_phy_if.u_data_gate.u_icg/ENA``
   * - 1.0 GHz
     - Hold
     - func
     - FF
     - +10.4 ps
     - ``u_tx_packer.write_beat[0]$_SDFF_PP0_/QN`` to ``u_tx_packer.write_lane[1]$_SDFF_PP1_/SI``
   * - 1.0 GHz
     - Output setup
     - func
     - SS
     - +321.6 ps
     - ``u_rx_north.rx_valid_q$_SDFF_PP0_/QN`` to ``rx_valid``
   * - 1.0 GHz
     - Output hold
     - func
     - FF
     - +7.5 ps
     - ``spare_rx_checker_43/QN`` to ``scan_out[10]``
   * - 1.0 GHz
     - Setup
     - shift
     - SS
     - +617.4 ps
     - ``u_reset_sync.block_q$_SDFF_PP1_/QN`` to ``u_phy/tx_valid``
   * - 1.0 GHz
     - Hold
     - shift
     - FF
     - +9.7 ps
     - ``tx_cfg`` to ``u_tx_ingress.cfg_ready_q$_SDFF_PP0_/D``
   * - 1.0 GHz
     - Output setup
     - shift
     - SS
     - +892.4 ps
     - ``scan_clk`` to ``fwd_clk``
   * - 1.0 GHz
     - Output hold
     - shift
     - FF
     - +22.9 ps
     - ``scan_clk`` to ``fwd_clk``
   * - 1.2 GHz
     - Setup
     - func
     - SS
     - +50.6 ps
     - ``tx_valid`` to ``u_tx_ingress.ready_q$_SDFFE_PP0P_/D``
   * - 1.2 GHz
     - Hold
     - func
     - FF
     - +10.4 ps
     - ``u_tx_packer.write_beat[0]$_SDFF_PP0_/QN`` to ``u_tx_packer.write_lane[1]$_SDFF_PP1_/SI``
   * - 1.2 GHz
     - Output setup
     - func
     - SS
     - +154.6 ps
     - ``u_rx_north.rx_valid_q$_SDFF_PP0_/QN`` to ``rx_valid``
   * - 1.2 GHz
     - Output hold
     - func
     - FF
     - +7.5 ps
     - ``spare_rx_checker_43/QN`` to ``scan_out[10]``
   * - 1.2 GHz
     - Setup
     - shift
     - SS
     - +617.4 ps
     - ``u_reset_sync.block_q$_SDFF_PP1_/QN`` to ``u_phy/tx_valid``
   * - 1.2 GHz
     - Hold
     - shift
     - FF
     - +9.7 ps
     - ``tx_cfg`` to ``u_tx_ingress.cfg_ready_q$_SDFF_PP0_/D``
   * - 1.2 GHz
     - Output setup
     - shift
     - SS
     - +892.4 ps
     - ``scan_clk`` to ``fwd_clk``
   * - 1.2 GHz
     - Output hold
     - shift
     - FF
     - +22.9 ps
     - ``scan_clk`` to ``fwd_clk``

.. end timing table

The PHY's pin timing (setup 60 ps and hold 30 ps on its transmit pins, launch 180 to 300 ps on its receive pins, all against ``lclk`` at the PHY) is given in the interface description (Possumhaw-D2D interface, PHY pins). The hand-off views report the slack at those pins at each corner and grade.

.. begin PHY pin table
.. generated by doc/integration_tables.py; edit the script, not the table

The figures below are those of run 025, read from the reports at the PHY pins in the hand-off views in ``build/flow/handoff``, whose layout the sign-off runs in ``build/signoff/release_1000`` (1.0 GHz, SIGNOFF PASS, release run) and ``build/signoff/release_1200`` (1.2 GHz, SIGNOFF PASS, release run) judged. The layout is the database ``c4_eco/6_final.odb`` of 2026-12-26T14:44Z, whose hand-off views were built at commit 93fc0de.

.. list-table:: Worst slack at the PHY pins, func mode
   :header-rows: 1

   * - Grade
     - Corner
     - Transmit pins, setup
     - Transmit pins, hold
     - Receive pins, setup
     - Receive pins, hold
   * - 1.0 GHz
     - SS (0.63 V, 100 C)
     - +318.4 ps
     - +283.0 ps
     - +343.6 ps
     - +353.6 ps
   * - 1.0 GHz
     - TT (0.70 V, 25 C)
     - +475.0 ps
     - +199.9 ps
     - +297.9 ps
     - +424.6 ps
   * - 1.0 GHz
     - FF (0.77 V, 0 C)
     - +565.6 ps
     - +152.7 ps
     - +274.7 ps
     - +462.5 ps
   * - 1.2 GHz
     - SS (0.63 V, 100 C)
     - +151.4 ps
     - +283.0 ps
     - +260.1 ps
     - +270.1 ps
   * - 1.2 GHz
     - TT (0.70 V, 25 C)
     - +308.0 ps
     - +199.9 ps
     - +214.4 ps
     - +341.1 ps
   * - 1.2 GHz
     - FF (0.77 V, 0 C)
     - +398.6 ps
     - +152.7 ps
     - +191.2 ps
     - +379.0 ps

.. end PHY pin table

Resets and bring-up
-------------------

``rst_n`` is the block's only reset. It is asynchronous and active low, and is synchronized to ``lclk`` for both assertion and release, so ``refclk`` must run while it is applied. Each instance has its own ``rst_n``, and a reset of one instance alone is allowed, since the far end recovers through the retrain that the reset asserts. The timing at the ports is given in the interface description (Possumhaw-D2D interface, Reset at the ports), and the link states and the init exchange in the specification (Possumhaw-D2D specification, Link state).

.. list-table:: Bring-up and what the protocol layer does at each step
   :header-rows: 1
   :widths: 28 36 36

   * - Step
     - Block
     - Protocol layer and chip
   * - ``rst_n`` falls
     - the ports close on the third ``lclk`` edge and the logic enters reset on the fourth. A flit cut by the reset is lost, except a raw link flit cut at the PHY, which a far end of this design delivers with its missing beats as zero (Possumhaw-D2D interface, Reset at the ports)
     - treats a flit in progress as lost, and recovers it end to end
   * - ``rst_n`` held low
     - lasts at least 8 ``lclk`` cycles with ``refclk`` running
     - the chip holds ``test_mode`` and ``scan_en`` low
   * - ``rst_n`` rises
     - the ports open on the fourth ``lclk`` edge. The mode is retry-256, the block holds no north credit, and it asserts ``retrain`` until ``link_up`` falls
     - returns one ``rx_credit`` pulse for each flit that its buffers can take, in every class
   * - ``link_up`` rises, the init exchange starts
     - one ``credit_reset`` pulse
     - clears every link credit that it holds, and keeps returning north credits for every class, since the exchange waits until the class queues have drained
   * - the exchange completes
     - ``tx_credit`` passes each class its pool of link credits, and ``STATUS`` shows the link active
     - offers a flit of a class only while it holds a link credit for that class
   * - a later exchange (far-end restart, retrain, mode change)
     - another ``credit_reset`` pulse, and the flits in flight are lost
     - clears its link credits again, and recovers the lost flits end to end

In raw mode there are no link credits and ``tx_credit`` stays low. The protocol layers' own end-to-end credits must then cover the class queues (Possumhaw-D2D specification, Credits).

The PHY views model the PLL without a lock time. Any wait for lock before ``rst_n`` rises comes from the PHY team's data.

Configuration
-------------

Configuration requests enter on the transmit bus with ``tx_cfg`` high and are taken on ``tx_cfg_ready``, one at a time. Each response returns on the receive bus with ``rx_cfg`` high, between flits and without a credit. The request format, the register map and the counters are given in the interface description (Possumhaw-D2D interface, Configuration, and Registers), and a change of mode in the specification (Possumhaw-D2D specification, Mode change).

The block is built with four receive classes, so the adapter at the far end of each link must use the same class count. A difference of class count, or a difference of mode that the init exchange cannot resolve, holds the link in init and sets the mismatch bit of ``STATUS`` (Possumhaw-D2D specification, Init exchange).

Supplies
--------

The block has one supply pair, VDD and VSS, at 0.70 V nominal. The PHY draws its 15 mW from the block's VDD through its M5 supply pins. Its analog supplies reach it through the opening in the grid and are not part of the block's views.

Grid
^^^^

The grid is built by ``flow/pdn.tcl`` from the sizes that ``flow/floorplan.py`` derives.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - rails along the rows
   * - M5, M6
     - straps at a 5.4 um pitch that reach the memories' M4 supply pins and the PHY's M5 pins, with two M6 straps of each net across each PHY supply pin
   * - M7
     - stitches 0.544 um wide every 4 um
   * - M8
     - horizontal straps 1.6 um wide in pairs at an 8 um pitch, the first pair 1 um above the opening over the PHY
   * - M9
     - vertical straps 1.6 um wide, each net every 8 um, VDD and VSS alternating at 4 um

The M8 and M9 straps run to the block's edges, except at the opening over the PHY, and their ends on the edges are the block's supply pins.

Bump map
^^^^^^^^

The block's static drop is computed with ideal supplies at the feed points of a bump map on M9, which the floorplan writes to ``signoff/bumps.toml``. Each bump is a 16 um pad centred over three M9 straps of its net, fed at four points 4 um apart on each strap. Both nets share each row of bumps, and the first row abuts the opening over the PHY along the whole of the PHY's face, because the PHY draws a third of the macro power from the straps above it.

.. list-table:: Bump map (run 020)
   :header-rows: 1

   * - Net
     - Pad centres, x
     - Pad centres, y
     - Pads
     - Feed points
   * - VDD
     - 12, 52, 92, 132
     - 34.16, 74.16, 114.16, 154.16, 194.16
     - 20
     - 240
   * - VSS
     - 32, 72, 112
     - 34.16, 74.16, 114.16, 154.16, 194.16
     - 15
     - 180

The pitch is 40 um per rail in each row and between rows. The chip's bumps must land on the block's M9 straps at these positions. A bump map that differs over the block changes the block's drop, which must then be computed again with that map.

Static drop
^^^^^^^^^^^

.. list-table:: Static drop at 0.70 V at the workload power of each grade, fed at the bump map (run 025)
   :header-rows: 1

   * - Rail
     - Grade
     - Workload power
     - Worst drop in the block
     - Left for the chip's bumps and grid
   * - VDD
     - 1.0 GHz
     - 88.7 mW
     - 7.53 mV (1.08%)
     - 6.47 mV (0.92%)
   * - VDD
     - 1.2 GHz
     - 96.0 mW
     - 7.56 mV (1.08%)
     - 6.44 mV (0.92%)
   * - VSS
     - 1.0 GHz
     - 88.7 mW
     - 6.73 mV (0.96%)
     - 7.27 mV (1.04%)
   * - VSS
     - 1.2 GHz
     - 96.0 mW
     - 7.18 mV (1.03%)
     - 6.82 mV (0.97%)

At both grades the worst point on VDD lies at the PHY (74.028, 25.224), and on VSS at the class 2 regfile of slice 3 at (136.966, 131.904), in the east class-queue column. The specification's limit is 2% per rail (14 mV) from the chip's supply to every cell. The block's figures are measured from ideal supplies at its feed points, so the chip's own bumps and grid may add at most the figure in the last column, taken at the block's feed points. A chip that may run the block at either grade must keep to the 1.2 GHz figures. This share takes the block's worst point on each rail, and the two levels' worst points need not lie together.

Power
-----

.. begin power table
.. generated by doc/integration_tables.py; edit the script, not the table

The figures below are those of run 025, read from the sign-off runs in ``build/signoff/release_1000`` (1.0 GHz, SIGNOFF PASS, release run) and ``build/signoff/release_1200`` (1.2 GHz, SIGNOFF PASS, release run), on the testbench run ``workload``. The layout is the database ``c4_eco/6_final.odb`` of 2026-12-26T14:44Z, whose hand-off views were built at commit 93fc0de.

.. list-table:: Power of one instance at the workload, func mode, TT
   :header-rows: 1

   * - Group
     - 1.0 GHz
     - 1.2 GHz
   * - memories and PHY
     - 69.7 mW
     - 73.2 mW
   * - combinational cells
     - 10.6 mW
     - 12.7 mW
   * - sequential cells
     - 8.5 mW
     - 10.2 mW
   * - total
     - 88.7 mW
     - 96.0 mW

The run's 2,135.75 ns took 189.5 nJ at 1.0 GHz, and its 1,781.21 ns took 171.0 nJ at 1.2 GHz.

.. end power table

The workload is the testbench run ``workload``, which streams 256-byte flits in each direction at the full link rate of the grade. The figure is an estimate. The memories' power is what their typical-only Liberty views and the per-macro figures give (2.5 mW per ``fakeram_256x64``, 1.2 mW per ``fakeregfile_64x64``), and the PHY's power is the PHY team's figure of 15 mW. The activity comes from a simulation without cell delays, so glitch power is left out.

The block gates its clocks (Possumhaw-D2D specification, Clocking), so its power falls with its traffic. The table below comes from the project's own power check, which runs at the 1.0 GHz grade, where its bars stand. It simulates the final netlist under the same run, reads the activity into the timer with the layout's parasitics, and adds the same per-macro figures. Its idle link is the run's last 256 cycles, with the link active in retry-256 mode, no flit or configuration request offered at either end, the north credits full and keep-alive idle flits passing each way. In run 025 its workload total of 89.1 mW lay 0.4 mW above sign-off's figure at 1.0 GHz. The table gives the 1.0 GHz grade. At 1.2 GHz the same check gives 6.550 mW of controlled power in the idle window and 47.475 mW at the workload (run 025, ``make power-window-1200``), against a bar of 9.127 mW.

.. begin idle power table
.. generated by doc/integration_tables.py; edit the script, not the table

The figures below are those of run 025, read from the power check's report ``build/power/power_window.txt`` (``make power-window``) on the same layout, on the testbench run ``workload`` at 1.0 GHz and on its last 256 cycles (cycles 1880 to 2135), in which the link is idle. The layout is the database ``c4_eco/6_final.odb`` of 2026-12-26T14:44Z, whose hand-off views were built at commit 93fc0de.

.. list-table:: Power of one instance at the workload and in an idle link, 1.0 GHz, func mode, TT
   :header-rows: 1

   * - Group
     - Workload
     - Idle link
   * - memories (Liberty)
     - 20.8 mW
     - 3.1 mW
   * - sequential cells
     - 8.5 mW
     - 1.4 mW
   * - combinational cells
     - 7.5 mW
     - 0.2 mW
   * - clock network
     - 3.3 mW
     - 1.3 mW
   * - controlled by the block
     - 40.1 mW
     - 6.0 mW
   * - fixed per-macro figures
     - 49.0 mW
     - 49.0 mW
   * - total
     - 89.1 mW
     - 55.0 mW

Leakage is 3.2 mW of the idle link's 6.0 mW and is counted in the groups above.

.. end idle power table

Test
----

Scan is full, with 16 chains stitched by placement. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Shift needs ``test_mode`` high, which selects ``scan_clk`` for the whole tree, and ``scan_en`` high, which switches every flop to its scan input and opens every clock gate. Shift runs at 100 MHz.

.. list-table:: Scan chains, own scan check on the final layout's netlist (run 025)
   :header-rows: 1

   * - Chains
     - Flops per chain
     - ``scan_out`` against ``scan_in``
   * - 1, 3 to 9, 12
     - 595
     - inverted
   * - 0, 2, 10, 11, 13 to 15
     - 594
     - not inverted

The chains hold all 9,471 functional flops of the block and the 42 spare flops (see Spare cells). Every chain begins on falling-edge receive capture flops and ends on a rising-edge flop, so no lockup latch is needed. The own scan check shifted every chain at 100 MHz on the netlist of the final layout, without cell delays.

The shift constraints give every data port a test-pin budget of 4.0 ns of input and output delay against ``scan_clk``, because every data port toggles while the chains shift. The protocol layer must ignore the north outputs while ``test_mode`` is high.

The PHY has no test pin of its own in this block. In shift it keeps running from ``refclk``, its transmit pins (``tx_data``, ``tx_valid``, ``tx_start`` and ``retrain``) follow the contents of the output registers as they shift, and the receive capture registers take their scan inputs instead of the PHY's outputs. The shift constraints bound both crossings to one ``lclk`` period without a hold check, since the PHY is taken to ignore its transmit pins while the chains shift. The chip's test setup must hold the PHY's link down, or keep the PHY from acting on these pins, through the PHY's own controls.

``test_mode`` selects the clock through a plain multiplexer, since it is static in each mode. A change of ``test_mode`` can therefore shorten a clock pulse on the tree, and the chains leave every register with shifted data, so the block must be reset with ``rst_n`` after ``test_mode`` falls and before any functional traffic.

Spare cells
-----------

The layout carries twelve islands of spare cells and, among the control registers of each unit, small control clusters, so that a later fix can be made in the metal layers alone (Possumhaw-D2D specification, Floorplan, Spare cells). Each island stands beside the control registers of one unit and holds a tie-high cell (``spare_ISLAND_high``) as a source of a logic 1. Every spare is a regular-threshold cell of the kit named ``spare_ISLAND_N`` in an island or ``spare_ISLAND_cK_N`` in a cluster, with its inputs held low by a tie cell of its own (the same name with ``_tie``) and its output open. The gates and tie cells are dont_touch in the layout database, which then refuses to disconnect them, so a fix clears dont_touch on the spares and tie nets that it takes before it connects them. The spare flops are clocked by the tree and stitched into the scan chains with only D tied, so a fix that puts one to use connects its D alone. The spare gates add no port and no timing arc, and the spares' leakage is 170.7 nW at TT by the specification's budget.

.. begin spare cell table
.. generated by doc/integration_tables.py; edit the script, not the table

The figures below are those of run 025, read from the spare cell check's log ``build/checks/spare_cells/check.log`` (``make spare-cells``) on the same layout. The layout is the database ``c4_eco/6_final.odb`` of 2026-12-26T14:44Z, whose hand-off views were built at commit 93fc0de.

.. list-table:: Spare cell islands, regular-threshold cells of the kit unless a suffix names another threshold
   :header-rows: 1

   * - Island
     - Centre (um)
     - Spares
     - Mix
     - Farthest control register
   * - ``tx_ingress``
     - (69.4, 160.4)
     - 38
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 2 SDFHx1, 8 XOR2x2
     - 36.5 um (``u_tx_ingress.cfg_request_valid``)
   * - ``tx_packer``
     - (69.3, 113.0)
     - 38
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 2 SDFHx1, 8 XOR2x2
     - 39.3 um (``u_tx_packer.tx_drained``)
   * - ``tx_framer``
     - (58.6, 73.4)
     - 68
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 4 OR5x2, 8 SDFHx1, 28 XOR2x2
     - 39.1 um (``u_tx_framer.mode_info_q[6]``)
   * - ``retry_buffer``
     - (53.3, 64.7)
     - 44
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 8 SDFHx1, 8 XOR2x2
     - 10.0 um (``u_retry_buffer.replay_timer[1]``)
   * - ``rx_checker``
     - (64.0, 71.4)
     - 44
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 8 SDFHx1, 8 XOR2x2
     - 19.3 um (``u_rx_checker.seq_error``)
   * - ``rx_unpacker``
     - (69.2, 106.0)
     - 38
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 2 SDFHx1, 8 XOR2x2
     - 40.7 um (``u_rx_unpacker.flit_bytes[0]``)
   * - ``rx_north``
     - (63.9, 143.2)
     - 38
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 2 SDFHx1, 8 XOR2x2
     - 46.0 um (``u_rx_north.output_slot[1]``)
   * - ``link_ctrl``
     - (53.3, 110.8)
     - 38
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 2 SDFHx1, 8 XOR2x2
     - 41.3 um (``u_link_ctrl.exchange_number[2]``)
   * - ``class_0``
     - (69.3, 124.8)
     - 38
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 2 SDFHx1, 8 XOR2x2
     - 18.7 um (``gen_class[0].gen_queue.u_rx_class_queue.saved_c_write_slot[1]``)
   * - ``class_1``
     - (58.5, 117.1)
     - 38
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 2 SDFHx1, 8 XOR2x2
     - 22.1 um (``gen_class[1].gen_queue.u_rx_class_queue.start_pointer[5]``)
   * - ``class_2``
     - (58.6, 144.1)
     - 38
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 2 SDFHx1, 8 XOR2x2
     - 43.6 um (``gen_class[2].gen_queue.u_rx_class_queue.start_pointer[1]``)
   * - ``class_3``
     - (58.6, 121.9)
     - 38
     - 7 AND2x2, 1 AO21x2, 2 AO22x2, 1 AOI21x1, 1 BUFx2, 3 INVx2, 1 NAND2x2, 1 NAND3x2, 1 NOR2x2, 1 NOR3x2, 2 OA21x2, 5 OR2x2, 2 OR4x2, 2 SDFHx1, 8 XOR2x2
     - 29.5 um (``gen_class[3].gen_queue.u_rx_class_queue.c_head_slot[0]``)

.. end spare cell table

Hand-off views
--------------

``make views`` builds the views from the database of the scripted ECO round, running the flow and ``make eco`` first where needed, for both grades whatever ``SPEED_GRADE`` is set to. It writes them to the ``handoff`` folder of the flow's work folder (``build/flow/handoff`` by default) and holds them to the layout and to each other with the hand-off check. The check reads every corner in a plain timer with the shift constraints and with each grade's functional constraints, and fails unless every clock of a grade's functional constraints runs at that grade's period. ``make signoff`` builds the views as part of the whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Contents
     - Corner, mode or grade
   * - ``d2d_adapter.gds``
     - layout of the ECO round, in which the memories and the PHY have no layout of their own
     - none
   * - ``d2d_adapter.lef``
     - abstract with the pins, the supply pins on M8 and M9, and M1 to M9 obstructed over the outline
     - none
   * - ``d2d_adapter_slow.lib``, ``d2d_adapter_typical.lib``, ``d2d_adapter_fast.lib``
     - timing models with every arc from ``refclk``, written without port drivers, for both grades (see Speed grades)
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, func mode
   * - ``d2d_adapter.v``
     - netlist of the final layout
     - none
   * - ``d2d_adapter.def``
     - final layout as DEF, from which the pin tables are generated
     - none
   * - ``d2d_adapter_slow.spef``, ``d2d_adapter_typical.spef``, ``d2d_adapter_fast.spef``
     - extracted parasitics. The kit has one set of extraction rules, so the three files carry the same parasitics
     - SS, TT, FF
   * - ``d2d_adapter_1000_func.sdc``, ``d2d_adapter_1200_func.sdc``
     - constraints of functional mode, with the link clock period of the grade written in
     - func, 1.0 GHz and 1.2 GHz
   * - ``d2d_adapter_shift_slow.sdc``, ``d2d_adapter_shift_typical.sdc``, ``d2d_adapter_shift_fast.sdc``
     - constraints of shift, with the test-pin delays written as resolved values for each corner
     - shift, SS, TT, FF
   * - ``d2d_adapter_1000_slow_phy_pins.rpt`` to ``d2d_adapter_1200_fast_phy_pins.rpt``
     - timing at the PHY pins, transmit pins as endpoints and receive pins as startpoints, one report for each grade and corner
     - SS, TT, FF, func mode, 1.0 GHz and 1.2 GHz
   * - ``d2d_phy.lef``, ``d2d_phy_ss.lib``, ``d2d_phy_tt.lib``, ``d2d_phy_ff.lib``
     - PHY abstract and timing views, with the same pin timing at every corner
     - SS, TT, FF
   * - ``manifest.csv``
     - list of the files of the hand-off, each with its corner, mode and grade, the commit and the layout database of its build. The grade column gives the grade's link clock in MHz (1000 or 1200), and is empty for a file that serves both grades
     - none

``make integration-tables RUN=NNN SIGNOFF_RUNS="1000=FOLDER 1200=FOLDER" HANDOFF=FOLDER CLOCK_LOGS=FOLDER`` rewrites the generated tables of these notes from the sign-off run of each grade, the hand-off views of the same layout and the logs of the own clock-tree check on it (``doc/pin_map.py`` and ``doc/integration_tables.py``). By default it reads ``build/signoff/d2d_adapter`` for 1.0 GHz, ``build/signoff/d2d_adapter_1200`` for 1.2 GHz, ``build/flow/handoff`` and ``build/checks/clock``. A table with a figure that is missing or cannot be read is refused, and so is the clock-tree table when its logs are older than the layout. Every table is refused when a grade of the hand-off has no sign-off run or a run has none of its grades, when a run signed ``refclk`` off at another period than its grade's, when the two runs judged different layouts, and when they judged another layout than the hand-off views. The target then fails and changes nothing.

Shift port delays
^^^^^^^^^^^^^^^^^

The committed shift constraints count each test-pin budget (4.0 ns, and 0 for hold) from the arrival of ``scan_clk`` at one reference register, the register whose arrival lies nearest the mean arrival at the block's flops. The hand-off writes the same budgets as plain numbers against ``scan_clk`` at its port, one file for each corner, so that no helper is needed to read them. Each corner is read in a session of its own with that corner's parasitics. The timer counts a maximum delay from the reference register's late arrival and a minimum delay from its early one, so an input delay is the budget plus that arrival and an output delay the budget less it. The second line of each file names the reference register and its arrivals. On the layout of run 009 the resolved files timed every shift port within 0.001 ps of the committed constraints. That comparison was not repeated on the layouts of runs 012, 017, 020 and 021. On run 020's layout the layout's timer, reading the resolved files with the hand-off parasitics, puts the shift hold at FF 1.0 ps above sign-off on the ``fwd_clk`` output and below sign-off on the north data inputs (see Known limits and estimates).

Known limits and estimates
--------------------------

The memories' Liberty views are typical only, so the timing through the memories at SS and FF, the power and the static drop are estimates. The PHY's views are the block's own model of the PHY team's figures. They give the same pin timing at every corner, model the PLL as an arc of zero delay, and leave the PHY's 15 mW to the sign-off configuration.

Several margins are thin (run 025):

- output hold in func at FF is +7.5 ps, on ``scan_out[10]``, whose chain ends on the spare flop ``spare_rx_checker_43``, the thinnest margin of the block, because every output is timed against ``fwd_clk`` and the forwarded clock is tapped late to give its own port hold in shift
- hold of the north inputs in shift at FF is +9.7 ps in sign-off, on ``tx_cfg`` into ``u_tx_ingress.cfg_ready_q``. The flow repairs the inputs' hold in func only, against a budget tightened by the 30 ps offset of the ``fwd_clk`` tap, and that tightening is what covers shift. Of the layout's 2,147 hold buffers, 468 sit on north inputs for the shift budget (``make hold-causes``)
- hold between registers is +10.4 ps at FF in func, from ``u_tx_packer.write_beat[0]`` into the scan input of ``u_tx_packer.write_lane[1]``
- setup at 1.2 GHz is +50.6 ps at SS, on the north input ``tx_valid`` into ``u_tx_ingress.ready_q``, against +212.9 ps for the worst path at 1.0 GHz. The 400 ps of input delay does not shrink with the period (Possumhaw-D2D specification, Clocking), so the north inputs fail the 1.2 GHz grade first. The register of ``tx_ready`` is clocked through a buffer 28 ps after the mean register arrival at SS, inside the port-register window, because its path from ``tx_cfg`` through the occupancy adder could not be shortened
- hold of the ``fwd_clk`` output against ``scan_clk`` in shift is +22.9 ps at FF and +36.4 ps at SS at both grades. In shift the port is data against the mean register arrival, so its hold is the tap's offset less the 8 ps hold uncertainty, and the ECO round chooses the tap on the routed wires
- the latencies are 9 cycles from the north pins to the PHY pins and 10 cycles back at both grades, exactly at their limits (testbench run ``latency``)

The 24 memories carry no built-in self-test and no test bypass in this block. The mutants that survive sign-off's mutation test are listed in the testbench description.

Not checked
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Reason or extent
   * - antennas
     - the kit has no antenna rules
   * - DRC over the whole outline
     - the deck ran on 66 of the die's 330 windows, and the 101,397 markers of 15 rules that stock blocks also break were not judged (run 025)
   * - LVS devices
     - ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. The memories and the PHY are taken as their LEF pins
   * - equivalence in test mode
     - the proofs cover func only (``scan_en`` and ``test_mode`` low), and the ``scan_out`` ports are not compared. The netlist of the final layout is proved equal to the synthesized netlist at every other compare point. Against the RTL, 32 of 32,188 compare points are not proved and rest on random runs of 20,000 cycles, which showed no difference (run 025). They are the 16 bits of the receive CRC register ``u_rx_checker.crc_2`` and the 16 bits of the framer's partial CRC ``u_tx_framer.partial_crc``
   * - capture cycle
     - ``test_mode`` high with ``scan_en`` low is not a timed mode, and no test patterns or fault coverage were produced
   * - clock-domain crossings in shift
     - the crossing search covers func only
   * - electromigration
     - the static drop run reports currents, which were not judged
   * - fanout
     - neither the Liberty views nor the constraints limit it
   * - abutment
     - DRC across the block's edges with the protocol layer, a neighbour or another instance, and the joining of the block's M8 and M9 straps to the chip's grid, were not run
   * - four instances together
     - the chip's drop and power with four links active were not computed
