Partial sign-off, port buffers and clock gate copies
====================================================

We ran the sign-off command's slack, clocks and electrical checks on ``layout-6``, from a
copy of the configuration under another name so that its output stayed apart from the
project's. Slack passed at every mode and corner (36 of 36 items, with the note that paths
through the SRAMs rest on their typical views). Electrical failed on two counts:

.. code-block:: text

   fail slew/func/SS: 27 pins over; worst rebuffer6190/A 0.3823 ns (at most 0.32)
   fail port_buffers: 28 ports meet logic with no buffer or pad between: scan_out[0], ...

The slew misses are all on the ``scan_en`` buffer tree. Both modes hold ``scan_en`` by case
analysis, so the flow's timer gave the tree no slew at all, and repair left an INVx1 driving
six inverters over 25 fF. The clock tree stage now lifts the case analysis for one round of
design repair and sets it again before timing repair. The scan stitch removed the tie cell
behind each ``scan_out`` port and joined the port to the last flop's QN net, which also
feeds logic. Each port now gets a buffer of its own at the stitch, placed at the west edge
for the legalizer.

With these two changes the placement moved, and the rebuilt tree came out worse
(``layout-7``): 32 ps of skew at the tree and 45.6 ps after extraction, 84.3 ps with derates.
The latest sinks were again the decoder's syndrome registers behind one inferred gate,
whose branch began with a BUFx4 driving 29 fF at 86 ps of slew, where the estimate had seen
a far lighter net. Inferred gates each serve one register enable, and flat synthesis gives
one gate to an enable however far its registers spread, so these branches carry long wires
after the gate.

We let the tree builder copy clock gates, so that each group of registers gets a gate close
by. Clock gates had been barred from all resizing, which also stopped the copies. The first
try (``layout-8``) freed every gate and got RVT and x1 copies. ``layout-9`` bars ICGx1 and
the RVT gates, so that clock gates stay LVT or SLVT, as the plan asks. The tree builder made
about 850 copies and needed 752 clock buffers in place of 1,677.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew at SS (derated)
     - Insertion at SS
     - Setup WNS SS
     - Hold WNS FF
   * - ``layout-7``
     - port buffers, ``scan_en`` repair
     - 45.6 ps (84.3 ps)
     - 264.6 ps
     - 12.9 ps
     - 6.8 ps
   * - ``layout-8``
     - gate copies, all gates free
     - 35.1 ps (76.5 ps)
     - 260.0 ps
     - 28.1 ps
     - 5.5 ps
   * - ``layout-9``
     - gate copies, LVT and SLVT gates of x2 and up
     - 38.9 ps (75.1 ps)
     - 244.1 ps (263.1 ps)
     - 12.3 ps
     - 5.2 ps

In ``layout-9`` every TNS is 0 at both corners on the flow's extraction, the router ended
with no violations, and global routing left 3 gcell edges over the adjusted capacity, each
with free tracks. At FF the skew is 27.5 ps (50.0 ps derated) and the insertion 157.5 ps.
There are 9,508 hold buffers (806 um\ :sup:`2`, 6.1% of 13,245 um\ :sup:`2` of standard
cells) and 7.5% SLVT cells. The SRAM clock pins lie from 16.9 ps before to 0.3 ps after the
mean of their own wrapper registers. The stages took 77 s for the tree and repair (the gate
copies doubled it), 15 s for global routing, 12 s for detailed routing, 1 s for fill and
20 s for the final report and the GDS merge. The flow's own drop analysis, fed over every
top strap, read 18.2 mV on VDD and 17.7 mV on VSS.

Sign-off's slack and electrical checks on ``layout-9`` passed slack (36 of 36) and the port
buffers, but still found 12 pins of the ``scan_en`` tree over the slew limit at SS, worst
328.5 ps against 320 ps. That is taken up in the run record on the layout of the current RTL.
Equivalence of the netlist with gate copies was not run.
