006: bump row along the PHY
===========================

Run 005 left the static drop at the PHY at 2.38% on VDD and 2.79% on VSS. Reading the bump map of that run showed that its first row, which abuts the top of the PHY opening, held pads only at the two corners of the die, and no pad of either net along the PHY's face. The nearest VSS pads stood 42 um above the opening. The floorplan script compares each pad with the opening, and the bottom edge of a first-row pad, computed as 26.16 + 8 - 8, came out as 26.159999 in floating point, just inside the opening's top at 26.16. Every pad of the row that lies over the PHY's width was dropped as overlapping.

Pads are now compared on the nanometre grid. The map grows from 216 to 240 feed points on VDD and from 144 to 180 on VSS, and the layout itself is unchanged. A new test of the map fails on the old comparison, since it finds no pad of either net over the PHY's face in the first row.

Sign-off's ir check alone, on the routed layout of run 005 with the corrected map:

::

  pass drop/VDD: 1.079 % (at most 2), 7.55 mV at u_phy (74.028, 25.224)
  pass drop/VSS: 1.2 % (at most 2), 8.4 mV at gen_class[2].gen_queue.u_rx_class_queue.gen_slice[3].u_regfile.u_macro (136.966, 131.904)
  note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 180 points of power.sources

.. list-table::
   :header-rows: 1

   * - Bump map
     - VDD
     - VSS
   * - run 005, first row at the corners only
     - 16.7 mV (2.38%)
     - 19.5 mV (2.79%)
   * - first row along the PHY's face
     - 7.55 mV (1.08%)
     - 8.4 mV (1.20%)

The two pending rows of the drop were removed. The earlier reading, that lateral conduction between bumps 40 um apart was the cause, was wrong: the PHY simply had no bump in the row above it.

The hand-off views were built on the same layout (``make views``) at the slow, typical and fast corners, each in a session of its own, and the new hand-off check passed on them. Worst slack at the PHY pins, from the views' reports:

.. list-table::
   :header-rows: 1

   * - Corner
     - Transmit pins setup
     - Transmit pins hold
     - Receive pins setup
     - Receive pins hold
   * - slow
     - 279.6 ps
     - 292.0 ps
     - 342.8 ps
     - 342.3 ps
   * - typical
     - 453.3 ps
     - 209.3 ps
     - 297.1 ps
     - 416.9 ps
   * - fast
     - 549.3 ps
     - 162.4 ps
     - 273.4 ps
     - 456.7 ps
