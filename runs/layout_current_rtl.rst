Layout of the current RTL
=========================

``layout-10`` and ``layout-11`` take the RTL of commit ``f34c5dd`` (tracker depth 16, the
staged failure-history drain, 58,216 cells and 18,355 registers from synthesis) through the
whole flow with the committed constraints, which now give ``rst_n`` and ``ring_rst_n`` an
input delay, so no local copy of the constraints was needed. Synthesis was run into the
layout's scratch area with the project's synthesis settings. The flow settings are those of
``layout-9``.

Sign-off's slack and electrical checks on ``layout-9`` had left 12 pins of the ``scan_en``
tree over the slew limit at SS, worst 328.5 ps against 320 ps, where the flow's estimate had
met it. ``layout-11`` repairs that tree with a 20% slew margin, and the same two checks on it
passed::

    PASS  electrical   13 of 13 items passed, 193 s
    PASS  slack        36 of 36 items passed, 195 s
    figures: period_ns=0.888 setup_slack_ns=0.018548 hold_slack_ns=0.00531

.. list-table:: ``layout-11`` on the flow's own extraction
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Skew (derated)
     - Insertion (derated)
   * - SS
     - 6.8 ps
     - 0
     - 19.8 ps
     - 0
     - 28.7 ps (68.6 ps)
     - 251.3 ps (272.6 ps)
   * - FF
     - 203.1 ps
     - 0
     - 5.3 ps
     - 0
     - 30.2 ps (51.9 ps)
     - 165.4 ps (177.7 ps)

Sign-off read 18.5 ps of setup slack where the flow read 6.8 ps, and the same hold slack.
The router finished with no violations. Global routing left 23 gcell edges over the adjusted
capacity, all with free tracks, most of them west of the failure history's macro, whose
logic grew with the staged drain. The SRAM clock pins lie 4 to 15 ps before the mean of
their own wrapper registers. There are 8,878 hold buffers (752 um\ :sup:`2`, 5.7% of
13,188 um\ :sup:`2` of standard cells) and 7.4% SLVT cells. From the tree to the GDS the
stages took 60 s, 16 s, 13 s, 1 s and 21 s.

The flow's own drop analysis, fed over every top strap at the SS corner's 151 mW, read a
worst point of 27.6 mV on VDD and 28.0 mV on VSS, against an average of 1.7 mV. That is not
the specification's bump model, and the sign-off IR check was not run, so the figure is an
open question for the grid rather than a result.

The sign-off clocks check was started on this layout alone and did not finish: after
25 minutes its audit sessions at SS were still running, and the run was stopped at its
30-minute limit, so the clocks check has no result. Not run on this layout: sign-off's
routing, DRC, LVS, IR and power checks, and equivalence of the netlist with the gate copies.
