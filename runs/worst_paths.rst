Worst timing paths
==================

Release 1.0 meets 888 ps at SS with +21.9 ps of setup slack and +2.3 ps of hold slack at
FF. This record lists the worst paths behind those figures and what limits each. Run
``paths-1`` is ``make worst-paths`` on the 1.0 database as rebuilt from the current tree.
The signed-off database is ``layout-14`` from commit ``a5b105f``, and the rebuild has the
same RTL logic, constraints and layout scripts. It gives the same figures as
``layout-14``: 16.37 ps of setup and 5.70 ps of hold in the project's own sessions, as in
the run record on hand-off constraints. Sign-off's slack check on the rebuild also gives
+21.9 ps and +2.3 ps, the figures of ``signoff-4``.

The report
----------

``scripts/worst_paths.tcl`` reads the routed DEF and the hand-off SPEF in OpenROAD with one
mode's SDC at one corner. It writes the full report of the 10 worst paths of each path
group (one path an endpoint, clocks expanded, with slew, load and fanout) and a summary
line for each path. ``make worst-paths`` runs setup at SS and hold at FF in ``func`` and
``shift``, one session at a time on 4 threads, in 7 to 9 minutes and 1.5 GB a session.
``PATHS_DEF``, ``PATHS_SPEF`` and ``PATHS_OUT`` point it at another layout. Both SDCs
derate cell and net delays by 5% early and late and the two SRAM macros by 10%, and the
summary lists the derates as the session applied them. A session stops with an error when
a file can't be read, when a driver with loads has no parasitics, or when it finds no path.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - depth
     - Cells between the launch register (or port) and the endpoint
   * - cell
     - Delay of those cells plus the launch
   * - wire
     - Interconnect delay along the data path
   * - skew
     - Capture clock latency less launch clock latency, before the CRPR credit. A negative
       skew clocks the capture register earlier, which costs setup and helps hold.
   * - launch
     - Clock-to-output of the launch register, or at an input port the SDC's driving cell
       with the port's net
   * - macro
     - Whether the path starts or ends at a macro pin

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Start
     - End
     - Slack
     - Depth
     - Cell
     - Wire
     - Skew
     - Limited by
   * - func
     - ``u_encoder.i3_meta[27]``
     - ``u_encoder.out_data[566]``
     - 16.4
     - 15
     - 792.1
     - 3.8
     - -35.9
     - Cells of the reduced-mode locator tree, an RVT launch register, early capture
   * - func
     - ``u_encoder.i3_weighted_sum[46]``
     - ``u_encoder.out_data[572]``
     - 17.6
     - 16
     - 790.1
     - 5.8
     - -36.2
     - The same tree to ``locator7``, early capture
   * - func
     - ``u_dfi_ingress.d0_data[326]``
     - ``u_decoder.u_syndrome.out_check_sum1[7]``
     - 23.6
     - 14
     - 750.6
     - 14.6
     - -46.4
     - Syndrome XOR tree (12 XOR and XNOR cells, 9 of them RVT), early capture
   * - func
     - ``u_decoder.u_correct.out_slot[5]``
     - ``u_read_buffer.stage1[7]``
     - 27.0
     - 20
     - 754.9
     - 10.1
     - -50.8
     - Slot decode into the read buffer, RVT cells at its end, early capture
   * - func
     - ``u_read_buffer.stage3[16]``
     - ``u_request_queue.engine_urgent``
     - 30.8
     - 26
     - 745.9
     - 16.0
     - -35.3
     - Engine share compare, a carry chain of five full adders
   * - shift
     - ``u_core_reset.second_stage``
     - ``u_ring_node.u_reset_sync.first_stage``
     - 564.0
     - 3
     - 279.5
     - 22.8
     - n/a
     - The 888 ps bound on the reset crossing, far from binding
   * - shift
     - ``rst_n``
     - ``u_core_reset.first_stage``
     - 579.4
     - 1
     - 36.7
     - 1.0
     - n/a
     - The 888 ps bound on the reset input
   * - shift
     - ``u_ring_node.request_level``
     - ``u_ring_node.u_request_sync.first_stage``
     - 721.9
     - 1
     - 147.6
     - 0.6
     - n/a
     - The 888 ps bound on the handshake level

Times are in ps. The run confirms the worst path of the flow's final report:
``u_encoder.i3_meta[27]`` to ``u_encoder.out_data[566]`` at +16.4 ps, launched by an
``SDFHx1_ASAP7_75t_R`` register with 118.6 ps of clock-to-output. The final report counted
17 levels. We count 15 cells between the two registers, which is 17 with the registers.
The tree is the reduced-mode locator solution of stage I3 rather than a plain check-symbol
sum. Metadata symbol 3 enters both locator sums, which combine into ``locator6``. That
closes device 8's symbol of codeword 6, which then passes the format, poison and write
selection in four AND-OR cells. Eleven XOR and XNOR stages give 537 ps of the path, and six
of them are RVT. Wires add only 3.8 ps, so the path is limited by its cells. The capture
register is clocked 35.9 ps before the launch register, of which the CRPR returns 21.7 ps.
The lines below are from the setup report in ``func``, with most cells and the fanout,
load, slew and delay columns left out:

.. code-block:: text

   267.6 ^ u_encoder.i3_meta[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   386.2 v u_encoder.i3_meta[27]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   438.7 v _082265_/Y (XOR2x2_ASAP7_75t_L)
   577.4 v _082274_/Y (XNOR2x2_ASAP7_75t_R)
   926.9 v _082431_/Y (XNOR2x2_ASAP7_75t_R)
  1063.4 ^ _082437_/Y (AO32x1_ASAP7_75t_L)
  1063.5   data arrival time
  1119.7 ^ u_encoder.out_data[566]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -27.0   clock uncertainty
    21.7   clock reconvergence pessimism
   -34.6   library setup time
    16.4   slack (MET)

The ten worst paths of ``clk`` in ``func`` have 14 to 29 cells, 4 to 37 ps of wire, and a
capture clock 35 to 63 ps before the launch clock. No macro arc is among them. The worst
setup path into a macro pin has 209.7 ps of slack (the write address of read-buffer slice
0) and the worst from a macro output has 530.2 ps.

In ``shift`` the tightest checks are the 888 ps bounds on the reset and handshake
crossings, which keep over 560 ps. Registers behind a clock gate are not timed in this
session in ``shift`` (see below). Sign-off's shift report on the same rebuild, which does
time them, gives 7,468 ps as the worst slack of ``clk`` at the 10 ns shift clock
(``scan_in[0]`` to ``u_dfi_ingress.d0_data[31]``).

Hold at FF
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Start
     - End
     - Slack
     - Depth
     - Cell
     - Wire
     - Skew
     - Limited by
   * - func
     - ``u_host_ingress.skid_request[271]``
     - ``u_host_ingress.skid_request[269]`` (SI)
     - 5.7
     - 0
     - 29.7
     - 0.0
     - 23.8
     - Scan link with no cell, capture clocked later from another gate
   * - func
     - ``u_dfi_ingress.d0_data[222]``
     - ``u_dfi_ingress.d0_data[534]`` (SI)
     - 5.8
     - 0
     - 23.9
     - 0.1
     - 19.0
     - Scan link with no cell from an SLVT register
   * - func
     - ``ring_in_data[12]``
     - ``u_ring_node.in_packet[12]``
     - 6.3
     - 2
     - 25.7
     - 0.2
     - n/a
     - Zero minimum input delay, an input buffer and a hold buffer at 12 ps each
   * - func
     - ``dfi_rd_data[388]``
     - ``u_dfi_ingress.d0_data[388]``
     - 6.5
     - 1
     - 44.1
     - 0.2
     - n/a
     - Zero minimum input delay against a capture register clocked 24.7 ps late
   * - shift
     - ``u_ring_reset.first_stage``
     - ``u_ring_reset.second_stage``
     - 15.8
     - 1
     - 35.5
     - 0.3
     - 10.6
     - Synchronizer stages one inverter apart
   * - shift
     - ``ring_in_valid``
     - ``u_ring_node.in_valid_q``
     - 16.3
     - 2
     - 32.0
     - 1.3
     - n/a
     - Zero minimum input delay

The worst hold paths in ``func`` are scan links, where the scan input of one register
takes the output of the register before it in the chain directly. Both registers sit in the
same unit, but behind two different clock gates, so the capture clock comes 19 to 30 ps
after the launch clock and leaves little more than the clock-to-output as margin:

.. code-block:: text

   140.7 ^ u_host_ingress.skid_request[271]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   170.4 v u_host_ingress.skid_request[271]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   170.5 v u_host_ingress.skid_request[269]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   164.5 ^ u_host_ingress.skid_request[269]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     8.0   clock uncertainty
   -14.1   clock reconvergence pessimism
     6.4   library hold time
     5.7   slack (MET)

The port paths count from the register nearest the mean clock arrival, with a minimum
input delay of 0. The capture register of ``dfi_rd_data[388]`` is clocked 24.7 ps after
that register, with one input buffer between, and the port's net takes 20.7 ps of the
path. The capture register of ``ring_in_data[12]`` is clocked 7.5 ps after the reference
register of ``ring_clk``, behind an input buffer and a hold buffer. The worst hold path
into a macro pin has 11.6 ps (write data into ``u_write_buffer.g_slice[0]``), and the
worst from a macro output has 159.6 ps.

Against sign-off
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``paths-1`` (hand-off SPEF)
     - Sign-off (own extraction)
   * - Setup, func at SS
     - +16.4 ps, ``i3_meta[27]`` to ``out_data[566]``
     - +21.9 ps, the same path
   * - Hold, func at FF
     - +5.7 ps, ``skid_request[271]`` to ``skid_request[269]``
     - +2.3 ps, ``dfi_rd_data[388]`` to ``d0_data[388]``
   * - Setup, shift at SS
     - +564.0 ps, the reset crossing bound
     - +571.3 ps, the same path
   * - Hold, shift at FF
     - +15.8 ps, ungated registers only
     - +2.3 ps, as in func

Sign-off extracts the layout again, and its extraction gives lighter loads here. On the
worst setup path the launch register drives 4.56 fF against 4.79 fF in the hand-off SPEF,
and its clock-to-output is 116.7 ps against 118.6 ps. The DFI port path, whose load is
mostly the port's net, reads 4.2 ps worse at sign-off than here (+2.3 against +6.5 ps), so
it is sign-off's worst hold path.

What to try next
----------------

These are the changes that we would try, cheapest first:

- Vt swap on the worst path. The launch register ``u_encoder.i3_meta[27]`` goes to
  ``SDFHx1_ASAP7_75t_L``, and the six RVT cells ``_082274_``, ``_082402_``, ``_082403_``,
  ``_082404_``, ``_082405_`` and ``_082431_`` go to their LVT twins. A what-if in a
  scratch session on the same parasitics took that path from +16.4 to +73.9 ps. The
  block's worst then moves to ``out_data[572]`` at +17.3 ps, so the swap pays only
  together with the next paths: the 10 RVT cells of the syndrome path to
  ``out_check_sum1[7]`` and the six RVT cells at the end of the slot decode to
  ``u_read_buffer.stage1[7]`` (``_095001_``, ``_095002_``, ``_095003_``, ``_095009_``,
  ``_095018_``, ``_095019_``). LVT does not count against the SLVT limit, and SLVT stands at
  10.42% of 28%. Hold on the paths from the swapped register must be rechecked at FF.
- Useful skew at the encoder's output register. In the same scratch session the 14
  registers behind ``clockgate$_86``, ``out_data[566]`` among them, had at least 587 ps of
  setup slack on the paths that leave them. Delaying that gate's branch by about 20 ps moves about 20 ps
  to the encoder paths, if hold at their inputs allows it at FF. The decoder paths, whose
  capture comes 46 to 63 ps early, are the next candidates.
- Split of the locator tree. The metadata's share of ``locator_sum`` and
  ``locator_weighted_sum`` can be computed ahead of the I3 register, where the D input of
  ``i3_meta[27]`` had 713 ps of setup slack in that session, so that the I3 cone keeps only the weighted
  sums. That is an RTL change for a later release, not an ECO.
- Hold on scan links. One hold buffer on each scan link with no cell between its
  registers, or a stitch order that keeps a link behind one gate, adds a buffer delay to
  the worst ``func`` hold paths. The DFI port paths need a hold buffer after the input
  buffer or a capture register on an earlier branch.

What was not checked
--------------------

In ``shift``, ``scan_en`` holds the SE pin of every clock gate at 1, and the timer then
passes no rising edge through the gate. The session therefore times 227 of 41,620
endpoints for setup and 223 for hold, which are the ungated registers (synchronizers and
ring node) and the ports. Shift timing of the gated registers comes from sign-off's
report alone. Their hold checks are the same as in ``func``, with the same tree and the
same edge, and ``func`` times 41,557 of 41,628 endpoints at FF.

The figures rest on the hand-off SPEF, not on sign-off's extraction, with the differences
shown above. Paths through the SRAM macros are estimates, because the macros have a
typical view only. The Vt swap above is a what-if on unchanged parasitics with no
re-extraction and no hold check, and it changed no layout.

The script was seen to fail on bad input. With a SPEF path that does not exist, every
session stopped with ``WORST PATHS FAIL: cannot read ... no such file`` and make exited
with 2. With an SDC that creates no clock, the session stopped with ``WORST PATHS FAIL: no
setup path found`` (exit 1). With the ECO's routed DEF and the 1.0 SPEF, it stopped with
``WORST PATHS FAIL: 15 drivers with loads have no parasitics``, for example
``eco_engine_load_gate/Y``.

Release 1.1 (ECO)
-----------------

Run ``paths-2`` is ``make worst-paths`` on the ECO layout ``eco-3`` with its own hand-off
SPEF (``PATHS_DEF=build/eco/final/gostyn_ecc.def PATHS_SPEF=build/eco/handoff/gostyn_ecc.spef``).
The worst paths of every mode and corner are those of 1.0, with the same slacks, because
the ECO moved no cell and rerouted only nine nets:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 (``paths-1``)
     - 1.1 (``paths-2``)
     - Worst path in 1.1
   * - Setup, func at SS
     - +16.4 ps
     - +16.4 ps
     - ``u_encoder.i3_meta[27]`` to ``u_encoder.out_data[566]``
   * - Setup, shift at SS
     - +564.0 ps
     - +564.0 ps
     - The 888 ps bound on the reset crossing
   * - Hold, func at FF
     - +5.7 ps
     - +5.7 ps
     - Scan link ``skid_request[271]`` to ``skid_request[269]/SI``
   * - Hold, shift at FF
     - +15.8 ps
     - +15.8 ps
     - ``u_ring_reset.first_stage`` to ``second_stage``

The path that the ECO changed is the enable of the engine's unit gate, which starts at the
order point's pick and ends at ``u_convert_gate.u_icg``, a gate near the root with an early
clock. The ECO stage reports it on the flow's extraction before and after the change (see
the ECO's run record): +46.4 ps before and +36.3 ps after at SS, so it stays outside the ten
worst paths of its group. It runs through 17 cells from ``u_read_buffer.stage3`` through
the order point's pick, the head-free OR, the new AND2 and the gate's OR5, and the gate's
clock pin is reached at 77.5 ps against 268.2 ps at the launch register, so the early clock
of the root gate costs 191 ps of it. The OR5 alone takes 74.2 ps. An OR of fewer inputs in
its place, with the engine's other terms merged ahead of it, would gain the most here if
this path ever bound.
