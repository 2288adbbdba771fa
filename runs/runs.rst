Runs
====

Each row is one run that decided something. Slack is setup at SS with the flow's SDC (``constraints/LEVEL/flow.sdc``),
ideal clocks and placement parasitics, unless the row says otherwise. Hold, overflow and DRC are not measured before
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - first synthesis (``synthesis.rst``)
     - both
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - core 59,809 cells, top 33,357 cells
   * - first placement (``placement.rst``)
     - ``ldpc_core``
     - global placement, legalized
     - -46.1
     - -81,467
     - not run
     - not run
     - not run
     - 319.68 um square, 56% with macros
   * - second placement (``placement.rst``)
     - ``ldpc_core``
     - global placement, legalized
     - -4.4
     - -53
     - not run
     - not run
     - not run
     - 319.68 um square, 55% with macros
   * - first placement (``placement.rst``)
     - ``ldpc_cluster``
     - global placement, legalized
     - -414.6 (scan lockups), -2.3 functional
     - -3,270
     - not run
     - not run
     - not run
     - 943.92 x 673.92 um, 1.401

Other records: ``model_cycles.rst`` (cycle model by cause), ``verification.rst`` (testbench and mutants).
