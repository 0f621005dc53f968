First routed GDS
================

``layout-3`` took the placed design through the clock tree, repair, global and detailed
routing, fill and the GDS merge with the settings of ``layout-2`` less its own trunk rule.
The netlist was the synthesis of 07:11 and the constraints were ``constraints/func.sdc``
with an input delay of 0 on ``rst_n`` and ``ring_rst_n``, without which placement stops on
two unconstrained endpoints. Each stage took under a minute on 8 threads, about 2 minutes
from the tree to the GDS.

The router went from 4,581 violations after its first pass to 107 after its fourth and
none after its fifth.

Timing after extraction, from the final report:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Skew (derated)
     - Insertion
   * - SS
     - 19.2 ps
     - 0
     - 19.8 ps
     - 0
     - 40.0 ps (86.1 ps)
     - 305.8 ps
   * - FF
     - 207.8 ps
     - 0
     - 6.7 ps
     - 0
     - 26.2 ps (50.5 ps)
     - 181.4 ps

Skew here is the spread of the clock arrival, midway between early and late, over all
18,455 flops and the 38 SRAM clock pins, and the derated figure is the latest late arrival
less the earliest early one. The derated figure missed the 80 ps limit, which led to the
changes in the run record on clock skew after routing.

Global routing ended with 11 gcell edges over the adjusted capacity, each with free
tracks, and no antenna violations (the kit has no antenna rules). The flow's own drop
analysis, fed over every top strap of the new 5.4 um mesh, read 19.0 mV on VDD and
19.2 mV on VSS. That is not the bump model of the specification, and the sign-off IR check
was not run.
