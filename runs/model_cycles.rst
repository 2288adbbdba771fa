Sequencer cycle model
=====================

The cycle model issues one circulant a cycle and walks the row groups of each
layer in turn. Inside a row group it takes the first circulant in column order
that is neither on the bank being written back in that cycle nor reading a
word with a pending write-back. A row group's write-backs land one a cycle in
issue order, the first 10 cycles after its last read, and a layer of smaller
degree waits for the degree drop. Banks come from ``bank_map`` in
``model/ldpc_model.py``. We count the second of three iterations, so the
hazards across the wrap from the last layer to layer 0 are included. Fill is
the time from the last read to the last write-back, paid once per decode.

The figures come from::

    python3 model/cycle_model.py --csv runs/model_cycles.csv

The script writes ``runs/model_cycles.csv`` with every lifting size of both
base graphs at each allowed ``LANES``, and exits with an error when BG1 at
Zc = 384 exceeds its budget. With fewer lanes the banks are deeper (8,192 /
``LANES`` words), so the bank map keeps room for all 68 columns.

Results at Zc = 384
-------------------

.. list-table::
   :header-rows: 1

   * - LANES
     - Graph
     - W
     - Issue
     - Hazard
     - Bubble
     - Drop
     - Iteration
     - Fill
     - Budget
   * - 32
     - BG1
     - 12
     - 3,792
     - 13
     - 108
     - 31
     - 3,944
     - 13
     - 4,300
   * - 32
     - BG2
     - 12
     - 2,364
     - 20
     - 109
     - 21
     - 2,514
     - 13
     -
   * - 24
     - BG1
     - 16
     - 5,056
     - 13
     - 143
     - 31
     - 5,243
     - 13
     - 5,733
   * - 24
     - BG2
     - 16
     - 3,152
     - 5
     - 152
     - 21
     - 3,330
     - 13
     -
   * - 16
     - BG1
     - 24
     - 7,584
     - 4
     - 204
     - 31
     - 7,823
     - 13
     - 8,600
   * - 16
     - BG2
     - 24
     - 4,728
     - 17
     - 254
     - 21
     - 5,020
     - 13
     -

BG1 at 32 lanes takes 3,957 cycles with the fill added, 343 under the budget.
At 24 and 16 lanes the margin is 477 and 764 cycles.

Other lifting sizes
-------------------

.. list-table:: BG1 and BG2 at 32 lanes
   :header-rows: 1

   * - Zc
     - W
     - BG1 issue
     - BG1 iteration
     - BG2 issue
     - BG2 iteration
   * - 15
     - 1
     - 316
     - 565
     - 197
     - 415
   * - 52
     - 2
     - 632
     - 732
     - 394
     - 531
   * - 104
     - 4
     - 1,264
     - 1,347
     - 788
     - 899
   * - 208
     - 8
     - 2,528
     - 2,651
     - 1,576
     - 1,690
   * - 352
     - 11
     - 3,476
     - 3,613
     - 2,167
     - 2,324

The worst ratio of iteration to issue cycles is at W = 1 (every Zc up to 32),
1.79 for BG1 and 2.11 for BG2, the same at every ``LANES``.
There a row group is the whole layer, so every column shared with the next
layer waits for its write-back. From W = 4 on, the worst is 1.09 for BG1 and
1.19 for BG2. These small blocks decode in a few hundred cycles and carry no
budget.

Bank map
--------

Bubbles are the largest loss. With the bank taken as column mod 4, BG1 at
Zc = 384 gave 378 bubbles and 4,230 cycles with fill, which left only 70
cycles of margin. The spread map in ``bank_map`` assigns the most-used columns
first to the bank with the fewest same-layer neighbours, then moves single
columns while that lowers the count of same-bank pairs. It brings the bubbles
down to 108. The issue rule was not changed.
