Clock tree skew limit and trunk rule
====================================

Runs ``layout-1`` and ``layout-2`` built the first clock trees on the placed design and took
them through global routing. The tree starts at the mid-north ``clk`` pin, with the nine
unit gates placed in a 3 by 3 cluster 4 um below the core's north edge before the tree is
built. LVT buffers, clock wires estimated on M5 and SRAM clock pins left on their wrapper
gates were common to both. Flow changes were not committed at the time of these runs.

Skew limit
----------

``layout-1`` ran on the placement from before the netlist update, with the tree builder
allowed 50 ps of skew, the figure that the specification gives it. It used the room for
setup paths rather than balance, and by its own count the registers of ``clk`` ended
88.2 ps apart with derates. The same placement with a limit of 35 ps gave a tree of 30 ps
and 75.4 ps by the same measure, for 2 ps less setup slack after repair (17.9 ps against
20.1 ps at SS). We kept 35 ps. At that limit every SRAM clock pin came within 12 ps of
the mean of its own wrapper registers, so the pins stay on the register tree as the tree
builder hangs them, and no separate macro step was needed.

Trunk rule and global routes
----------------------------

``layout-2`` gave every clock net that reaches no register or macro pin a rule of double
width and spacing on M5 to M7 after the tree was built. The tree was balanced without it,
and on global routes the trunk nets carried up to 60% more capacitance than estimated. The
latest sinks were the DFI read-data registers behind one inferred gate that spans the die::

    clkbuf_0__021174_/Y (BUFx8_ASAP7_75t_L)   46.3 fF  83.2 ps slew   (28.7 fF, 55.1 ps on the placement estimate)
    clk at slow: skew over flops and macro pins 71.9 (derated 118.5), insertion 341.4 (derated 364.8)

We dropped our own rule and let the tree builder give its rule to the root nets only, so
the tree is balanced with the rule it will be routed with. Trunk nets still route on M5 to
M7 (``MIN_CLK_ROUTING_LAYER``).

Global routing first exceeded the adjusted capacity on 291 gcell edges, all of them
horizontal and all with free tracks: in the 10 um channel between the two table macros in
the control column and in the rows under the DFI pins. M2, M4 and M6 were 22%, 38% and 43%
used overall, so we cut their adjustment from 0.25 to 0.1 and left the vertical layers at
the stock value.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk rule
     - Horizontal adjustment
     - Edges over capacity
     - Skew on global routes (derated)
     - Insertion at SS
   * - ``layout-2``
     - own, 2W/2S after the tree
     - 0.15
     - 34
     - 71.9 ps (118.5 ps)
     - 341 ps
   * - trial
     - none
     - 0.15
     - 24
     - 52.9 ps (99.2 ps)
     - 328 ps
   * - trial
     - tool's, root only
     - 0.1
     - 11
     - 51.4 ps (97.7 ps)
     - 326 ps

The skew on global routes was still about 25 ps above the tree builder's own figure. That is
taken up in the run record on clock skew after routing.
