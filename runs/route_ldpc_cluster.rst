Clock tree and routing of the top
=================================

The top was placed again for the partition's second floorplan (``make ldpc_cluster-place``; die 943.92 x 673.92 um,
1.401, partition side 321.84 um, spine 280.24 um). Its tree and global route were then run with
``CORE_VIEWS=cts_views``: the partition's views written from its tree database with placement parasitics
(``make ldpc_core-cts_views``), since the routed partition's views did not exist yet. Every figure below therefore
rests on estimated partition latencies and is an estimate. Slack is from ``constraints/ldpc_cluster/flow.sdc`` with
propagated clocks, SS and FF loaded together. Figures are in ps.

An earlier trial tree on the early views (written from the placed partition, with no tree) gave the partitions a clock
insertion of 0 to 3,216 ps, and the tree builder inserted 4,151 delay buffers against it; it was stopped. The views
of the tree database give a partition insertion of 393.9 ps at SS (``min_clock_tree_path``).

Clock tree
----------

``make ldpc_cluster-cts CORE_VIEWS=cts_views``, 635 s. The tree builder put 91 delay buffers on the ungated branch,
which the flow bypasses as in the partition. Register arrivals then had a mean of 760.4 ps and ran from 546.4 ps
(``u_dispatch``) to 1,362.5 ps (``u_ingress``), 816 ps of skew. The clock port's net carries four buffers
(``wire17933`` to ``wire17936``, about 240 ps at SS) made by the timing-driven global placement, ahead of a tree of
ten levels. Hold repair inserted 21,882 buffers.

.. list-table:: Top tree (flow SDC, partition views of the tree database)
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at SS
     - Hold WNS / TNS at FF
   * - before repair
     - -984.5 / -83,968
     - -611.9 / -566,759
     - -397.8 / -542,540
   * - after repair
     - -883.0 / -29,330
     - -321.9 / -25,589
     - -252.3 / -26,664

Global route
------------

``make ldpc_cluster-grt CORE_VIEWS=cts_views ALLOW_CONGESTION=1``, 2,726 s. No overflow after 20 passes, 6.6% of
the resources used; no antenna violation (the kit has no antenna rules). Hold repair is skipped where
``ALLOW_CONGESTION`` is set.

.. list-table:: Top global route (flow SDC)
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at SS
     - Hold WNS / TNS at FF
   * - before repair
     - -1,098.9 / -71,776
     - -353.1 / -25,403
     - -282.0 / -44,209
   * - after setup repair
     - -822.6 / -38,770
     - -414.6 / -29,849
     - -335.2 / -61,210

Open
----

- The top's clock: the port net's wire buffers, a tree of ten levels over the 944 um die and 816 ps of skew. The
  top's tree needs its own trunk from the port to the spine, with the partitions' latency to balance against.
- The top's figures rest on the partition's tree views; the routed views replace them in a rebuild with the default
  ``CORE_VIEWS=final_views``.
