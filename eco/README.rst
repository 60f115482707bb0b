Idle-flit ECO
=============

Release 3.1 is release 3.0 with two idle-flit defects fixed, made as a functional ECO on release 3.0's routed layout. The framer could start a second idle flit without a cause, right after the first had carried the waiting acknowledgement, count or NAK. While the retry window was full and a data flit waited, no idle flit was sent, so a waiting NAK or acknowledgement and the 64-cycle idle flit waited for the window to open or the replay timer. The cause, the tests that show both defects and the figures of the signed-off layout are in the run record (Idle-flit ECO).

The released RTL, testbench, constraints and flow scripts are unchanged, so ``make`` still rebuilds release 3.0. The change stands in this folder:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rtl.patch``
     - the RTL change in ``tx_framer`` (when the idle-flit timer restarts and when an idle flit is due) and in ``tx_packer`` (an idle flit may start while the window is full)
   * - ``bench.patch``
     - the testbench change that checks both defects
   * - ``patched_copy.py``
     - copies ``rtl/`` and ``tb/`` under ``build/eco/src``, applies the patches there and writes the patched design description ``build/eco/design.json``
   * - ``layout.tcl``
     - the ECO stage on release 3.0's routed database
   * - ``release_3.0.sha256``
     - the SHA-256 of release 3.0's final DEF, which the ECO stage starts from
   * - ``eco.mk``
     - the make targets below

``IDLE_PATCHES`` lists the patches that are applied, both by default. The 1.2 GHz description of the patched copy (``build/eco/design_1200.json``) is made from ``build/eco/design.json`` by ``flow/speed_grade.py``, as the release's is made from ``design.json``.

Synthesis of the patched RTL uses the release's script and settings and reads back the release run's unit port times (``SYNTH_BORDERS``). Without them a change in one unit moves the logic of its neighbours. ``make idle-synth`` then compares the patched netlist with the release's by ``checks/unit_netlists.py`` and fails unless every unit but ``u_tx_framer`` and ``u_tx_packer`` is identical, the four class queues included, and so are the nets that join them.

Before anything else, ``make idle-layout`` checks that the final DEF of the release's ECO round has the SHA-256 in ``release_3.0.sha256`` and stops if it does not, so the ECO stage starts only from release 3.0's layout. The stage then runs on a copy of that database and its constraints, in the flow variant ``c4_idle``, and the flow's final report, extraction and GDS merge run on the result as on any routed database.

The ECO is signed off at both speed grades with its own configurations, ``signoff/d2d_adapter_idle.toml`` (1.0 GHz) and ``signoff/d2d_adapter_idle_1200.toml`` (1.2 GHz). They hold the locked limits, bump map, modes and goals of release 3.0's configuration of the same grade, and read the patched copy, its synthesis and the ECO layout. Their frozen table compares the ECO layout with release 3.0's final DEF. Ports, pins, pin order, outline, placement, clock tree and the M8 and M9 supply mesh are kept. The netlist and logic change, the base layers take the new cells and their fill, and routing changes only on the nets that the fix touches. The goals bound the cells added and the nets rerouted, and allow no cell to be removed or resized.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make idle-source``
     - the patched copy, rewritten only where its content changes, and its descriptions at both grades
   * - ``make idle-synth``
     - synthesis of the patched RTL with the release run's port times, and the unit comparison with the release's netlist
   * - ``make idle-layout``
     - the start check, the ECO stage and the finished layout
   * - ``make idle-bench``
     - every testbench run on the patched copy, at the period of ``SPEED_GRADE``
   * - ``make idle-confirm``
     - the patched testbench on release 3.0's RTL, which must fail every run on an idle flit without a cause and ``stream68`` on the full window
   * - ``make idle-function``
     - sign-off's source checks (lock, design, bench, coverage, mutants) of the ECO configuration of ``SPEED_GRADE``, as CI runs them at 1.2 GHz
   * - ``make idle-views``
     - the hand-off views of the ECO layout for both grades, in ``build/flow/handoff_idle``
   * - ``make idle-check-own``
     - ``make check-own`` at 1.0 GHz on the ECO layout, the patched RTL and its synthesis, with the macro pulse check on the patched copy; the clock tree check at 1.2 GHz; and the power window at 1.2 GHz (``make power-window-1200``) with its idle bar
   * - ``make idle-picture``
     - the pictures of the ECO layout, as ``make picture-final`` draws them
   * - ``make idle-rtl-compare``
     - ``make rtl-compare`` of the patched copy against release 3.0's RTL over the ten runs of release 3.0's testbench, which passes only where the first class b difference of every run is an idle flit that one version alone starts
   * - ``make idle-signoff``
     - synthesis, layout and views, sign-off with both ECO configurations, the own checks, the RTL comparison and ``make idle-confirm``, each step running even if an earlier one failed; ``make signoff`` runs it after building release 3.0
   * - ``make idle-worst-paths``
     - the worst paths of the ECO layout at ``SPEED_GRADE``, as ``make worst-paths`` reports them, with the worst setup and hold paths through the new cells
   * - ``make idle-integration-tables RUN=NNN``
     - the integration notes' tables from the ECO's sign-off runs, hand-off views and own checks
   * - ``make idle-clean``
     - removes the patched copy and every result of the ECO
