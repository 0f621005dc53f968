Slew of the scan_en tree
========================

``signoff-1`` left 17 pins over the slew limit at SS in both modes, all on the ``scan_en``
buffer tree (worst 0.3426 ns at ``u_encoder.out_data[570]`` SE, limit 0.32 ns). Both modes
hold ``scan_en`` by case analysis, so the flow's timer sees no slew on this tree. The tree
stage repairs it once with the case lifted and a 20% margin on placement estimates.

``layout-13`` raised that margin to 40% and moved the repair after the timing repair of the
tree stage, since the pins over the limit hang on a chain of the timing repair's
rebuffering from the ``scan_en`` port::

    scan_en -> rebuffer5314 BUFx3 -> rebuffer5315 BUFx8 -> rebuffer5562 BUFx5 -> rebuffer5563 INVx2
            -> rebuffer5565 BUFx3 -> rebuffer5566 INVx4 -> rebuffer5567 INVx1 -> eight inverters

Sign-off's electrical check on ``layout-13`` found the same 17 pins, now worst 0.3597 ns at
``rebuffer5569/A``, and its slack check found one new hold miss of 0.3 ps at FF
(``dfi_rd_data[558]`` into ``u_dfi_ingress.d0_data[558]``):

.. list-table::
   :header-rows: 1

   * - Run
     - Slew misses at SS
     - Worst slew
     - Hold at FF
   * - ``layout-12`` (``signoff-1``)
     - 17
     - 0.3426 ns
     - +1.6 ps
   * - ``layout-13``
     - 17
     - 0.3597 ns
     - -0.3 ps

The rebuffering that drives these pins is therefore not made or not fixed in the tree stage,
and the repair there cannot reach it; the repairs after global routing, which also hold
``scan_en`` by case analysis, are the likely source. We reverted to the settings of
``layout-12``. The fix belongs in the ECO stage on the routed database, with the case
lifted on extracted parasitics, and is open.

Fix: layout constraints with scan_en free
-----------------------------------------

The cause lies in the flow, not in the tree's margin. Placement, the tree stage and the repair
after global routing all read sign-off's functional constraints, which hold ``scan_en`` at 0,
so none of them sees the tree's slew. Layout now reads its own constraints, which source the
functional mode, lift the case on ``scan_en`` and give it the scan pins' budget on ``clk``.
Every repair then sizes the ``scan_en`` tree from its load, and the shift paths get hold
repair as well. Sign-off's two modes are unchanged and still hold ``scan_en``.

``layout-14`` was built that way from synthesis on. The flow's final report shows no slew
miss, with 24.9% of the limit left on the worst pin. Sign-off's slack and electrical checks
on it (``signoff run --only slack,electrical``) pass in both modes at every corner::

    FAIL  electrical   13 of 15 items passed, 730 s
            fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row ...: remove the row
    PASS  slack        36 of 36 items passed, 733 s
    figures: period_ns=0.888 setup_slack_ns=0.021941 hold_slack_ns=0.002253

The only electrical failures were the two pending rows for the slew, which were then removed.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew misses at SS
     - Worst slew
     - Setup at SS
     - Hold at FF
   * - ``layout-12`` (``signoff-1``)
     - 17
     - 0.3426 ns
     - +20.0 ps
     - +1.6 ps
   * - ``layout-14``
     - 0
     - 0.2172 ns
     - +21.9 ps
     - +2.3 ps

The shift paths' hold repair did not raise the hold-buffer share much: 9,713 hold buffers,
6.33% of standard-cell area (``make cell-shares`` on ``layout-14``), against 6.17% on
``layout-12``. The ECO stage now also repairs slew and capacitance on extracted parasitics,
but ``layout-14`` needed no ECO round.
