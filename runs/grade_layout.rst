Release 1.2 layout: the 1.25 GHz grade
=======================================

The grade is 1.1's function at 800 ps in 1.1's slot. It is built from synthesis on with
the layout scripts of 1.0 and settings of its own (``flow/grade/``), and these runs decided
those settings. Slacks are at 800 ps: setup at SS, hold at FF. "Own session" is a timing
session of one corner with the hand-off SPEF, "flow" is the layout's own report after its
last repair, and "sign-off" is ``signoff run --only slack,electrical,frozen`` (with
``routing`` for ``grade-8``) on the routed layout, each in a folder named after the layout
(``so-slack-1`` for ``grade-1``). ``grade-1`` ran on ``22ba5af``; ``grade-2`` to ``grade-4``
ran with their settings in the work tree on top of it, and ``3b4483c`` holds the settings of
``grade-5``. ``grade-6`` was a trial on top of ``3b4483c`` whose settings were not kept.
``runs/runs.csv`` has a row for each.

Starting point
--------------

1.1's routed layout (``eco-3``), timed at 800 ps in an own session with its hand-off SPEF,
misses on 477 endpoints, the worst by 71.6 ps. This is the measurement behind the plan, and
it shows where 88 ps go.

.. list-table:: 1.1 at 800 ps, failing endpoints by class
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - Read buffer
     - 198
     - -61.0
   * - DFI egress
     - 79
     - -27.4
   * - Clock-gate enables
     - 76
     - -57.0
   * - Write-buffer macro inputs and wrappers
     - 40
     - -20.6
   * - Encoder
     - 21
     - -71.6
   * - Host ingress
     - 19
     - -25.1
   * - In-flight tracker
     - 17
     - -22.2
   * - Failure history
     - 15
     - -55.2
   * - Request queue
     - 8
     - -57.1
   * - Decoder
     - 4
     - -64.4

The clock-gate class has one cause. The unit gates stand beside the root, three rows under
the ``clk`` pin, so the clock reaches them at about 77 ps at SS, while the registers that
launch their enables are clocked at the full insertion of about 268 ps. The enable of
``u_convert_gate`` (from ``u_read_buffer.stage3[16]``) loses those 191 ps less 5.6 ps of
reconvergence credit, and the gate's own setup of 51 ps. Buffering cannot win that back.
The enable cones must be shallower, which is what synthesis at 800 ps gave (grade-2 below,
where the same gate's worst enable path has +23.9 ps with the gate still at the root).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Run
     - Change
     - Result
   * - ``grade-1``
     - The patched RTL synthesized at 800 ps (57,671 cells, 18,349 registers; the
       estimate misses by 48 ps), laid out with 1.0's settings
     - Placement, before repair and with ideal clocks: 215 endpoints fail, the worst by
       131.8 ps (DFI ingress into the decoder's syndromes). Flow: -7.4 ps on global routes,
       met once routed. Sign-off: setup +12.5 ps, hold +4.7 ps. Hold buffers 6.16%, SLVT
       10.56%. The tree's mean arrival came out about 11 ps (SS) and 6 ps (FF) earlier than
       1.1's.
   * - ``grade-2``
     - One SLVT buffer (BUFx2) ahead of the clock root
     - Mean register arrival 245.7, 187.8 and 156.7 ps at SS, TT and FF, against 1.1's
       244.7, 186.8 and 155.6. Skew 36.8 ps, insertion 270.4 ps. Own session: one endpoint
       at -6.9 ps, in the decoder's syndrome sums.
   * - ``grade-3``
     - 720 spare cells in 40 islands, made after global placement
     - Flow: -42.0 ps on global routes and -33.7 ps routed, both on ``scan_en`` into a
       clock gate of the ring domain, and -14.1 ps on a syndrome path. Own session: one
       endpoint at -12.6 ps.
   * - ``grade-4``
     - The layout constraints time ``scan_en`` into the ring flops on ``ring_clk``
     - Flow: -2.1 ps on global routes. Routed: -17.0 ps on a syndrome path.
   * - ``grade-5``
     - Repair aims 20 ps above the clock
     - Flow: reg-to-reg +18.4 ps routed. Sign-off: setup +20.3 ps, hold +2.6 ps, pins and
       outline frozen. Mean arrival 250.4 ps at SS, 5.7 ps over 1.1's, and 158.8 ps at FF.
   * - ``grade-6``
     - The root buffer and the root's size are picked after the tree from the estimated
       mean at both corners
     - Mean arrival 246.3, 188.2 and 157.0 ps. Skew 42.3 ps, insertion 281.1 ps.
   * - ``grade-7``
     - ``grade-5``'s settings again, after ``grade-6``
     - DEF byte-identical to ``grade-5``'s, so the flow repeats at its thread count.
   * - ``grade-8``
     - A stage on the routed database sizes the root buffer from the extracted mean
     - Root x8 to x16f, two nets routed again with no violation. Mean arrival 249.3, 190.2
       and 158.5 ps, within 4.6 ps of 1.1's at SS and 2.9 ps at FF. Sign-off: setup
       +20.9 ps, hold +2.7 ps; routing, electrical and frozen pass. Skew 34.1 ps, insertion
       276.2 ps, hold buffers 6.62%, SLVT 9.65%.

What decided each step
----------------------

The placement of ``grade-1`` showed where the grade's depth lies. With ideal clocks and no
repair, 215 endpoints failed, and the worst by far were the decoder's syndrome sums (D0 into
D1), whose XOR trees synthesis maps partly onto full adders used as three-input XORs. The
flow's repair closed every other class at 800 ps with 1.0's settings, so no RTL change was
needed, and the syndrome class stayed the one that decides each layout's margin.

``grade-3`` to ``grade-5`` followed that class. Its worst path runs from ``d0_data``, the DFI
input registers, into the D1 line sums. The launch registers are the latest sinks of the tree
(up to 292 ps at SS), and the capture registers sit behind the decoder's unit gate at about
226 ps, so the path gives up over 60 ps to the tree before any logic. On ``grade-4`` the worst
path also had an INVx2 driving 27 fF with a 152 ps slew. The flow read such paths about
15 ps better on global routes than after extraction, so repair stopped short of them, and
the 20 ps repair margin of ``grade-5`` closed that gap (+20.3 ps at sign-off).

``grade-3``'s worst flow paths were not real. The layout constraints leave ``scan_en`` free
with the scan budget on the core clock, and the one-cycle bound between ``clk`` and
``ring_clk`` then also fell on ``scan_en``'s way into the ring domain's clock gates, with
about 150 ps left for its buffer tree. Repair works from the worst end and spent its effort
there. Sign-off holds ``scan_en`` constant in both modes, so the grade's layout constraints
now time the ring flops' ``scan_en`` on ``ring_clk`` and keep the bound off it.

The mean register arrival moved with every new tree: 11 ps under 1.1's on ``grade-1``, and
5.7 ps over on ``grade-5`` with the root buffer that had centred ``grade-2``. The flow's
estimate after the tree reads the mean 3.5 to 3.7 ps (SS) and 2.0 to 2.2 ps (FF) above the
extraction, steadily. Picking the buffers after the tree (``grade-6``) did centre the mean,
but every later stage then ran on a different tree, and the layout lost 19 ps of setup and
the DFI inputs' hold. The root's size is therefore chosen once the layout is routed, on the
extraction, where a new size at the root shifts every clock alike and leaves every path
between registers as it was.

Not done
--------

The syndrome class would gain most from a launch clock that is not the tree's latest, for
example by hanging the ``d0_data`` registers higher in the tree, which also eases the DFI
inputs' hold; that was not tried. Faster launch flops, SLVT beyond what repair chose (9.65%
of cells against the cap of 28%) and an RTL change were not needed and not tried. The mean
arrival at SS ends 4.6 ps from 1.1's, inside the 5 ps allowed but with little to spare, since
x16f is the largest root in the list.
