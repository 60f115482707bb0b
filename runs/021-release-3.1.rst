021: release 3.1, the idle-flit ECO
===================================

Run 021 is release 3.1. ``make signoff NUM_CORES=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record`` on a clean clone of commit 6a7e200, beside the locked limits' and testbench's source, rebuilt release 3.0's layout from its unchanged RTL and scripts, made the idle-flit ECO on it (``eco/``), built the hand-off views of both grades from the ECO layout, signed the ECO off with its own configuration at each grade, and ran the own checks and the RTL comparison, in 97 minutes. ``signoff run ... --release`` then judged the same layout at each grade in the same clone.

.. code-block:: text

   idle-start: .../c4_eco/6_final.def is release 3.0's final DEF
   unit_netlists: PASS, all 12 units that must be equal, and the joins between them, are identical
   SIGNOFF PASS d2d_adapter_idle_1200: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS d2d_adapter_idle: 30 passed; not applicable: antenna, levels, faults, record
   idle-check-own: PASS
   rtl_compare: PASS, every run passes in both versions, and in every run with a class b difference the first one is an idle flit that one version alone starts
   --release, 1.2 GHz: SIGNOFF PASS d2d_adapter_idle_1200: 31 passed; not applicable: antenna, levels, faults
   --release, 1.0 GHz: SIGNOFF PASS d2d_adapter_idle: 31 passed; not applicable: antenna, levels, faults

Release 3.0's layout came out as run 020's: the final DEF of its ECO round has the SHA-256 that ``eco/release_3.0.sha256`` records from run 020 (``153156ef...1b90``), which the ECO stage checks before it starts, and its synthesized netlist is run 020's byte for byte.

Cases
-----

A probe of release 3.0's RTL against the specification's Idle flits rule (Retry) found two cases. Each was confirmed by a testbench check before the fix. Both checks are in the ECO's testbench patch, which judges at the pins only.

A. A second idle flit without a cause. The framer registers ``idle_due`` from ``wait_count == 16``, and the values last sent and ``local_nak`` follow an ``H1`` one or two cycles late, so ``idle_due`` stays high for a cycle or two after an idle flit's ``H1`` has carried every waiting change. The packer's slot frees 8 cycles after the first idle flit started, and a second one starts with no change waiting and about 5 cycles since the last flit. The check: every idle flit that starts at the PHY pins while the far end is active in a retry mode must have a cause of the rule, the acknowledgement, a NAK or a class count waiting for 16 cycles without an ``H1`` that carries it, or 64 cycles without a flit, each less a tolerance of 4 cycles for the transmit pipeline (testbench description, Idle flits).

B. No idle flit while the window is full and a data flit waits. The packer started an idle flit only when no data flit waited, and a data flit only when the window admitted it. In retry-68 the window can hold 32 flits with a data flit waiting, since lone 68-byte flits each fill a link flit and the four class pools hold 84 flits. The specification now says that a data flit that the window cannot admit is not ready to send, so B is a defect. The check is a last phase of ``stream68``: lone flits fill the window while the far end frees one flit every 100 cycles, the acknowledgement is then held, and the far end sends a flit in order, drops the next and sends a third ahead of the sequence. The phase fails if the window never holds 32 flits with a flit waiting at the pins, or if no idle flit leaves while it does.

``make idle-confirm`` runs the patched testbench on release 3.0's RTL and passes only when every run fails on an idle flit without a cause and ``stream68`` on the full window. At commit 6a7e200, in run 021 it gave:

.. code-block:: text

   workload: FAIL in .077608604 s, see build/eco/bench_released/workload.log
   BENCH FAIL cycle 1808: idle flit started at the PHY pins in cycle 1807 without a cause: the last flit
     started 8 cycles before it, and the changes that no H1 has carried have waited -1 cycles (-1 for
     none): acknowledgement 207 against 207 carried, NAK not waiting, class 0 count 20 against 20, ...
   ...
   stream68: FAIL in .155908924 s, see build/eco/bench_released/stream68.log
   ...
   full window with a data flit waiting: 32 outstanding with a data flit waiting for 261 cycles (3551
     to 3811), 0 idle flits started in them, longest gap between flit starts 255 cycles, ...
   BENCH FAIL cycle 3899: full window with a data flit waiting: no idle flit left in 261 cycles of a
     full window, although the acknowledgement and a count changed and a NAK was requested
   ...
   idle-confirm: PASS, release 3.0's RTL sends an idle flit without a cause in all 10 runs and none in a full window

On the patched RTL every run passes at both grades. The least wait of an idle flit that the causes alone explain is 23 cycles, and the least gap of one that the 64-cycle rule alone explains is 68 cycles. In the full-window phase the window holds 32 flits with a data flit waiting for 261 cycles, eight idle flits leave in that time, and the longest gap between flits is 68 cycles. The throughput and latency figures are release 3.0's.

The specification also settles three outcomes that the probe found open, each as the RTL behaves and each confirmed in a directed simulation outside the testbench: a write of the mode in effect while a change is pending replaces the pending mode and still retrains (Mode change), the mismatch bit of ``STATUS`` is set or cleared by every init flit taken in init until the exchange completes (Init exchange), and ``QUEUE_DROPS`` counts once for a change of north flit size that finds data flits anywhere in the transmit path, the retry buffer included (Mode change, and the register table of the interface description). No RTL change follows from them, and the testbench has no directed check of them (see below).

Fix
---

``eco/rtl.patch`` changes two units. In ``tx_framer`` the wait for a change restarts at an ``H1`` that leaves nothing waiting (no count of another class than the one it carries still differs), a NAK that has left (``nak_sent``) no longer counts as waiting, and ``idle_due`` is set on the wait only while a change still waits. The specification now says that a change is sent when an ``H1`` carries it and that the 16 cycles are counted for the waiting changes together. In ``tx_packer`` an idle flit may start while the window is full, whatever waits behind it. No latency, count, port or register changes.

Synthesis of the patched copy read release 3.0's unit port times (``make idle-synth``, ``SYNTH_BORDERS``): the twelve unit instances other than ``u_tx_framer`` and ``u_tx_packer``, and the 2,219 nets that join them, came out identical to release 3.0's netlist. The framer grew from 3,150 to 3,184 cells and the packer from 6,658 to 6,750, 31,602 in all. The changed units were built anew, and almost none of their cells has a partner in release 3.0's netlist, so the layout is not taken from that synthesis. It is the reference of sign-off's equivalence check.

ECO stage
---------

``make idle-layout`` copies release 3.0's routed database and runs ``eco/layout.tcl`` on it. The stage finds the nets that the change reads by the pins that drive them and by register names, and stops if any is not where release 3.0 has it. It adds 58 gates:

.. list-table::
   :header-rows: 1

   * - Gates
     - Function
   * - 20 XOR2, 4 OR5
     - each class's count against the count last sent for it
   * - 8 XOR2, 2 OR4, 1 OR2
     - the acknowledgement against the one last sent
   * - 2 INV, 4 OR2, 2 AO22, 1 NOR2, 1 AND2
     - a count of another class than the one in this ``H1`` still differs, and the ``H1`` that ends the wait
   * - 1 NOR3, 1 AOI21, 5 AND2
     - the wait restarts at such an ``H1`` or once a NAK has left, at the inputs of the five ``wait_count`` registers
   * - 1 NAND2, 1 AO21, 1 INV, 1 NAND3, 1 AND2
     - ``idle_due`` on the wait only while a change waits, at the input of the ``idle_due`` register
   * - 1 OA21
     - the packer's idle flit held back by a waiting data flit only while the window admits it, on two inputs of the gate that holds an idle flit back

Synthesis had merged the released compares of the counts and the acknowledgement into the one term of ``change_waiting``, which no net carries, so they are built again. A metal-only change was not possible: release 3.0 has no spare cells, and the change needs new logic, not a rewiring of existing gates.

The new cells were placed at the mean of the cells that they join and legalized with every other cell locked. 56 of them lie in the framer between x 51.6 and 58.1 um and y 55.9 and 66.2 um, the ``idle_due`` input gate at (58.5, 84.0) beside its register, and the packer's gate at (64.8, 106.7). The 131 nets on the new cells were routed again below M8, and the router moved 3 more. The stage takes a few seconds at 8 threads.

The first version of the stage took the count and acknowledgement compares from nets of release 3.0 that matched them in a random simulation of the netlist whose differing bit was always bit 0. Sign-off's ``equiv`` check found the next state of the five ``wait_count`` registers and of ``idle_due`` different from the patched synthesis (and left ``u_tx_framer.partial_crc[14]`` undecided in that run), because those nets compared bit 0 alone. With the compares built in full the check passed every item, in 25 s then and again in run 021, so no ``tool:`` row was needed and no stand-in proof was kept.

Frozen figures
--------------

The frozen table keeps ports, pins, pin order, outline, placement, clock tree and the M8 and M9 supply mesh, and leaves out the netlist and logic and the base layers. Its goals allow 58 added cells, none removed or resized, and 140 rerouted nets (the 131 derived in the configuration and nine for neighbours).

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   figures: cells_added 58, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 134

RTL comparison
--------------

``make idle-rtl-compare`` simulates the patched copy beside release 3.0's RTL (a77d57b) over the ten runs of release 3.0's testbench at seed 1. A dropped idle flit moves every later flit, and the far end and the protocol layer answer the adapter's acknowledgements and credits, so the two versions run apart after the first difference. The comparison therefore judges the first class b difference of each run (``RTL_COMPARE_EXPECT_FIRST=idle``), and ``make rtl-compare-first-bad`` shows the rule failing on release 2.0's mutant 99 in six runs.

.. list-table::
   :header-rows: 1

   * - Run
     - First class b difference
     - Idle flits, 3.0 / 3.1
     - Other link flits
     - North flits of each class
   * - workload
     - cycle 1808, an idle flit of 3.0 alone
     - 9 / 8
     - the same
     - the same
   * - latency
     - cycle 913, the same
     - 578 / 376
     - differ
     - differ
   * - stream68
     - cycle 1729, the same
     - 105 / 100
     - the same
     - differ
   * - errors
     - cycle 301, the same
     - 202 / 174
     - differ (1,149 / 1,134 data flits)
     - differ
   * - credits
     - cycle 561, the same
     - 321 / 286
     - differ
     - differ
   * - config
     - cycle 2337, the same
     - 21 / 20
     - the same
     - the same
   * - modes
     - cycle 909, the same
     - 398 / 365
     - differ (131 / 130 mode flits)
     - the same
   * - link
     - cycle 1507, the same
     - 78 / 69
     - differ
     - differ
   * - exchange
     - cycle 727, the same
     - 52 / 51
     - the same
     - the same
   * - reset
     - cycle 264, the same
     - 73 / 72
     - the same
     - the same

In every run the first difference is an idle flit that release 3.0 starts and release 3.1 does not. Release 3.1 sends 1,521 idle flits where release 3.0 sent 1,837. In five runs the other link flits (apart from ``H1``, the CRCs and their cycles) and the north flits of each class stay the same. In the others the later flits move: the data flits in a different order of classes at the same sequence numbers, fewer replays in ``errors``, where the placed link errors then hit other flits, one mode flit fewer in ``modes``, whose mode flits repeat every 64 cycles until the change is made, and different north flits where the far end's traffic follows the credits that the adapter's idle flits carry. These later differences are listed by the comparison and judged by the testbench, in which both versions pass every run, not by the comparison.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 020), 1.0 GHz
     - Release 3.1 (run 021), 1.0 GHz
     - Release 3.0 (run 020), 1.2 GHz
     - Release 3.1 (run 021), 1.2 GHz
   * - setup, func SS (sign-off)
     - +203.9 ps
     - +203.9 ps
     - +36.9 ps
     - +36.9 ps
   * - hold, func FF / shift FF between registers
     - +13.7 / +13.7 ps
     - +13.7 / +13.7 ps
     - +13.7 / +13.7 ps
     - +13.7 / +13.7 ps
   * - hold of the ``fwd_clk`` output in shift, FF / SS
     - +6.6 / +14.4 ps
     - +6.9 / +14.0 ps
     - +6.6 / +14.4 ps
     - +6.9 / +14.0 ps
   * - power at the workload (sign-off; goal)
     - 88.424 mW (93.0)
     - 88.419 mW (93.0)
     - 95.643 mW (96.7)
     - 95.637 mW (96.7)
   * - controlled power in the idle window (own check; bar)
     - 6.003 mW (7.606)
     - 5.995 mW (7.606)
     - 6.567 mW (not judged)
     - 6.557 mW (9.127)
   * - throughput, workload / retry-68
     - 32.0 / 22.7 GB/s
     - 32.0 / 22.7 GB/s
     - 38.4 / 27.2 GB/s
     - 38.4 / 27.2 GB/s
   * - latency, north to PHY / PHY to north
     - 9 / 10 cycles
     - 9 / 10 cycles
     - 9 / 10 cycles
     - 9 / 10 cycles
   * - static drop, VDD / VSS
     - 1.08 / 1.01%
     - 1.08 / 1.01%
     - 1.08 / 1.16%
     - 1.08 / 1.16%
   * - insertion at SS and skew at SS / FF (own check)
     - 279.0 to 324.9 ps, 45.9 / 31.1 ps
     - the same
     - the same tree
     - the same
   * - cells, synthesized / placed
     - 31,476 / 37,676
     - 31,602 / 37,734
     - 31,476 / 37,676
     - 31,602 / 37,734
   * - cell area, wire
     - 6,200.8 um2, 382,513 um
     - 6,208.7 um2, 382,952 um
     - the same layout
     - the same layout
   * - SLVT share of cells
     - 10.1%
     - 10.1%
     - 10.1%
     - 10.1%
   * - coverage, lines / branches
     - 99.6 / 98.1%
     - 99.6 / 98.1%
     - 99.6 / 98.1%
     - 99.6 / 98.1%
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
     - 26 of 30 / 18 of 20

The release 3.0 idle figures come from ``make power-window`` and ``make power-window-1200`` run on run 021's rebuild of release 3.0's layout with release 3.0's testbench, whose 1.0 GHz figure is run 020's. Release 3.1 sends fewer idle flits. Its controlled power in the idle window is 0.008 mW lower at 1.0 GHz and 0.010 mW lower at 1.2 GHz, and sign-off's power at the workload 0.005 and 0.006 mW lower. The window's keep-alive idle flits, one every 64 cycles each way, are the same in both releases, since they leave for the 64-cycle rule, which the fix does not touch. The new gates add 7.8 um2 of cells and 439 um of wire.

Worst paths through the changed logic
-------------------------------------

``make idle-worst-paths`` at 1.2 GHz, run in the release clone after run 021 on its ECO layout with the hand-off parasitics, reports the worst paths through the new cells. Setup at SS at 1.2 GHz runs from ``u_tx_ingress.occupancy[5]`` through the ingress's ``flit_waiting`` term and the new ``idle_data_ready_gate`` (OA21, 56.7 ps) into the packer's start decision and back to ``u_tx_ingress.stored[6]``:

.. code-block:: text

   u_tx_ingress.occupancy[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   426.7
   u_tx_ingress._2189_/Y (NAND2x1_ASAP7_75t_SL)                   530.5
   idle_data_ready_gate/Y (OA21x2_ASAP7_75t_R)                    588.0
   u_tx_packer._07001_/Y (OR5x1_ASAP7_75t_SL)                     640.8
   ...
   u_tx_ingress.stored[6]$_SDFF_PP0_/D                          1046.6   data arrival time

Sign-off times this end at +46.8 ps against release 3.0's +68.7 ps on the same end (then from ``u_tx_packer.slot_kind[1]``), and the layout's timer at +33.5 ps. It is now the sixth worst setup end at 1.2 GHz, behind five north inputs, and sign-off's worst end is release 3.0's, ``tx_valid`` into ``u_tx_ingress.input_data[247]`` at +36.9 ps. The worst hold through any new cell is +136.9 ps at SS and +59.4 ps at FF. The framer's new gates sit on short paths. In the first full run of the ECO, at commit 66ba4ff with the same RTL patch and ECO stage, the worst setup through them at 1.2 GHz and SS was +176.0 ps, from ``u_rx_north.credit_count[6]`` through a count compare into ``u_tx_framer.wait_count[4]``, and the layout's timer gave ``u_tx_ingress.stored[6]`` +200.5 ps at 1.0 GHz. Those two figures were not taken again on run 021's layout: ``make idle-worst-paths SPEED_GRADE=1000`` in the release clone began to rebuild release 3.0's layout at the 1.0 GHz grade's period and was stopped, and that clone's build was not used afterwards. A faster OA21 (LVT) would take back about 15 ps of the lost 21.9 ps, and was not tried, since the end is not the worst one.

Release 1.1's equivalence row, tried again
------------------------------------------

Release 1.1's ``equiv`` item is pending with a ``tool:`` reason (run 010). It was tried again with sign-off 1.6d, the version that signed off run 021. A checkout of commit 48ccffc beside the locked source rebuilt release 1.0's layout, the link-down ECO on it and its patched synthesis (``make linkdown-layout linkdown-views linkdown-synth NUM_CORES=6``), and ``signoff run signoff/d2d_adapter_linkdown.toml --only equiv -j 6`` ended as in runs 010 and 011:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 143 s
           error registers: 3 of 9486 registers' next states are undecided: u_rx_checker.crc_2[0], u_rx_checker.crc_2[11], u_rx_checker.crc_2[6]
   SIGNOFF PARTIAL d2d_adapter_linkdown (not signed off): 0 passed; open: equiv

The row stands with its reason, and ``make linkdown-equivalence`` of that checkout stays its stand-in. Release 1.1 is superseded, and the ECO of release 3.1 shows that synthesis with the released unit port times leaves the untouched units' trees as released.

Lost and unchecked
------------------

- The end ``u_tx_ingress.stored[6]`` lost 21.9 ps of setup at 1.2 GHz to the packer's new gate, explained above. Sign-off's worst setup and hold and its power are release 3.0's or better.
- The ``fwd_clk`` output's hold in shift at SS fell from +14.4 to +14.0 ps, while the same hold at FF rose from +6.6 to +6.9 ps. The shift budgets count from the register nearest the mean register arrival. At SS the mean moved by 0.005 ps with the rerouted nets (308.062 to 308.067 ps), and the nearest register changed from ``gen_class[0].gen_queue.u_rx_class_queue.c_start[3]`` (287.147 ps early) to ``u_rx_north.rx_last`` (286.944 ps early), whose arrivals differ by about 0.2 ps. The path and its clock are unchanged.
- Sign-off's mutation check of the ECO draws its mutants on the patched RTL, so its numbers are not release 3.0's. It caught 26 of 30 over all modules and 18 of 20 in control logic (bars 85% and 70%), against release 3.0's 27 of 30 and 19 of 20 on its own draw. The survivors are 24, 25 and 28, the same changes as release 3.0's survivors of those numbers, which the testbench description argues no test at the ports can see; 26, bit 2 of ``bytes_next`` inverted in the sum of the third beat's bytes in ``rx_unpacker``; 94, release 3.0's mutant 93, which ``make proof-mutant93`` proves equivalent; and 90, the ECO's idle flit due at a wait of 16 whether or not a change waits. ``make proof-eco-mutant26``, written after run 021, proves mutant 26 equivalent to the unmutated ``rx_unpacker`` register by register from any state (0.5 s), and fails as it must on an edit that changes the next state of ``flit_ready`` (``make proof-unpacker-ready``). By reasoning, the sum decides only where a short flit may start with at least 32 bytes ready, so ``bytes_next`` is at least 62, and the sum reaches 68 with bit 2 inverted or not. For mutant 90 the patched testbench description gives reasoning, not a proof: a proof of ``tx_framer`` alone would have free inputs that end a NAK without advancing the acknowledgement, which the receiver never does, and no proof of the whole block was tried. An earlier full run of the ECO, at commit 66ba4ff with the first testbench patch, reported 27 of 30, one of them proved equivalent; run 021 reported none proved. The patched testbench description still numbers the survivors by release 3.0's draw and does not list mutant 26, since the patch was left as run 021 signed it off.
- The three settled outcomes of the mode register, the mismatch bit and ``QUEUE_DROPS`` rest on directed simulations outside the testbench. The testbench's far-end model keeps its own mismatch flag until a new exchange, sets its requested bit on a received mode flit and takes no new target from a later mode flit, which the specification does not do. It was left as it is, and no run covers the mismatch bit clearing on a later init flit.
- The idle flit check uses a tolerance of 4 cycles, and the 16 cycles are read for the waiting changes together, as the specification now states. A reading in which each change waits 16 cycles of its own would fail the patched RTL in ``latency``, ``errors`` and ``credits``. An idle flit that a replay sends in place of a freed slot cannot be told from others at the pins and is judged by the same rule. No run makes one on purpose.
- After the first difference the RTL comparison lists but does not judge: the testbench's verdicts stand for the later flits.
- eqcheck, run once by hand on the routed ECO netlist against the patched RTL, gave no answer. No target runs that proof, since sign-off's check decided the ECO against the patched synthesis.
- The hold buffers and cell roles (``make hold-causes``, ``make cell-roles``) and the setup correlation were not run again on the ECO layout, which added no hold buffer and no repair.
