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
``PATHS_DEF``, ``PATHS_SPEF`` and ``PATHS_OUT`` point it at another layout, and
``PATHS_SDC_DIR`` at the folder that holds its ``func.sdc`` and ``shift.sdc``. Both SDCs
derate cell and net delays by 5% early and late and the two SRAM macros by 10%, and the
summary lists the derates as the session applied them. A session stops with an error when
a file can't be read, when a driver with loads has no parasitics, when it finds no path, or
when a ``shift`` session leaves out an endpoint that ``func`` times (see below).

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
     - 567.9
     - 1
     - 36.7
     - 1.0
     - n/a
     - The 888 ps bound on the reset input
   * - shift
     - ``u_csr_block.csr_rsp_data[31]``
     - ``u_ring_node.response_packet[31]``
     - 678.1
     - 1
     - 164.8
     - 3.5
     - n/a
     - The 888 ps bound on the response crossing into ``ring_clk``, from a gated register
   * - shift
     - ``scan_in[0]``
     - ``u_dfi_ingress.d0_data[31]`` (SI)
     - 7463.1
     - 5
     - 207.2
     - 0.4
     - n/a
     - The 2250 ps scan input budget and five hold buffers at the 10 ns shift clock
   * - shift
     - ``u_read_buffer.g_slice[0].u_sram.read_data[24]``
     - ``scan_out[21]``
     - 7486.5
     - 1
     - 233.0
     - 6.1
     - n/a
     - The 2250 ps scan output budget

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

The ``shift`` rows come from run ``paths-3``, which times the registers behind the clock
gates in ``shift`` too (see Shift timing through the clock gates). The tightest checks there
are still the 888 ps bounds on the reset crossings, which keep over 560 ps. Next come the
bounds on the register ring's crossings from ``csr_rsp_data`` into ``response_packet``,
which start at gated registers and were not timed in ``shift`` before. The worst path of
``clk`` runs from ``scan_in[0]`` to the scan input of ``u_dfi_ingress.d0_data[31]``. It
spends the 2250 ps input budget and 198 ps in five hold buffers, and its capture clock
passes ``clockgate$_877``:

.. code-block:: text

   2518.0 v input external delay
   2527.4 v scan_in[0] (in)
   2725.6 v u_dfi_ingress.d0_data[31]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
  10200.3 ^ clockgate$_877/CLK (ICGx5_ASAP7_75t_SL)
  10227.6 ^ clockgate$_877/GCLK (ICGx5_ASAP7_75t_SL)
  10228.8 ^ u_dfi_ingress.d0_data[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
   7463.1   slack (MET)

Sign-off's shift report on the same rebuild gives +7,468.4 ps on this path.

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
     - ``u_host_ingress.skid_request[271]``
     - ``u_host_ingress.skid_request[269]`` (SI)
     - 5.7
     - 0
     - 29.7
     - 0.0
     - 23.8
     - The same scan link as in ``func``
   * - shift
     - ``dfi_rd_data[388]``
     - ``u_dfi_ingress.d0_data[388]``
     - 6.5
     - 1
     - 44.1
     - 0.2
     - n/a
     - The same port path as in ``func``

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

In ``shift`` (run ``paths-3``) the twenty worst hold paths are those of ``func``, path for
path and slack for slack. Both modes check the scan input of every register on the same
clock edges, and the port budgets of both count from the same register
(``u_request_queue.u_places.storage[3][31]`` for ``clk`` at FF).

Shift timing through the clock gates
------------------------------------

In ``shift`` the SDC holds ``scan_en`` at 1 by case analysis. The constant reaches the SE
pins of the 18,344 scan flops, the 12 gate inputs that hold off the macro writes, and the
SE pins of all 2,108 clock gates. The ASAP7 ICG has an unconditional CLK to GCLK arc and
two conditional ones, and the timer turns the unconditional arc off as soon as one
condition evaluates to 1. With SE at 1 that is ``ENA+(!ENA*SE)``, whose arc carries only
the falling edge, so GCLK never rises and no register behind a gate is clocked. The edges of
``clockgate$_1`` in a ``shift`` session on 1.0 show it:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 19.16:20.76
     v -> v 19.77:21.29
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 19.77:21.29

Run ``paths-1`` therefore timed only the ungated registers (synchronizers and ring node)
and the ports in ``shift``. The port budgets suffered too, because the SDC takes them from
the register nearest the mean clock arrival, and that mean then covered the ungated
registers alone. At SS the budgets of ``clk`` counted from ``u_host_ingress.main_valid``,
clocked at 256.6 ps, while ``func`` counts from ``u_read_buffer.slot_host_tag[14][5]`` at
268.0 ps. That is also why the bound on ``rst_n`` now reads 11.5 ps less than in
``paths-1``.

The session now moves such a case value off the gates as soon as the SDC sets it. It takes
the value off the port and puts it on every other load of the port's buffer tree, so each
scan flop still selects its scan input and the macro writes stay off. The SE pins of the
gates are then unknown, as their ENA pins are, and the gates pass both edges on the same
arcs as in ``func``. Because the move comes before the SDC measures the mean arrival, the
budgets count from the same register as in ``func``. A session stops with an error if any
gate enable is still held at 1 after the SDC has been read. ``constraints/shift.sdc`` is not
changed.

Every session also writes the endpoints that it times to ``NAME.endpoints``, and
``make worst-paths`` gives each ``shift`` session the list of the ``func`` session of the
same check. The ``shift`` session stops with an error if an endpoint of that list has no
slack, unless the case analysis of ``shift`` holds the pin constant. The lists are compared
rather than the counts, because on 1.0 that case analysis holds 20 of the ``func`` endpoints
constant. These are the write enables of the 20 macros (``we_in`` and ``wen_in``), held at
0 so that no macro is written while the chains shift. Shift has 44,362 endpoints in all, against 41,628 in
``func``. The extra ones are the SE pins of the 2,108 gates, the outputs of the 634 buffers
and inverters of the ``scan_en`` tree and the other inputs of the 12 gates that hold off
the writes, none of which has an arrival in ``shift``.

.. list-table::
   :header-rows: 1

   * - Figure on 1.0
     - Before (``paths-1``)
     - After (``paths-3``)
   * - Endpoints timed in ``shift``, setup at SS
     - 227 of 41,620
     - 41,568 of 44,362
   * - Endpoints timed in ``shift``, hold at FF
     - 223 of 41,620
     - 41,537 of 44,362
   * - Endpoints timed in ``func``, setup at SS and hold at FF
     - 41,588 and 41,557 of 41,628
     - The same
   * - Worst setup in ``shift`` at SS
     - +564.0 ps, the reset crossing bound
     - +564.0 ps, the same path
   * - Worst setup of ``clk`` in ``shift`` at SS
     - +9,233.3 ps, ``dfi_rd_valid`` to a gate's ENA
     - +7,463.1 ps, ``scan_in[0]`` to ``d0_data[31]/SI``
   * - Worst hold in ``shift`` at FF
     - +15.8 ps, ``u_ring_reset.first_stage`` to ``second_stage``
     - +5.7 ps, ``skid_request[271]`` to ``skid_request[269]/SI``

Both checks were seen to fail on bad input. A scratch copy of the script without the move,
run as the ``shift`` setup session on 1.0 against the ``func`` list of ``paths-3``, gave the
``paths-1`` figures above and stopped with exit 1:

.. code-block:: text

   WORST PATHS FAIL: 227 of 41620 endpoints have a setup slack, and 41341 of the 41588
   that setup_func_ss.endpoints lists are missing, for example clockgate$_1/ENA

With an SDC that sources ``shift.sdc`` and then sets the case value 1 on the pin
``clockgate$_1/ENA`` itself, the session moved the value of ``scan_en`` as before and then
stopped (exit 1):

.. code-block:: text

   WORST PATHS FAIL: 1 clock gate enables are still held at 1, for example clockgate$_1/ENA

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
     - +564.0 ps, the reset crossing bound (``paths-3``)
     - +571.3 ps, the same path
   * - Setup of ``clk``, shift at SS
     - +7,463.1 ps, ``scan_in[0]`` to ``d0_data[31]`` (``paths-3``)
     - +7,468.4 ps, the same path
   * - Hold, shift at FF
     - +5.7 ps, as in func (``paths-3``)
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

In ``shift`` the session leaves untimed the 20 macro write enables, which that mode holds
at 0, and the endpoints without an arrival listed under Shift timing through the clock
gates. ``scan_en`` has no input delay in ``shift``, so its own paths to the gates are not
timed there. The gate enables (ENA) are timed in ``shift`` as in ``func``, although a gate
ignores them while ``scan_en`` is high.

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
     - ``u_ring_reset.first_stage`` to ``second_stage``, ungated registers only

Runs ``paths-3`` (1.0) and ``paths-4`` (1.1) repeat these with the session that times the
gated registers in ``shift``. Run ``paths-4`` is ``make worst-paths`` with the same
``PATHS_DEF`` and ``PATHS_SPEF`` as ``paths-2``. Both ``func`` sessions give the figures of
``paths-1`` and ``paths-2``. In ``shift`` the two releases differ only in the port paths,
by about 1 ps, because the port budgets of the two layouts count from different registers
(at SS ``u_read_buffer.slot_host_tag[14][5]`` in 1.0 and
``u_request_queue.u_backlog.storage[13][24]`` in 1.1, as in their ``func`` sessions):

.. list-table::
   :header-rows: 1

   * - Check in ``shift``
     - 1.0 (``paths-3``)
     - 1.1 (``paths-4``)
     - Worst path in 1.1
   * - Setup at SS
     - +564.0 ps
     - +564.0 ps
     - The 888 ps bound on the reset crossing
   * - Setup of ``clk`` at SS
     - +7,463.1 ps
     - +7,464.1 ps
     - ``scan_in[0]`` to ``u_dfi_ingress.d0_data[31]/SI``
   * - Hold at FF
     - +5.7 ps
     - +5.7 ps
     - Scan link ``skid_request[271]`` to ``skid_request[269]/SI``, as in ``func``
   * - Endpoints timed, setup and hold
     - 41,568 and 41,537 of 44,362
     - 41,568 and 41,537 of 44,362
     - The ``func`` endpoints less the 20 macro write enables

Sign-off's shift report on 1.1 gives +571.2 ps (``rst_n``), +7,468.2 ps on the same
``scan_in[0]`` path, and +2.4 ps of hold on ``dfi_rd_data[388]``.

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

Release 1.2 (the 1.25 GHz grade)
--------------------------------

``paths-5`` is ``make worst-paths`` on ``grade-8`` with the grade's constraints at 800 ps, run
as one of the grade's own checks on ``58dbcbc`` (``build/grade/paths/``).

.. list-table::
   :header-rows: 1

   * - Session
     - Worst
     - Path
     - Endpoints timed
   * - Setup, ``func``, SS
     - +19.1 ps
     - ``u_dfi_ingress.d0_data[184]`` to ``u_decoder.u_syndrome.out_check_sum1[4]``
     - 41,698 of 41,739
   * - Setup, ``shift``, SS
     - +465.9 ps
     - ``rst_n`` to ``u_core_reset.first_stage``, the 800 ps reset bound
     - 41,678 of 44,069, none of ``func``'s missing but the 20 held
   * - Hold, ``func``, FF
     - +5.2 ps
     - ``dfi_rd_data[529]`` to ``u_dfi_ingress.d0_data[529]``
     - 41,667 of 41,739

The setup path is the decoder's D1 line sum, as on every grade layout. It has 13 cells and
659 ps of cell delay (much of it full adders used as three-input XORs), 15 ps of wire, and
gives up 54 ps to the tree, because its launch registers are the latest sinks and its
capture registers sit behind the decoder's unit gate. The next try is to hang the
``d0_data`` registers higher in the tree, which gains on this path and on the DFI inputs'
hold at once, since both lose to the late clock of those registers. The worst shift path is
the reset's one-cycle bound, as in 1.0. The hold path is a DFI input into the same
``d0_data`` registers, whose late clock every input's hold must cover; sign-off's report on
this layout (``so-slack-7``) gives +2.7 ps on that class.

Release 1.3 (hold recovery of the grade)
----------------------------------------

``paths-6`` is ``make worst-paths`` on ``recovery-10`` with the grade's constraints at 800 ps,
run as one of 1.3's own checks on ``944fe10`` (``build/recovery/paths/``), and ``input_hold``
is the same report's hold sessions held to 10 ps at every input port group.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst
     - Path
     - Endpoints timed
   * - Setup, ``func``, SS
     - +14.6 ps
     - ``u_dfi_ingress.d0_data[182]`` to ``u_decoder.u_syndrome.out_check_sum1[4]``
     - 41,698 of 41,739
   * - Setup, ``shift``, SS
     - +438.5 ps
     - ``rst_n`` to ``u_core_reset.first_stage``, the 800 ps reset bound
     - 41,678 of 44,743
   * - Hold, ``func``, FF
     - +6.6 ps
     - scan links, ``u_write_buffer.g_slice[7].u_sram.read_data[4]`` to ``read_data[31]``
       and two more at the same slack
     - 41,667 of 41,739

.. list-table:: Worst hold from each input port group at FF (limit 10 ps)
   :header-rows: 1

   * - Group
     - 1.2 (``paths-5``)
     - 1.3 (``paths-6``)
     - 1.3's worst path
   * - Host
     - +11.8 ps
     - +14.4 ps
     - ``host_req_wdata[483]`` to ``u_host_ingress.skid_request[531]``
   * - DFI
     - +5.2 ps
     - +11.1 ps
     - ``dfi_rd_data[559]`` to ``u_dfi_ingress.d0_data[559]``
   * - Ring
     - +5.2 ps
     - +11.6 ps
     - ``ring_in_data[12]`` to ``u_ring_node.in_packet[12]``
   * - Scan (``shift``)
     - +8.8 ps
     - +13.8 ps
     - ``scan_in[17]`` to ``u_failure_history.pending_count[11][4][5]`` (SI)

The setup path is still the decoder's D1 line sum. It has 16 cells and 653 ps of cell delay,
18 ps of wire, and gives up 60 ps to the tree: its launch registers, the ``d0_data``
registers, stay among the latest sinks, since none of the three ways of clocking them early
held (``runs/recovery.rst``). The worst hold paths are now scan links at +6.6 ps, and no
input port is among them. The macro inputs' worst setup is +236.6 ps at
``u_read_buffer.g_slice[4].u_sram.u_array/waddr_in[4]``, with the macro clocks one stage
early.

Release 1.4 (history hold in metal)
-----------------------------------

``paths-7`` is ``make worst-paths`` on ``history-3`` with the grade's constraints at 800 ps,
run as one of 1.4's own checks (``build/history_hold/paths/``). The change moves no path of
1.3's worst, and the new logic's own paths are in the run record Release 1.4 layout: history
hold through the spare cells.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst
     - Path
     - Endpoints timed
   * - Setup, ``func``, SS
     - +14.6 ps
     - ``u_dfi_ingress.d0_data[182]`` to ``u_decoder.u_syndrome.out_check_sum1[4]``, as in 1.3
     - 41,699 of 41,740
   * - Setup, ``shift``, SS
     - +439.3 ps
     - ``rst_n`` to ``u_core_reset.first_stage``, the 800 ps reset bound
     - 41,679 of 44,744
   * - Hold, ``func``, FF
     - +6.6 ps
     - scan links, ``u_write_buffer.g_slice[7].u_sram.read_data[4]`` to ``read_data[31]``
       and ``u_request_queue.u_places.storage[3][28]`` to ``storage[4][28]``, as in 1.3
     - 41,668 of 41,740

.. list-table:: Worst hold from each input port group at FF, the project's own reading
   :header-rows: 1

   * - Group
     - 1.3 (``paths-6``)
     - 1.4 (``paths-7``)
     - 1.4's worst path
   * - Host
     - +14.4 ps
     - +15.1 ps
     - ``host_req_wdata[483]`` to ``u_host_ingress.skid_request[531]``
   * - DFI
     - +11.1 ps
     - +11.8 ps
     - ``dfi_rd_data[559]`` to ``u_dfi_ingress.d0_data[559]``
   * - Ring
     - +11.6 ps
     - +11.6 ps
     - ``ring_in_data[12]`` to ``u_ring_node.in_packet[12]``
   * - Scan (``shift``)
     - +13.8 ps
     - +14.5 ps
     - ``scan_in[17]`` to ``u_failure_history.pending_count[11][4][5]`` (SI)

The core port groups read 0.7 ps more than on 1.3. These sessions count the budgets from
the mean arrival at the registers as the project's SDC resolves it, and that reference moved
with the new loads, which is the same effect that cost sign-off 0.4 ps on
``dfi_rd_data[572]`` before ``history-3`` gave that path a spare buffer. The endpoint counts
grow by one, the new register. Sign-off's figures for the same layout are setup +18.1 ps and
hold +4.6 ps (``signoff-20``), where 1.3 had +18.1 ps and +3.8 ps.
