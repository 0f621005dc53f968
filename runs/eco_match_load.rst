Release 1.1 ECO: the match line loads with the head
====================================================

In release 1.0 the conversion engine's unit gate never closes while the block idles. The
request queue drives ``tracker_match_load = head_free``, which is true on every empty cycle,
and the tracker counts that load as pending work, so the gate of the engine and tracker
stays enabled. The probe bench's idle gate check fails on it (convert gate open 1,241 of
1,241 idle cycles), and the branch behind the gate (886 registers) took 0.813 mW, 36% of
the idle power of ``layout-14``.

The fix loads the match register only when the head register of the H4 places takes a
request, from the waiting places or from H3 (``eco/rtl.patch``, one line). The match stays
current while a head waits, because the tracker compares the registered line with its live
entries in every cycle. The specification's section on the order point gives the rule. The
order-point pipeline model checks both rules, and its two faulty variants gave
counterexamples E and F, which the ECO's bench patch adds to ``test=convert``.

Layout
------

The change is made on the routed and filled database of 1.0 by ``flow/eco_match_load.tcl``
(``make eco-gds``). The layout of 1.0 has no spare cells, so the ECO adds cells and is not a
metal-only change. The script finds the match register's two clock gates through the clock
pins of ``u_inflight_tracker.match_line[*]``, takes their common enable net as the old load
(``_024285_``, the head-free OR), and finds the pin of that net on the OR that enables the
engine's gate (``u_convert_gate.u_icg``). The new load is built from the QN outputs of
``u_host_ingress.stage3_valid`` and ``u_request_queue.u_places.count_q[2:0]``. Every start
cell is locked, the fillers are taken out and put back after legalization, the changed nets
lose their wires, and global and detailed routing run incrementally.

.. list-table:: Cells added
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Function
   * - ``eco_queue_empty_gate``
     - AND4x1 RVT
     - 134.082, 95.310
     - no request in the places or at H3
   * - ``eco_queue_busy_gate``
     - INVx1 RVT
     - 134.460, 95.310
     - a request can enter the head
   * - ``eco_match_load_gate``
     - AND2x2 LVT
     - 134.460, 94.770
     - new load of the two match gates
   * - ``eco_engine_load_gate``
     - AND2x2 SLVT
     - 96.822, 69.930
     - the same load for the engine gate's OR

No start cell was moved, resized or removed. Six filler and decap cells under the new cells
were taken out, three came back and three came back smaller. Nine nets were routed again:
the head-free net, the four new nets and the four register outputs. The router ended with
no violation.

Attempts
--------

The engine gate sits near the root and gets an early clock, so its enable is one of the
tightest paths of the design. The first version (``eco-1``, from an uncommitted version of
the script) built one AND beside the match gates and drove the engine gate's OR from it.
Its output ran 38 um west and 25 um south to the OR at (97.3, 69.9) um, and the slow edge
cost 64.5 ps in the AND and 84.2 ps in the OR5:

.. code-block:: text

    44.0  727.2 v _063645_/Y (OR2x2_ASAP7_75t_SL)
    64.5  791.8 v eco_match_load/Y (AND2x2_ASAP7_75t_L)
    84.2  875.9 v _063743_/Y (OR5x1_ASAP7_75t_SL)
     4.0  879.9 v u_convert_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
          13.3   slack (MET)

``eco-2`` (``c7851bb``) gives the engine gate its own copy of the final AND beside the OR,
where the head-free net already ran. ``eco-3`` (``2e09ede``) is the same change with the
enables also reported on the start's own extraction. Its cells and places are those of
``eco-2``. With that extraction loaded, the timing-driven router took slightly different
paths for the nine nets. ``eco-3`` is the layout of release 1.1.

.. list-table:: Slack of the changed enables (flow extraction, setup at SS, hold at FF)
   :header-rows: 1

   * - Run
     - Engine gate, setup
     - Match gates, setup
     - Match gates, hold
     - Design worst setup / hold
   * - ``layout-14`` (start)
     - +46.4 ps
     - +255.0 / +269.5 ps
     - +106.1 / +102.9 ps
     - +16.3 / +5.7 ps
   * - ``eco-1``
     - +13.3 ps
     - +216.8 / +229.4 ps
     - +86.8 / +84.7 ps
     - +13.3 ps (this path)
   * - ``eco-2``
     - +36.3 ps
     - not kept
     - not kept
     - +16.3 / +5.7 ps
   * - ``eco-3``
     - +36.3 ps
     - +233.5 / +239.8 ps
     - +101.2 / +99.1 ps
     - +16.3 / +5.7 ps

Sign-off's slack and electrical checks on ``eco-2`` (``signoff run --only slack,electrical``)
passed in both modes at every corner, with setup +21.9 ps at SS and hold +1.7 ps at FF
(1.0: +21.9 and +2.3 ps).

The whole sign-off run of the ECO configuration on ``eco-3`` (``signoff-6``, recorded) ended
SIGNOFF PASS with 29 checks passed: setup +21.9 ps at SS, hold +2.4 ps at FF, and the
frozen check found placement, clock tree, pins and outline unchanged, with 4 cells added
and 9 nets routed again. Its excerpts are in the record of the signed-off ECO.

Equivalence
-----------

The routed ECO netlist was proved equal to the patched RTL by the project's equivalence job
(``make eco-equivalence``) in 54 s. The first try took the hints of 1.0's synthesis, because
the layout's netlist descends from it. It gave no answer after 1,673 s, with 23,268
registers that found no partner, since the hints must come from a synthesis of the same RTL
as the reference. The target now takes the patched copy's own synthesis.

Idle power
----------

The own idle power check ran on the routed ECO netlist with its extracted parasitics at TT,
from the workload run of the ECO's bench (same windows as 1.0):

.. code-block:: text

   IDLE POWER PASS ratio_pct=3.77 limit_pct=4.5 idle_mW=1.435 full_mW=38.101

.. list-table::
   :header-rows: 1

   * - Part
     - Idle, 1.0 (mW)
     - Idle, 1.1 (mW)
     - Share of idle, 1.1
   * - Leakage, every cell
     - 0.213
     - 0.214
     - 14.9%
   * - Root clock tree above the unit gates
     - 0.954
     - 0.954
     - 66.5%
   * - Clock gates on the root clock
     - 0.129
     - 0.128
     - 8.9%
   * - Registers on the root clock
     - 0.019
     - 0.019
     - 1.3%
   * - Ring domain
     - 0.052
     - 0.052
     - 3.6%
   * - Rest (gated branches and logic)
     - 0.879
     - 0.068
     - 4.7%
   * - Standard cells
     - 2.246 (5.90%)
     - 1.435 (3.77%)
     - 100%

The gated branches fell from 0.879 to 0.068 mW, 0.811 mW of which is the engine's branch.
The probe bench's idle gate check passes on the patched RTL (convert gate open 0 of 1,241
idle cycles), while it stays a listed miss on 1.0. The root tree above the unit gates is
now two thirds of the idle power; it runs on every cycle by design.
