Sign-off runs of the top
========================

``signoff run signoff/ldpc_cluster.toml`` (signoff 1.6d) was started twice on the top's final database and GDS of
``route_ldpc_cluster.rst`` (nine routing passes, partition tree views) with the routed partition's views, and
neither run reached its verdict. The final database holds 6,239,969 filler cells, and with them the command's own
process grew to 25.7 GB and its timing sessions to 14 GB each. The first run (``-j 6``) lost a timing session to
the memory limit and was stopped; the second (``-j 2``), beside the partition's run, was killed at 25.7 GB. A run
of the top needs the machine to itself, or a final database without its fillers in the checks that read timing.

.. list-table:: Checks that reported
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - ``size``, ``design``, ``structure``
     - pass (2, 14 and 7 items; 33 listed lockup latches)
     - second
   * - ``equiv``
     - pass, 6 of 6, with ``scan_en``, ``test_mode`` and the partitions' ``scan_in`` pins at 0
     - second
   * - ``rtl``
     - pass, 7 of 7, with the same holds; 2 of 27,976 compare points (``u_egress.half_status[*][29]``) rest on
       20,000 random cycles, not on a proof
     - second
   * - ``bench``, ``coverage``
     - pass (16 and 3 items)
     - second
   * - ``placement``
     - pass, 4 of 4
     - second
   * - ``gatesim``
     - pass, 24 of 24, on the synthesized and the final netlist
     - first
   * - ``mutants``
     - pass, 2 of 2
     - first

In the first run ``equiv`` and ``rtl`` failed on the 32 ``scan_in`` pins of the partitions: the top's stitching
drives them from a top segment or a lockup latch, where the RTL chains the partitions directly, and ``[[inserted]]``
ports names only the netlist's own ports. With scan and test mode held at 0 these pins reach only the partitions'
scan inputs, so ``signoff/ldpc_cluster.toml`` now holds them at 0 as well, and both checks pass. In that run ``rtl``
also left 46 registers of the CRC in ``u_egress`` undecided. In the second run all but two points were proved.

Not run: every layout, timing and power check after ``placement`` (``macros``, ``grid``, ``routing``, ``power``,
``ir``, ``drc``, ``lvs``, ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``,
``constrained``, ``exceptions``, ``crossings``, ``levels``, ``goals``, ``faults``, ``record``). The flow's final
report and ``scripts/flat_timing.sh`` stand for its timing meanwhile (``route_ldpc_cluster.rst``, ``own_checks.rst``).
