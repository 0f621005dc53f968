Spare-cell trial on the routed grade
====================================

The grade carries 720 spare cells so that a later functional fix can be made in metal alone
(specification, section Spare cells). Until this trial no change had gone through them. The
trial makes one change through one island on the routed grade (``grade-8``, as rebuilt by
``make grade-final``) and has sign-off judge it against that layout. The change keeps the
function, so that equivalence, timing and the decks judge it with the grade's own settings:
it is a trial of the path, not a fix, and it is not a release.

``spare-1`` is ``make grade-spare-trial`` on commit ``15ed5a5`` (stage
``flow/grade/spare_trial.tcl``, flow variant ``spare``), and ``so-spare-1`` is
``make grade-spare-trial-signoff``: ``signoff run signoff/gostyn_ecc_spare_trial.toml
--only logic,timing,layout,decks``, whose ``[frozen]`` start is the grade's routed DEF with
base layers, clock tree, pins, outline and logic kept.

The change
----------

The stage takes the two RVT inverters of the ring node's island (``spare_ring_node_0``)
and the ``u_ring_node.in_packet`` register nearest to them, ``in_packet[43]``, 20.1 um away.
Its QN net has five loads: four gates and the next flop's scan input. The stage clears the
inverters' dont_touch, takes their inputs off their ties (the two tie nets are removed, the
tie cells stay where they are), and puts the inverters in series between QN and those five
loads. The three touched nets are routed again, with every cell and the fill in place; the
router also moved one pin access of a neighbouring net (below).

.. code-block:: text

   island spare_ring_node_0, register u_ring_node.in_packet\[43\]$_DFFE_PP_ 20.142 um away
   net _016452_: 5 loads: _096051_/B2, _096023_/C, _068287_/B, _066876_/B, u_ring_node.in_packet\[37\]$_DFFE_PP_/SI
   spare_ring_node_0_inv_r_0/A off its tie spare_ring_node_0_tie_0 (net spare_ring_node_0_low_0, removed)
   spare_ring_node_0_inv_r_1/A off its tie spare_ring_node_0_tie_1 (net spare_ring_node_0_low_1, removed)
   routed again: _016452_
   routed again: spare_trial_qn
   routed again: spare_trial_mid
   cells: none added, removed, resized, moved or turned

The detailed router found one violation in its first pass and none after the second. The
stage with its finish and GDS merge took under two minutes on 8 threads, and a second run
from scratch gave a byte-identical DEF (sha256 ``a40d7946…``).

The first attempt stopped with ODB-0370: the tie cells are dont_touch like the spare gates,
and the database refuses to disconnect a pin of a dont_touch cell. The stage now clears the
tie's dont_touch while it removes the tie's net and sets it again after. An ECO through the
spares has to do the same; the specification's section Spare cells says so.

Sign-off of the trial
---------------------

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   figures: ... cell_area_um2=13162 wire_length_um=6.0423e+05 power_mw=133.61 period_ns=0.8 setup_slack_ns=0.020926 hold_slack_ns=0.002683 timed_endpoints=83376 ...
   SIGNOFF PARTIAL gostyn_ecc-spare-trial (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Every check that ran passed (22), in 28 minutes with 8 jobs. The frozen check finds no
change in the base layers (the same cells in the same places, fill too), the clock tree,
the pins, the outline or the logic beyond the inverter pair; its figures are 0 cells added,
resized or moved, 6 nets routed again, and 2 cells removed. Setup (+20.9 ps at SS),
hold (+2.7 ps at FF) and power (133.61 mW) equal the grade's, because the register and its
loads are in the ring clock domain (5 ns), far from the worst paths. The wire length grew by
about 40 um.

What the frozen check counts
----------------------------

The report gives the two figures without naming cells or nets. ``so-spare-2`` ran the frozen
check alone on the same two DEFs (``signoff run signoff/gostyn_ecc_spare_trial.toml --only
frozen``, 2 minutes with 4 jobs), and gave the same figures. The check's own netlists in its
output folder show which cells they are. The start netlist has the two ties of
``spare_ring_node_0`` connected to their nets, and the final netlist writes them with no
connection at all::

   TIELOx1_ASAP7_75t_L spare_ring_node_0_tie_0 ();
   TIELOx1_ASAP7_75t_L spare_ring_node_0_tie_1 ();

Every other cell of the start netlist is in the final one with at least one connection, and
the two placement listings are identical. So the 2 cells removed are ``spare_ring_node_0_tie_0``
and ``spare_ring_node_0_tie_1``, which the change left placed but unconnected; no placed cell
went away. A comparison of the two DEFs gives the same: 159,981 components in both with no
change of master, place or orientation, and only five instances with changed connections
(the two inverters, the register and the two ties).

The 6 nets routed again are more than the stage's three. The two removed tie nets count, and
so does ``_016453_``, the QN net of the neighbouring register ``in_packet[44]``, whose pin
access the router moved by 0.07 um on M1 to M3 while it routed the touched nets. That net's
connections did not change, and the stage does not list it.

Not run on the trial: the function group (bench, gate-level simulation, coverage, mutants),
the lock, goals and record, since the function is the grade's and a trial has no record.
The trial does not show a functional fix: no spare flop or clock gate was used, and the
change was chosen next to its island, so a fix whose logic lies far from an island will
route longer wires than this one.
