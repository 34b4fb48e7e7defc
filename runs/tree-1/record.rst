tree-1: clock-tree settings against the insertion and skew limits
==================================================================

Tree stage alone (``flow/scripts/cts.tcl`` and variants of it), 2 threads,
then ``scripts/clock_tree.tcl`` on the tree database with placement
parasitics. Rows A to I start from the place-4 database (commit ``48d7565``,
RTL ``ef3b517``); rows L to O from the placement of the release run's first
pass (RTL ``6af65cb``, macros on the M4 grid). The run decided the tree
settings of commits ``83597a0`` and ``edf3b4b``.

The baseline tree of backend-2 had 404 ps of insertion at SS against 350, and
66 ps of clock-pin slew on clk_mc at TT against signoff's 60. Its latest
registers sat behind two causes. The builder delays the whole register tree
to match the clock gates' own trees, and the gates' tree was deep because
gates are clustered four at a time. A few branch buffers drove three times
the load of their neighbours. The clk_mc slew came from the FIFO macro clock
pins hung directly on leaf nets.

.. list-table:: SS corner, clk_fab unless noted (ps)
   :header-rows: 1

   * - Variant
     - Change
     - Insertion
     - Skew
     - clk_mc slew
   * - backend-2
     - baseline
     - 404.3
     - 63.0
     - 79.1
   * - A
     - SLVT clock muxes, ICGx2 SLVT gates, each macro clock pin on its own buffer
     - 378.9
     - 57.8
     - 48.4
   * - B
     - A with BUFx16f and BUFx24 offered to the builder
     - 377.3
     - 69.5
     - 42.4
   * - C
     - A with register clusters of 30 sinks and 60 um
     - 363.3
     - 53.2
     - 125.1
   * - D
     - A with gates clustered 16 at a time within 60 um
     - 360.9
     - 57.9
     - 48.4
   * - E
     - D with ``-delay_buffer_derate 0.5``
     - 360.9
     - 57.9
     - 48.4
   * - G
     - D with tree buffers over 30 fF upsized once
     - 352.9
     - 59.5
     - 47.3
   * - I
     - G with the builder's delay buffers taken off the register tree
     - 331.0
     - 64.8
     - 47.3
   * - I, release placement
     - as committed in ``83597a0``
     - 357.1
     - 93.2
     - 38.6
   * - L
     - upsizing repeated until no buffer changes
     - 351.2
     - 89.1
     - 38.6
   * - M
     - L with register clusters within 30 um
     - 326.1
     - 77.9
     - 48.6
   * - N
     - L with register clusters within 20 um, 16 sinks
     - 357.7
     - 117.8
     - 32.9
   * - O
     - M with ``-balance_levels``
     - 326.1
     - 77.9
     - 48.6

On the release placement, variant I left one leaf 104 ps slow. Its cluster
reached from the AHB registers west of the lane 0 remap table to lane 0's
flops east of it, and its parent buffer had been legalized below the table.
Clusters within 30 um (M) keep every cluster on one side of a table. Variant M
meets every limit at all three corners::

    corner domain      min_ps   mean_ps    max_ps   skew_ps   slew_ps
    SS     clk_fab      248.2     280.0     326.1      77.9      56.2
    SS     clk_mc       273.6     285.3     303.2      29.6      48.6
    TT     clk_fab      190.9     219.1     261.8      70.9      54.3
    TT     clk_mc       202.6     212.0     225.8      23.2      43.9
    FF     clk_fab      160.4     187.7     229.9      69.5      54.8
    FF     clk_mc       163.0     171.0     182.6      19.6      42.8
    clock_tree: all limits met

Skew at SS is 2 ps inside its limit, which leaves little for routing. The
figures are on placement parasitics with the clock wires estimated on M5.
Rows F and H were also run: F (D with the larger buffers) gave 359.6 ps
and 73.9 ps of skew, H (upsizing from 20 fF) 355.7 ps.

.. image:: cts.png
   :width: 600
