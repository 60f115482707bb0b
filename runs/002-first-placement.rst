002: first placement
====================

The first placement (RTL of commit ed46965, three classes, then four) ran synthesis, the derived floorplan, the scan swap, a first placement to stitch 16 chains by location, and timing-driven global placement. Every check of the placed design passed: 52.01% utilization at the start of placement, the PHY halo free of cells, pins on their edges, macro orientations, 16 chains of 541 to 542 flops covering every flop, and signal layers M2 to M7. A trial global route overflowed one gcell edge by one track.

Timing at the slow corner missed 1 GHz by about 1 ns. The worst paths, from the placed timing report at four classes:

::

  u_rx_checker.crc_2[15]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  939.27 2015.12 -1075.84 (VIOLATED)
  u_tx_ingress.ready_q$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  941.38 1247.81  -306.43 (VIOLATED)
  u_tx_ingress.occupancy[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  941.89 1147.10 -205.21 (VIOLATED)
  u_tx_packer.link_data[202]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.51 1032.43 -104.92 (VIOLATED)

The cause is logic depth in the RTL, not wire: the receive CRC was written as the serial definition, and synthesis left about 60 XOR levels in one cycle. The ingress queue's ready and occupancy depend on the packer's slot state through about 40 levels. Congestion was negligible, so no placement setting was changed.

The receive CRC was rebuilt as one balanced XOR tree per bit over the masked beat and the running value, with a zero-remainder compare (commit following ed46965). The ingress and packer paths are next. The figures after these fixes are recorded in the next run.
