Trial placement at 888 ps
=========================

``place-1`` was the first placement of the full RTL on the designed floorplan (commit
``b846f6d``, tracker depth 32, 55,113 cells of which 18,613 flops). The die is
236.52 by 118.26 um from 52% utilisation of the first synthesis' cell and macro area, and
the floorplan check read 53.1%. Scan flops were swapped after the floorplan and the 32
chains stitched after global placement (594 or 595 flops on chains 0 to 30, 177 ring flops
on chain 31). Timing was read at SS with ideal clocks, 5% derates and 27 ps of setup
uncertainty.

The run missed by 22.6 ps, all of it in the failure history::

    u_failure_history.pending_count[10][5][5] -> drain_device_q[0..3]    -22.6 .. -12.6 ps

The drain picked the largest power-of-two class over 160 pending counts in one cycle, a
priority chain about 40 levels deep. Near-critical were the decoder's locate stage (D2,
+7.4 ps) and the write parity of slice 8 at H1 (+14 ps). Global routing after placement
found 176 gcell edges over capacity, clustered beside the failure history's macro.

For ``place-2`` (commit ``f34c5dd``) the drain was cut into three registered steps that
pick the exact largest count, the decoder's line sums moved into D1, the host port
registers moved onto the root clock with enables, and the write buffer's free-list search
was split in groups of eight after synthesis had given up the clock on it. The tracker
depth went to 16, nearest the cell estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Cells
     - Setup WNS at SS
     - TNS
     - Worst path
   * - ``place-1``
     - ``b846f6d``
     - 55,113
     - -22.6 ps
     - -67.4 ps
     - failure history drain pick
   * - ``place-2``
     - ``f34c5dd``
     - 58,216
     - +4.8 ps
     - 0
     - decoder D1 check sums

``place-2`` meets the trial target of -44 ps with margin. The D1 sums were also tried fully
flattened (1,200 more cells); that netlist placed at -46 ps on an unrelated order-point path
and was dropped. Not checked on these runs: hold, which waits for the clock tree, and
equivalence, which CI runs on every landing.
