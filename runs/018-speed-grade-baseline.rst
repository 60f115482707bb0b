018: release 2.1 at 0.833 ns
============================

Run 018 is the baseline of the 1.2 GHz speed grade. A clean clone of commit 73df7fe, beside the locked limits, holds release 2.1's RTL and the flow of run 017 with the period taken from the speed grade table of the functional constraints. ``make signoff NUM_CORES=8 SIGNOFF_CORES=8`` built the layout at ``SPEED_GRADE=1200`` (833 ps) and signed it off at both grades, about 30 minutes for the two sign-offs. The clock tree stage of this commit also writes its database before timing repair, which ``make path-classes`` reads.

.. code-block:: text

   run 018: SIGNOFF FAIL d2d_adapter_1200 (not signed off): 29 passed; failed: record
            SIGNOFF FAIL d2d_adapter (not signed off): 29 passed; failed: record
            1.2 GHz: power_mw=96.451 setup_slack_func_SS_ns=0.062935 hold_slack_func_FF_ns=0.011765 bench_tx_gbps=38.415
            1.0 GHz: power_mw=89.098 setup_slack_func_SS_ns=0.19044 hold_slack_func_FF_ns=0.011765 bench_tx_gbps=32.0

Both sign-offs failed only ``record``, the 1.2 GHz one because ``runs/signoff.csv`` had no row for it and the 1.0 GHz one on the figures that the new layout moves. Every limit and goal was met at both grades, the 96.7 mW power goal at 1.2 GHz among them.

Setup at 0.833 ns
-----------------

``make path-classes`` read the clock tree stage's database before repair with a threshold of 0 ps, and the global route stage's after repair with 80 ps, the repair's aim. Before repair 38 endpoints fail, with a WNS of -60.5 ps and a TNS of -1,335.7 ps at SS. After repair none fails and the WNS is +53.6 ps, and only six north port endpoints lie under the aim.

.. code-block:: text

   class                   ends  fail   worst      TNS depth  max   buf   cell   wire   SLVT fanout   skew
   north port                31    31   -60.5  -1222.5  10.0   11   3.7  336.0   16.5  97.6%      5  -88.0
   clock gate enable          1     1    -4.4     -4.4  16.0   16   2.0  575.1    9.7  94.7%      7 -156.0
   unit u_tx_ingress          5     5   -31.9   -106.9  20.0   21   3.6  757.0   16.5  87.0%      7  -47.7
   unit u_tx_packer           1     1    -1.7     -1.7  16.0   16   4.0  751.6    2.2  33.3%     12  -51.1

The memory, PHY transmit and receive, receive capture, CRC, realignment and replay pointer classes hold no failing endpoint. Thirty of the north port endpoints are ``rx_credit`` into the north credit counters, whose adder is a ripple of five full-adder stages after the input delay of 400 ps. Before repair the forwarded clock reaches its port 88 ps after the counters' clock, which leaves the cone less time than its 336 ps of cells, already SLVT. The other is ``tx_valid`` into the ingress ready register. The five ``u_tx_ingress`` endpoints are the ingress occupancy count, and the clock gate enable is the ingress write gate, both from the packer's ``slot_replay`` through 16 to 21 levels.

For comparison, the same reading of release 2.1's global route database at 1.0 ns with a threshold of 180 ps (the aim plus the 167 ps that the faster period takes) finds 961 endpoints, none failing. The transmit realignment cones (510), the north ports (251), CRC (39), realignment on receive (43), the memories (21), the replay pointer (20) and the clock gate enables (18) would all have had to be repaired at the faster period, and at 0.833 ns the flow's repair did so. After repair at 0.833 ns the worst slack of each class at global routing is +53.6 ps for the north ports, +80.7 ps for CRC, +87.7 and +89.5 ps for realignment on transmit and receive, +89.9 ps for the receive capture (the capture valid's half-cycle path into the retime gate's enable), +92.3 ps for the clock gate enables, +95.6 ps for the replay pointer, +102.3 ps for the memories and +167.6 ps for the PHY transmit pins.

No class calls for a change of the RTL. The one failing structure, the north inputs into deep cones, is repaired within the north budget, and the specification's derivation shows the north input as the budget that binds at 1.2 GHz (Clocking). The RTL freeze of 04c1849 therefore stands for the faster grade (runs/, RTL freeze).

Hold buffers
------------

``make hold-causes`` times the worst hold path through every hold buffer of a final layout in both modes and at both corners. On release 2.1's layout (run 017) it sorts the 4,430 buffers as follows, with medians at FF in ps.

.. code-block:: text

   cause                                buffers  at cts  at grt     mW  skew  without  need  shift need  surplus
   scan hop, capture later than launch     2305    1914     391  0.218  12.5     39.1   5.5         5.5       96
   scan hop on one leaf                      10      10       0  0.001   0.6     29.5   2.2         2.2        1
   data path between clock branches          65       1      64  0.015  14.0     45.4  -0.3        -0.4       41
   memory pins, memory clock later          210     159      51  0.128   8.4     72.9   8.3         8.3       40
   memory pins, library hold                493     445      48  0.264  -1.6     60.7  11.2        11.2       38
   north inputs, for the shift budget      1321     253    1068  0.398  18.4     30.7  16.3        22.6      796
   north outputs against fwd_clk             26       0      26  0.006  37.7     65.2  -4.3       -39.3       26

Two causes account for most of them. First, 2,103 scan hops run between flops behind two different clock gates, and the 5% derate on the two branches below their common point makes the capture later than the launch by 12.5 ps at the median, of which 5.0 ps is a real difference in arrival. The register clock gates of release 2.1 are why this group grew by 1,263 over release 2.0. Second, the global route stage's repair put 1,648 buffers on 406 ends that were at most 7.75 ps short of its 15 ps margin, and 808 of them are surplus on the final parasitics, most on the north inputs. The receive capture needs no buffer against the PHY's 180 ps launch, because the capture on the falling edge holds with +450 ps at FF. The memory pins' 50 ps hold comes from the typical-only memory views, so their share is an estimate.

At 0.833 ns the baseline layout holds 4,161 hold buffers: 2,366 on scan hops across clock leaves, 1,050 on north inputs and 572 at memory pins. Of release 2.1's north input buffers, 916 sit on paths with less than 167 ps of setup slack at SS, where setup repair at the faster period meets them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run 017), 1.0 GHz
     - Run 018, 1.0 GHz
     - Run 018, 1.2 GHz
   * - setup, func SS (sign-off)
     - +107.4 ps
     - +190.4 ps
     - +62.9 ps
   * - hold, func FF / shift FF (sign-off)
     - +13.2 / +11.3 ps
     - +11.8 / +11.8 ps
     - +11.8 / +11.8 ps
   * - power at the workload (sign-off)
     - 88.791 mW
     - 89.098 mW
     - 96.451 mW
   * - throughput per direction, workload / retry-68
     - 32.0 / 22.7 GB/s
     - 32.0 / 22.7 GB/s
     - 38.4 / 27.2 GB/s
   * - cells, synthesized / placed
     - 30,924 / 40,084
     - 31,476 / 40,583
     - 31,476 / 40,583
   * - hold buffers
     - 4,430
     - 4,161
     - 4,161
   * - wire
     - 390,370 um
     - 391,904 um
     - 391,904 um

Hold at FF is 1.4 ps below release 2.1's in func and 0.5 ps above it in shift. The worst hold end in both modes is a retry SRAM's write data (``u_tx_framer.bus_data[12]`` into ``wd_in[12]``), on the typical-only memory view. The worst 1.0 GHz setup path is the receive valid's half-cycle path from the falling-edge capture into the receive retime gate's enable, and at 1.2 GHz it is ``tx_cfg`` into the ingress ready register. The idle window of the power check at 1.0 GHz measured 6.018 mW of controlled power, under the bar of 7.606 mW.

Runs 019 to 021 take the two hold causes above at their causes and set the setup repair's aim for the faster period.
