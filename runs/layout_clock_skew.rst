Clock skew after routing
========================

In ``layout-3`` the tree left clock tree synthesis at 26 ps of skew and reached 40 ps after
extraction, 86 ps with derates. Two things added up. The estimates that the tree was
balanced on ran short of the routed wires on long trunk nets, by 5 to 15 ps on the
branches behind inferred gates that span many slices. The derates then add the difference
between early and late arrival, which here came to about 7% of the insertion on each side,
or 44 ps at 300 ps, where the specification had allowed 30 ps.

``layout-4`` had the estimates of the tree, the repair and the global route predict
extraction from the platform's rules, with clock wires still estimated on M5. The tree
itself stayed the same, but the skew on global routes came within 4 ps of the extracted
figure, and the repair on global routes, now working from better wire values, left 40 ps of
setup slack instead of 19 ps. The derated skew was still 80.8 ps.

``layout-5`` added a step that evens out the routed tree again on extracted wires. It
changed 36 clock cells, gained nothing in the final extraction (36.8 ps, 81.0 ps derated)
and took hold at FF from 6.5 ps to 1.6 ps, so we dropped it.

``layout-6`` built the tree from SLVT buffers. The tree's own skew stayed near 23 ps, but the
insertion fell by 35 ps, and the derated spread shrank with it::

    clk at slow: skew over flops and macro pins 36.1 (derated 73.5), insertion 270.4 (derated 289.1)
    clk at fast: skew over flops and macro pins 26.4 (derated 49.3), insertion 171.3 (derated 183.9)

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew at SS (derated)
     - Insertion at SS
     - Setup WNS SS
     - Hold WNS FF
   * - ``layout-3``
     - first GDS
     - 40.0 ps (86.1 ps)
     - 305.8 ps
     - 19.2 ps
     - 6.7 ps
   * - ``layout-4``
     - estimates from extraction rules
     - 36.1 ps (80.8 ps)
     - 301.8 ps
     - 40.2 ps
     - 6.5 ps
   * - ``layout-5``
     - routed tree evened out
     - 36.8 ps (81.0 ps)
     - 308.4 ps
     - 35.6 ps
     - 1.6 ps
   * - ``layout-6``
     - SLVT clock buffers
     - 36.1 ps (73.5 ps)
     - 270.4 ps
     - 16.9 ps
     - 6.4 ps

In ``layout-6`` all TNS is 0 at both corners, the router ended with no violations, and global
routing ended with 2 gcell edges over the adjusted capacity, each with free tracks. The SRAM
clock pins lie from 13 ps before to 7 ps after the mean of their own wrapper registers at SS.
The 2,505 registers on host and DFI port paths, found by a scratch script that is not part
of the flow, lie within 22.8 ps of the mean arrival at SS (247.6 ps) and 14.4 ps at FF
(157.0 ps), against the 30 ps that the port budgets allow. There are 10,250
hold buffers (877 um\ :sup:`2`, 6.9% of the 12,710 um\ :sup:`2` of standard cells) and
4,985 SLVT cells (6.5%). Setup slack at SS fell to 16.9 ps from the 40.2 ps of
``layout-4``. The worst path runs through the encoder's check-symbol tree (18 cells), and
23 ps of it is skew between its launch register (266.0 ps) and its capture register
(243.4 ps after pessimism removal). The stages took 33 s (tree and repair), 17 s
(global route), 13 s (detailed route), 3 s (fill) and 24 s (final report and GDS merge).

The figures here are the flow's own, on its own extraction. The sign-off command's slack
and electrical checks were run on this layout afterwards, and their findings are in the
run record on partial sign-off and clock gate copies. The project's clock report could not
judge it, because it reads the line ``Found 0 partially unannotated drivers.`` of the annotation
report as the name of an unannotated clock driver and fails every corner. The skew figures
are those of the final report, measured as in the run record of the first routed GDS.
