First synthesis
===============

The first synthesis of the full RTL ran at commit ``b846f6d`` with the flow's settings in
``tools/``: SS Liberty of LVT and RVT cells, 888 ps, registers kept by name and polarity, flops
limited to those with a scan twin, and clock gates inferred on register enables. It sized
``TRACKER_DEPTH`` and gave the outline its cell area. Counts below are cells of the netlist and
include the 20 macros, the clock gates and one inverter behind each flop, which the kept
polarity costs because every usable flop has only a QN output.

Cells by unit
-------------

The units were kept as modules for this count, which stops optimization across their ports,
so the total is 2,776 cells above the flat netlist's.

=======================  =========  ==============
Unit                     Cells      Plan budget
=======================  =========  ==============
decoder                  7,498      11,000
encoder                  5,652      8,000
request_queue            6,427      7,000
read_buffer              6,208      5,500
write_buffer             3,357      3,500
convert_engine           1,681      4,500 (both)
inflight_tracker         3,575
host_ingress             4,515      3,500 (both)
host_egress              3,030
dfi_egress               3,513      3,000 (both)
dfi_ingress              1,342
mode_table               687        2,000 (both)
failure_history          9,470
csr_block                1,652      1,500 (both)
ring_node                445
top, own logic           125
Total                    59,177     51,000
=======================  =========  ==============

The failure history is the largest overrun: its 16 coalescing entries with a pending count for
each of ten devices cost about 8,000 cells more than the plan allowed for the tables. The host
side is about twice its budget.

Tracker depth
-------------

The flat netlist was built at three depths from the same RTL.

=========  ============  ==========  ========  ================  ===================
Depth      Cells         Std cells   Flops     Std area (um2)    Estimated slack (ps)
=========  ============  ==========  ========  ================  ===================
16         54,494        54,474      17,840    9,104             -3
32         56,401        56,381      18,615    9,505             -48
48         59,028        59,008      19,420    9,951             -72
=========  ============  ==========  ========  ================  ===================

Each entry costs about 142 cells in the flat netlist (112 in the tracker itself, the rest in the
engine's queues, which are as deep as the tracker). Every allowed depth lands above 50,000
cells, and depth 16 comes nearest, at 54,474 standard cells.

Port budgets against the clock tree
-----------------------------------

Synthesis by default counts a port delay from the clock source, so an output loses the whole
estimated tree. The specification counts port budgets from the mean clock arrival at the
registers, so the synthesis script now takes the clocks as ideal at the registers. At depth 32:

=================================  ==================================  ==============================
Run                                Latest path                         Estimated slack
=================================  ==================================  ==============================
Tree estimated from the clock pin  ``u_dfi_egress.output_valid`` to    -47 ps (needed at 78 ps)
                                   ``dfi_req_valid``
Clocks ideal at the registers      same path                           +211 ps (needed at 372 ps)
=================================  ==================================  ==============================

Open points
-----------

With ideal clocks the latest paths are inside the design::

    Path from u_failure_history.op_entry[1]$_DFFE_PP_/QN to u_failure_history.hist_rsp_data[10]$_DFFE_PP_/D: ... slack -47.634
    Path from dfi_req_ready to u_dfi_egress.output_line[257]$_DFFE_PP_/D: ... slack -7.287

The first is the history's register read path. The second is ``dfi_req_ready`` fanning out
to the enables of the 640-bit output line, 102 such nets in all being left to layout. Synthesis
also warns that three arrays can be read past their end (``register_fifo`` at depths 5 and 63,
``failure_history.pending_count`` over ten devices), which the equivalence check has to treat
as free values.

The netlist at depth 32 was proved equal to the RTL (scan_en held at 0, both resets asserted at
the start, clock gates taken as enables) in 28 s, and the early sign-off run on it passed its
constraint checks in both modes. Nothing after synthesis was run for this record.
