Release 1.4 layout: history hold through the spare cells
========================================================

Release 1.4 adds CONTROL[1] ``history_hold`` (specification, section History hold) to 1.3 in
metal alone. The stage ``flow/history_hold/eco.tcl`` works on 1.3's routed and filled
database (``recovery-10``, DEF ``11147892…``) in a flow variant of its own, with every start
cell locked while the router runs. It connects seven spare cells of four islands, takes their
inputs off their ties, and routes only the nets that it touched. ``make history-hold-final``
then runs the flow's extraction, final report and GDS merge.

``history-1`` to ``history-3`` are that make on the work tree on top of commit ``821cdb7``,
with the stage as it stood for each, 8 threads. ``history-3``'s stage is the one committed in
``377eede``. ``history-3`` is the layout of 1.4 (DEF
``62eae953…``, netlist ``d40ee326…``). The stage with its finish and GDS merge takes about
three and a half minutes, of which global and detailed routing take under three seconds.

The spare cells
---------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Island, place
     - Role
   * - ``spare_csr_block_1_sdfh_r_16`` (SDFHx1, RVT)
     - registers, 105.6, 89.4 um
     - the bit, on the ``register_clock`` leaf of CONTROL.host_enable; D off its tie
   * - ``spare_csr_block_1_oai22_r_10``
     - registers, 108.4, 88.3 um
     - the held or written value
   * - ``spare_csr_block_1_and2_r_7``
     - registers, 107.2, 88.0 um
     - the synchronous reset
   * - ``spare_csr_block_0_inv_r_0``
     - registers, 83.9, 91.0 um
     - the bit for CONTROL reads
   * - ``spare_csr_block_0_ao32_r_8``
     - registers, 83.4, 91.3 um
     - read of CONTROL and the bit, ORed into ``csr_rsp_data[1]``
   * - ``spare_failure_history_2_and2_r_7``
     - failure history, 37.2, 59.1 um
     - the decode of corrected events gated with the bit's QN
   * - ``spare_dfi_ingress_0_buf_r_2``
     - DFI ingress, 120.3, 1.9 um
     - hold of the input port path ``dfi_rd_data[572]`` (below)

The registers' islands and the failure history's are both in the control column. The
flop's island was chosen for its clock (design review E1). The AND2 of the history is the
one nearest the AO32 ``_063353_`` that decodes corrected events (7 um away).

Touched nets
------------

Sixteen spare inputs left their ties, whose 16 nets were removed (the tie cells stay
placed, dont_touch, with no connection). Ten nets of 1.3 and six new nets were routed
again. ``make history-hold-net-lengths`` reads both DEFs:

.. code-block:: text

   net                                  1.3        1.4 and its layers (um)
   _014499_  request_data[1] QN          6.2       45.6  M2 2.8, M3 0.9, M4 21.5, M5 1.6, M6 18.9
   _023588_  corrected-event decode      9.8       15.9  M2 4.5, M3 9.8, M4 1.5
   _029978_  address is CONTROL          3.4       34.3  M2 2.3, M3 2.1, M4 14.0, M5 4.5, M6 10.8, M7 0.5
   _029979_  CONTROL write              24.4       26.7  M2 6.8, M3 9.8, M4 3.5, M5 6.7
   _029980_  no CONTROL write           20.7       25.6  M2 1.7, M3 7.9, M4 9.0, M5 7.0
   _058177_  csr_rsp_data[1] next       38.3       40.0  M2 2.2, M3 3.5, M4 8.3, M5 1.1, M6 24.8, M7 0.1
   net6355   no write request           41.3       41.2  M2 8.1, M3 9.8, M4 7.3, M5 3.7, M6 12.1, M7 0.1
   net8933   core reset released        36.7       40.6  M2 4.9, M3 14.1, M4 17.5, M5 4.1
   scan_chain_23_477  the bit's QN       1.5      107.5  M2 1.4, M3 3.4, M4 19.1, M5 9.9, M6 50.9, M7 22.8
   history_hold_next                       -        1.9  M2 0.6, M3 1.4
   history_hold_kept                       -        1.0  M2 0.9, M3 0.1
   history_hold_bit                        -        0.6  M2 0.4, M3 0.1
   history_hold_response_terms             -        6.0  M2 1.8, M3 4.2
   history_hold_event_decoded              -        7.7  M2 1.6, M3 6.1
   net3209   dfi_rd_data[572] buffered  39.1       14.1  M2 1.0, M3 1.8, M4 10.6, M5 0.6
   hold_fix_dfi_rd_data_572                -       29.1  M2 4.0, M3 4.5, M4 20.2, M5 0.4

The QN net is the longest, because it runs from the registers' island to the history's
AND2 about 75 um away. The router also moved the wiring of eight nets that the stage did
not touch, all near the new pins: ``_019462_``, ``_021676_``, ``_021682_``, ``_021693_``,
``_021699_``, ``_028700_``, ``_039914_`` and the clock leaf net ``clknet_leaf_21_clk`` beside
the DFI island. Detailed routing left 2 violations after its first pass and none after its
third. Sign-off's frozen check counts 40 nets routed again, the 16 removed tie nets
included.

Timing of the touched paths
---------------------------

``make history-hold-through-paths`` times the worst path through each touched pin on 1.3 and
1.4, with each layout's hand-off SPEF and the grade's functional SDC, setup at SS and hold at
FF. The spare pins have no path on 1.3.

.. code-block:: text

   pin                                   setup SS 1.3     1.4   hold FF 1.3     1.4
   spare_csr_block_1_sdfh_r_16/D                    -   255.7             -    71.6
   spare_csr_block_0_ao32_r_8/Y                     -    52.7             -    93.7
   spare_failure_history_2_and2_r_7/Y               -    85.4             -   132.4
   spare_dfi_ingress_0_buf_r_2/Y                    -   106.8             -    21.6
   _063353_/Y  corrected-event decode           141.9    85.4         111.0   132.4
   _096140_/Y  csr_rsp_data[1] terms            117.3    52.7          75.5    93.7
   _069501_/Y  CONTROL write                    206.8   181.8         106.7   116.4
   _069502_/Y  no CONTROL write                 206.8   181.8         140.1   152.9
   rebuffer8933/Y  core reset released          312.3   308.6          99.8   101.0
   rebuffer6355/Y  no write request              65.1    56.4          99.2   104.2
   _070306_/A  request_data[1] QN               452.6   347.8          43.9    90.1
   input3209/Y  dfi_rd_data[572]                123.9   106.8          11.6    21.6

Every touched path keeps more than the grade's 20 ps repair margin at SS, the least being
the read-back at +52.7 ps. The least hold among the new logic is the new flop's own loop at
+71.6 ps at FF, far above the block's worst. The DFI port path is timed here with the
project's reading of the port budgets, which differs from sign-off's (below). The history's
decode lost 56 ps to the RVT AND2 and its detour, and keeps +85.4 ps. Neither LVT spare was needed.

Hold at FF
----------

On ``history-2``, which is ``history-3`` without the DFI buffer, sign-off's slack, frozen,
equivalence, DRC, LVS and the rest of its logic, timing and layout checks passed
(``so-history-1``, ``signoff run signoff/gostyn_ecc_history_hold.toml --only
logic,timing,layout,decks``, 22 passed in 33 minutes with 6 jobs). Setup at SS was 1.3's
+18.1 ps, but hold at FF read +3.4 ps, 0.4 ps under 1.3's +3.8 ps. The worst hold path is 1.3's
too, ``dfi_rd_data[572]`` into ``u_dfi_ingress.d0_data[572]``, and its data and capture
clock arrivals agree with 1.3's to the report's 0.1 ps. What moved is the launch: sign-off counts port budgets
from a register at the mean clock arrival, and with the mean 0.01 ps later at SS it took
``u_decoder.u_correct.out_data[37]`` instead of ``u_write_buffer.g_slice[6].u_sram.read_data[9]``,
whose arrivals agree at SS and differ by 0.4 ps at FF:

.. code-block:: text

   1.3    0.1418 ^ u_write_buffer.g_slice[6].u_sram.read_data[9]$_DFFE_PP_/CLK
          0.0038   slack (MET)
   1.4    0.1414 ^ u_decoder.u_correct.out_data[37]$_DFFE_PP_/CLK
          0.0034   slack (MET)

The target is the block's worst hold at FF, not the path's, so ``history-3`` gives that path
the spare buffer of the DFI ingress island, which lies on its wire between the input buffer
``input3209`` and the flop (at 120.3 um of the path's 108.6 to 144.2 um). Sign-off's slack
check on ``history-3`` (``so-history-2``, ``--only slack,frozen``) reads hold +4.6 ps at FF and
setup +18.1 ps at SS. The worst hold is now ``u_csr_block.region_shift[4]`` into
``u_mode_table.u_ram.read_enable_q``, 1.3's second worst path, and the port path moved off the
list of the worst.

Sign-off
--------

``signoff-20`` is ``signoff run signoff/gostyn_ecc_history_hold.toml --record -j 8`` on
``history-3``, with the work tree that was then committed as ``377eede``. It took 32 minutes,
peaked at 20.2 GB in its process tree and wrote 1.4's figures to ``runs/signoff.csv`` under
``gostyn_ecc-history-hold``.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 185 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 647 s
   PASS  coverage     3 of 3 items passed, 699 s
   PASS  bench        16 of 16 items passed, 714 s
   PASS  drc          3 of 3 items passed, 1248 s
   PASS  gatesim      24 of 24 items passed, 1259 s
   PASS  mutants      2 of 2 items passed, 1418 s
   PASS  clocks       16 of 16 items passed, 1888 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gostyn_ecc-history-hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +18.1 ps at SS and hold +4.6 ps at FF, power 131.62 mW at TT (1.3: 131.62 mW), cell
area 12,631.6 um\ :sup:`2` as 1.3's, and coverage 99.17% of lines and 98.88% of branches
with mutants at 28 of 30 and 19 of 20 (the survivors are 1.3's 19, 25 and 105). The frozen
check keeps 1.3's base layers, pins and outline. Its figures are 0 cells added, 0 resized,
0 moved, 16 removed and 40 nets routed again. The 16 removed cells are the tie cells of the
16 spare inputs that were used: the check's own final netlist
(``build/signoff/gostyn_ecc-history-hold/frozen/final.v``) writes exactly
``spare_csr_block_0_tie_0``, ``_13`` to ``_17``, ``spare_csr_block_1_tie_11``, ``_12``, ``_22``
to ``_25`` and ``_38``, ``spare_dfi_ingress_0_tie_2`` and ``spare_failure_history_2_tie_11`` and
``_12`` with no connection, and they stay in the DEF at their places.

Sign-off's equivalence check proves the routed netlist equal to the synthesis of the patched
copy. The project's own job (``make history-hold-equivalence``, RTL against the routed
netlist) did not decide: with the hints of the patched copy's synthesis it ended
INCONCLUSIVE after 1,347 s on ``history-2``, with 23,381 registers found without a partner and
its suspects in the mode table's RAM port, which the change does not touch, and with the
grade's hints it ended the same way after 1,279 s. On ``history-3``, with the patched copy's
hints and three times the budget (``EQ_JOB_ARGS="--wall 5400"``), the search used up its
share after 3,636 s, again without a relation. The same job proves 1.3 (``make
recovery-equivalence``) in about a minute, so what stops it on 1.4 is not known. The item
stays open. The netlists of 1.3 and 1.4 differ in exactly the
connections that the stage made (26 instances, compared pin by pin).

Four-state check
----------------

1.4's bench patch makes the four-state check read CONTROL over the ring right after reset
and fail unless bit 1 comes back known and 0. It passes on the patched RTL (``make
history-hold-fourstate``) and on the routed netlist with cell models from Liberty (own check
``fourstate_netlist``). ``make history-hold-fourstate-selftest`` cuts the flop's D off its
reset term in a copy of the netlist, and the check then fails as it must::

   fourstate: FAIL (reset 40 ns, exit 0): FOURSTATE CONTROL read after reset answered 40010000140X, history_hold x
   self-test: fourstate_netlist failed a netlist whose bit has no reset

On the RTL the same failure came from a copy whose bit has no reset, while 1.3's four-state
bench passed that copy.

What failed on the way
----------------------

``history-1`` took the inverter and the AO32 from ``spare_csr_block_1`` as well. That island
stands 20 um east of the AO332 ``_096140_`` that drives ``csr_rsp_data[1]``'s other terms,
and the flop is 39 um west of it, so the read-back ran east and back. The AO32x1 then drove
12.2 fF with a 195 ps slew, the flop's setup time grew to 73 ps, and the path missed setup
by 28.5 ps at SS (43.4 ps in the flow's final report). The cells of ``spare_csr_block_0``
stand beside that AO332, and ``history-2`` takes its inverter and AO32: the path then keeps
+53.2 ps (+52.7 ps on ``history-3``). The first stage run stopped on a wrong method name (``getDoNotTouch``) before any
change, and the driver check compared instance names with the database's escaped brackets;
both were fixed before ``history-1``.
