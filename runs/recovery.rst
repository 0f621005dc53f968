Release 1.3 layout: hold recovery on the grade
==============================================

1.2 (``grade-8``) meets every target at 800 ps, but 10,168 of its 80,558 standard cells are
hold buffers, 871.2 um\ :sup:`2`, 6.62% of the cell area. 1.3 keeps 1.2's synthesis and
spare islands, starts from its placed database, and builds a new tree stage, scan order,
hold repair and routing in ``build/recovery`` (settings in ``flow/recovery/``). These runs
decided its settings. 1.3's layout is ``recovery-10``.

Two kinds of run are recorded. A tree trial (``tree-0`` to ``tree-9``) runs the tree stage
alone from the grade's placed database with 4 threads, and the clock report's classification
is read on its placed DEF with placement estimates at SS. A whole run (``recovery-1`` to
``recovery-10``) goes on through global and detailed routing and the root stage, and is
read with its extraction. The trials and ``recovery-1`` to ``recovery-6`` ran with their
settings in the work tree on commit ``11d8673``, ``recovery-7`` is ``make recovery-final``
with the settings of ``26e7d36``, and ``recovery-8`` to ``recovery-10`` ran with theirs in
the work tree on ``26e7d36`` and ``0b7da35``. ``make recovery-final`` on ``944fe10`` built
``recovery-10`` again with 8 threads, byte for byte. Hold buffers are counted by where their chain ends, as in 1.2's
clock report: macro inputs, ports, scan inputs and other logic.

Where 1.2's hold buffers come from
----------------------------------

``tree-0`` reproduces the grade's tree stage (8,982 hold buffers there, the other 1,186 came
at global routing). Walking each port-class buffer to its port shows that the port class is
input data alone: ``dfi_rd_data`` 1,787 cells, ``host_req_wdata`` 1,520, ``host_req_wmeta``
110, ``scan_in`` 97, ``host_req_addr`` 93, ``ring_in_data`` 52 and ``host_req_tag`` 24. No
output port has one. The sink classes that the tree stage finds are 1,875 input-port
registers, 1,282 output-port registers, 5 registers on both kinds of port path, and the 38
SRAM clock pins. The grade's power check, extended to sum each class's instances
(``make grade-hold-power``), gives what the hold buffers draw at TT in the workload's windows.

.. list-table:: 1.2's hold buffers (``grade-8``, TT, full load 11,698 to 14,898 ns)
   :header-rows: 1

   * - Class
     - Cells
     - Area um\ :sup:`2`
     - Full load mW
   * - Macro inputs
     - 2,512
     - 212.1
     - 0.610
   * - Ports
     - 4,454
     - 396.9
     - 1.774
   * - Scan inputs
     - 1,959
     - 153.9
     - 0.265
   * - Other logic
     - 1,243
     - 108.3
     - 0.469
   * - Total
     - 10,168
     - 871.2
     - 3.119 (7.16% of 43.554)

So 1.3's full-load standard-cell power must be 41.994 mW or less (43.554 less half of
3.119).

Input-port registers early: three ways, none kept
-------------------------------------------------

The input registers sit at the mean or up to 10 ps after it, so their data, which may change
at the mean, needs delay. Three ways of clocking them early were tried at the tree stage.

``tree-1`` to ``tree-3`` gave them a pin latency before the tree and let the tree builder
build it as skew. The builder met the asked offsets only by delaying the rest of the tree:
the mean rose 19 to 26 ps, which with 1.2 already 4.6 ps over 1.1's mean is far past the
5 ps window, and registers between which nothing was asked came up to 42 ps apart.

``tree-4`` and ``tree-5`` moved each input leaf's driver one or two tree levels up. The leaf
drivers of these registers are copies of their unit's clock gate with 15 loads or so, and
on the upper nets they loaded the drivers so much that the registers arrived no earlier
(one level: -2.4 ps against the mean, from +1.3, while the mean rose 5 ps) or spread over
125 ps (two levels), and skew passed 80 ps.

.. list-table:: Tree trials, SS estimates at the tree stage
   :header-rows: 1

   * - Run
     - What changed
     - Mean ps
     - Inputs ps from mean
     - Skew ps
     - Hold buffers
     - Setup WNS / TNS at the stage
   * - ``tree-0``
     - the grade's tree stage
     - 254.1
     - +1.3
     - 23.6
     - 8,982
     - -45.3 / -8,244
   * - ``tree-1``
     - builder's skew: inputs -20, outputs +10, macros -25
     - 278.3
     - (off by up to 15)
     - 46.5
     - 7,491
     - -85.0 / -35,131
   * - ``tree-2``
     - builder's skew: inputs -12
     - 272.9
     - -10.9
     - 61.0
     - 7,764
     - -55.7 / -4,657
   * - ``tree-3``
     - builder's skew: inputs -20
     - 280.5
     - -18.4
     - 75.1
     - 7,386
     - -53.0 / -6,726
   * - ``tree-4``
     - input leaves, macro gates one level up, outputs one buffer later
     - 259.1
     - -2.4
     - 88.6
     - 8,008
     - -82.5 / -61,362
   * - ``tree-5``
     - input leaves two levels up
     - 263.2
     - +7.2 (-53.8 to +70.6)
     - 172.6
     - (not read)
     - -55.6 / -43,296
   * - ``tree-6``
     - macro gates one level up
     - 256.4
     - -0.8
     - 63.4
     - 8,086
     - -51.0 / -12,248
   * - ``tree-7``
     - ``tree-6`` with the RVT delay cells free for hold
     - 256.4
     - -0.8
     - 63.4
     - 4,796
     - -48.2 / -9,644
   * - ``tree-9``
     - ``tree-7`` with the scan order and 5 ps more hold on the inputs
     - 256.4
     - -0.8
     - 63.4
     - 4,879
     - -41.8 / -7,588

``tree-8`` stopped on a ``scan_in`` port that the re-order stage had left without a load,
a fault of that stage which ``tree-9`` no longer has.

The third way, a leaf of their own, is what ``tree-4`` did for the 33 input registers whose
leaves also drive other registers: a copy of the leaf driver fed one level up. It gained as
little as the moved leaves did, for the same reason. The input registers therefore stay where
the tree puts them, their hold comes from repair aimed 5 ps higher, and these buffers count
in the area target. The outputs' later buffer in ``tree-4`` removed no buffer, since no
output path needed one, and was dropped.

What moved the count
--------------------

.. list-table:: Hold buffers by class (cells / um\ :sup:`2`)
   :header-rows: 1

   * - Run
     - Macro inputs
     - Ports
     - Scan inputs
     - Other
     - Total
   * - ``tree-0``
     - 2,490 / 210.3
     - 3,700 / 325.2
     - 1,657 / 130.0
     - 1,135 / 99.5
     - 8,982 / 764.9
   * - ``tree-6``
     - 1,323 / 106.1
     - 3,578 / 303.2
     - 1,787 / 140.6
     - 1,398 / 117.5
     - 8,086 / 667.4
   * - ``tree-7``
     - 1,050 / 67.0
     - 1,396 / 129.6
     - 1,611 / 100.8
     - 739 / 54.5
     - 4,796 / 351.9
   * - ``tree-9``
     - 1,043 / 66.5
     - 1,564 / 143.9
     - 1,560 / 95.7
     - 712 / 56.2
     - 4,879 / 362.3
   * - ``recovery-1``
     - 1,073 / 68.3
     - 2,436 / 194.7
     - 2,216 / 133.9
     - 982 / 71.9
     - 6,707 / 468.8
   * - ``recovery-7``
     - 743 / 44.5
     - 1,788 / 154.4
     - 1,714 / 105.3
     - 325 / 19.7
     - 4,570 / 323.9
   * - ``recovery-10``
     - 768 / 47.2
     - 1,959 / 167.7
     - 1,712 / 105.2
     - 360 / 22.2
     - 4,799 / 342.4

The macro gates one level up (``tree-6``) halve the macro class: each SRAM is clocked 8 to 35
ps before the mean at SS. The RVT delay cells (``tree-7``) take most of the rest. The
platform bars every cell with "xp" in its name, and these four give 1.2 to 1.8 times a
BUFx2's delay at FF for their area, so hold repair needs fewer and smaller cells. The scan
order cut the scan class by 5 um\ :sup:`2`, and the 5 ps on the inputs cost 14.

``recovery-1`` took ``tree-9`` through routing. Its hold buffers grew by 1,828 at global
routing, where about 1,800 ends that the tree stage had repaired to 5 ps on its estimates
read under 5 ps again and each took a second, small cell (455 of its chains are an HB1
behind an HB4).
Its mean was 251.4 ps at SS, 6.7 ps over 1.1's, because the macro gates load the trunk.

.. list-table:: Whole runs
   :header-rows: 1

   * - Run
     - What changed from ``recovery-1``
     - Mean SS / FF ps (1.1: 244.7 / 155.6)
     - Hold buffers um\ :sup:`2`
     - Cell area um\ :sup:`2`
     - Flow setup / hold ps
   * - ``recovery-1``
     -
     - 251.4 / 160.1
     - 468.8
     - 12,756.6
     - +2.1 / +6.5
   * - ``recovery-2``
     - macro gates two levels up, stronger delay buffer
     - 262.9 / 171.1
     - 457.8
     - 12,962.6
     - -51.2 / -0.1
   * - ``recovery-3``
     - scan links judged from 10 ps early, wider swaps, stronger delay buffer
     - 250.9 / 160.9
     - 477.6
     - 13,218.5
     - +1.7 / +6.0
   * - ``recovery-4``
     - no delay buffer ahead of the root, no hold repair at the tree stage
     - 240.6 / 152.5
     - 323.9
     - 12,615.3
     - +11.8 / +5.2
   * - ``recovery-5``
     - no delay buffer, hold repaired to 0 ps at the tree stage
     - 240.2 / 152.3
     - 454.0
     - 13,197.2
     - -8.6 / +6.3
   * - ``recovery-6``
     - no delay buffer, hold repaired to 5 ps at the tree stage
     - 240.4 / 152.4
     - 463.6
     - 12,757.5
     - +7.7 / +6.7

Two macro levels (``recovery-2``) broke setup into the macros and lifted the mean 18 ps. The
scan links judged against a capture 10 ps early (``recovery-3``) bought more swaps and no
buffers. A delay buffer of any size ahead of the root costs about 10 ps at SS, mostly its own
delay, so without it the mean falls to 4.1 ps under 1.1's and the root stage keeps the
smallest root. Repairing hold once, on global routes (``recovery-4``), saved 140 um\ :sup:`2`
against repairing it at both stages (``recovery-6``). The flow lines are the layout's own
report after its last stage, with the layout constraints, so their setup includes the
``scan_en`` paths that sign-off holds by case analysis.

``recovery-7`` is ``recovery-4``'s settings at 8 threads in the build folder, and its DEF is
byte-identical to ``recovery-4``'s (sha256 ``44601de7…``). It missed one target, the DFI
inputs' hold (next section), which ``recovery-10`` meets; ``make recovery-final`` on
``944fe10`` rebuilt ``recovery-10`` with 8 threads byte for byte (sha256 ``11147892…``), and
that is 1.3's layout.

Input port hold
---------------

The layout constraints aim hold repair 5 ps higher at every data input, so that each input
group keeps 10 ps at FF once extracted. On ``recovery-7`` the own worst-path report gives
host +12.4 ps, ring +11.3 ps and scan +15.7 ps, but DFI only +8.2 ps
(``dfi_rd_data[87]`` into ``u_dfi_ingress.d0_data[87]``). Three runs aimed the DFI group
higher.

.. list-table:: DFI inputs aimed higher (own report at FF; sign-off ``--only slack``)
   :header-rows: 1

   * - Run
     - DFI minimum input delay in the layout constraints
     - DFI input hold
     - Hold buffers um\ :sup:`2`
     - Setup at SS
   * - ``recovery-7``
     - -5 ps
     - +8.2 ps
     - 323.9
     - +21.0 ps (sign-off)
   * - ``recovery-8``
     - -9 ps
     - +12.4 ps
     - 343.8
     - -1.7 ps (sign-off, ``so-recovery-8``), hold +2.0 ps
   * - ``recovery-9``
     - -7 ps
     - +8.6 ps
     - 338.7
     - -22.5 ps (flow)
   * - ``recovery-10``
     - -9 ps, and the input-port leaves sized up
     - +11.1 ps
     - 342.4
     - +18.1 ps (sign-off, ``so-recovery-10``), hold +3.8 ps

The DFI ingress registers launch the decoder's D1 line sums from the tree's late end
(``d0_data[177]`` to ``out_check_sum1[3]`` in ``recovery-8``), and with the DFI repair aimed
9 ps higher that class lost its last picoseconds of setup. ``recovery-10`` aims as high and
also gives each of the 123 leaf drivers that clock only input-port registers the largest
SLVT gate (ICGx5) or buffer (BUFx12f). At the tree stage that moved the input registers
only 0.3 ps earlier on average, since the larger cells load the nets above them. The D1
class met, with +18.1 ps at sign-off, and 1.3 takes ``recovery-10``'s settings. The next
section compares what the sizing bought on that class. The grade had +5.2 ps at the DFI
inputs.

What the input-leaf sizing bought
---------------------------------

``recovery-10`` is ``recovery-8`` with the 123 input-port leaves sized up, and the D1 class's
worst setup at sign-off went from -1.7 ps (``so-recovery-8``) to +18.1 ps
(``so-recovery-10``). The question was whether the sizing helped that class through its
launch clock or whether the repair on global routes simply went down another path. No run
was made to answer it. The flow repeats exactly, so a rerun of ``recovery-8`` would only give
its -1.7 ps again, and the comparison reads the reports that remain.

``so-recovery-8``'s full path report no longer exists. Its sign-off folder is gone, and
``recovery-8``'s DEF, parasitics and flow logs are in none of the build folders on this
machine. What remains is its worst path, slack and count of failing
endpoints in ``runs/runs.csv`` and its flow figures in this record. The folder of
``so-recovery-10`` is gone too, but its layout is the one that ``release-5`` and
``signoff-19`` signed off (DEF ``11147892…``). Their setup reports at SS are identical and give
the same +18.1 ps, so 1.3's figures below come from ``release-5``'s report
(``build/signoff/gostyn_ecc-recovery/timing/func/SS/``, the path report and its endpoint
table) and from the own worst-path report ``paths-6`` (``build/recovery/paths/``).

.. list-table:: The D1 class at SS, ``recovery-8`` against ``recovery-10``
   :header-rows: 1

   * - Figure
     - ``recovery-8``
     - ``recovery-10``
     - Read from
   * - Worst D1 path at sign-off
     - ``d0_data[177]`` to ``out_check_sum1[3]``, -1.7 ps, 3 endpoints failing, TNS -3.9 ps
     - ``d0_data[182]`` to ``out_check_sum1[4]``, +18.1 ps
     - ``so-recovery-8`` row of ``runs/runs.csv``; ``release-5`` path report
   * - Worst slack at ``out_check_sum1[3]``
     - -1.7 ps
     - +24.6 ps, from ``d0_data[182]``
     - the same; ``release-5`` endpoint table
   * - Input registers at the tree stage
     - reference
     - 0.3 ps earlier on average
     - this record, section Input port hold
   * - Launch clock at ``d0_data``'s clock pin
     - not kept
     - 279.4 ps
     - ``release-5`` path report
   * - Capture clock at ``out_check_sum1``'s clock pin
     - not kept
     - 217.3 ps
     - ``release-5`` path report
   * - Data path, clock to output and 16 cells
     - not kept
     - 665.4 ps (58.3 ps of it clock to output)
     - ``release-5`` path report
   * - Cell and wire delay of the data path
     - not kept
     - 652.6 ps and 18.1 ps, 60.3 ps lost to the tree
     - ``paths-6``
   * - Flow setup WNS and TNS (layout constraints)
     - -14.7 ps, -71.8 ps
     - +14.2 ps, 0 ps
     - ``runs/runs.csv``
   * - Cell area, of which hold buffers
     - 12,724.2 um\ :sup:`2`, 343.8 um\ :sup:`2`
     - 12,631.6 um\ :sup:`2`, 342.4 um\ :sup:`2`
     - ``runs/runs.csv``, this record

As far as the records show, the launch clock moved 0.3 ps. That figure is the tree stage's
average over all input registers, since no launch arrival of ``recovery-8``'s D1 path was
kept. The routed layouts point the same way. ``recovery-8`` differs from ``recovery-7`` only
in the DFI inputs' minimum delay, a hold constraint, so it should share ``recovery-7``'s tree
(its own could not be read). The clock report of ``recovery-7`` (the 1.3 clock report at
commit ``7a74738``) puts the latest DFI port register 20.3 ps after the mean of 240.6 ps at
SS, and that of ``recovery-10`` puts it 22.5 ps after 241.8 ps, which is 3.4 ps later and not
earlier. Both groups hold the DFI output registers as well as ``d0_data``. On 1.3 the D1 path
still loses 60.3 ps to the tree, against 54.4 ps on 1.2 (``paths-6`` and ``paths-5``).

The sizing's clock gain therefore does not account for the 19.8 ps between the two sign-off
runs. Nearly all of the difference lies in the data path or in the capture clock, which the
repair on global routes built differently on the two layouts. ``recovery-8`` ended with
91.2 um\ :sup:`2` more cells outside the hold buffers than ``recovery-10`` (12,380.4 against
12,289.2 um\ :sup:`2`) and with -14.7 ps in the flow's own report (which also times the
``scan_en`` paths), and that fits a repair that took another path. Whether its D1 path
lost the time in cell delays or in wires cannot be told.

Not compared, because ``so-recovery-8``'s path report is gone: the launch and capture clock
arrivals of ``recovery-8``'s D1 path, its clock-to-output and cell delays, its wire delays,
its cell count and cell types, and its reconvergence credit. ``d0_data[177]`` to
``out_check_sum1[3]`` on ``recovery-10`` was not compared either, since sign-off's endpoint
table keeps only each endpoint's worst path, which there starts at ``d0_data[182]``. 1.3
stays as released, and its 123 SLVT leaf drivers are listed as recoverable among the known
weaknesses.

1.3 against 1.2
---------------

.. list-table:: ``recovery-10`` (1.3) against ``grade-8`` (1.2)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Hold buffers
     - 10,168, 871.2 um\ :sup:`2` (6.62%)
     - 4,799, 342.4 um\ :sup:`2` (2.71%)
   * - Their power at full load (TT)
     - 3.119 mW
     - 0.863 mW
   * - Standard-cell area
     - 13,162.0 um\ :sup:`2`
     - 12,631.6 um\ :sup:`2`
   * - Full-load and idle standard-cell power (TT)
     - 43.554 mW, 1.510 mW (3.47%)
     - 40.667 mW, 1.490 mW (3.66%)
   * - Sign-off power on the workload
     - 133.61 mW
     - 131.62 mW
   * - Skew and insertion at SS (own)
     - 34.1 ps, 276.2 ps
     - 66.7 ps, 271.8 ps
   * - Mean register arrival SS / TT / FF
     - 249.3 / 190.2 / 158.5 ps
     - 241.7 / 184.3 / 153.4 ps
   * - Setup at SS, hold at FF (sign-off)
     - +20.9 ps, +2.7 ps
     - +18.1 ps, +3.8 ps
   * - Hold from the input port groups at FF (own): host, DFI, ring, scan
     - +11.8, +5.2, +5.2, +8.8 ps
     - +14.4, +11.1, +11.6, +13.8 ps
   * - SLVT share of cells
     - 9.65%
     - 10.88%

The own worst-path report's endpoint histograms (func mode; setup at SS, hold at FF):

.. code-block:: text

   1.2 setup: < 0: 0, 0-10: 0, 10-20: 2, 20-50: 423, 50-100: 1783, 100-200: 7187, >= 200: 32303
   1.3 setup: < 0: 0, 0-10: 0, 10-20: 1, 20-50: 133, 50-100: 1623, 100-200: 7167, >= 200: 32774
   1.2 hold:  < 0: 0, 0-5: 0, 5-10: 265, 10-20: 7553, 20-50: 20125, 50-100: 8370, >= 100: 5354
   1.3 hold:  < 0: 0, 0-5: 0, 5-10: 291, 10-20: 7689, 20-50: 19775, 50-100: 8815, >= 100: 5097

Not checked: the delay cells' pin access beyond this layout (the router and sign-off's DRC
and LVS passed on it), and the macro offset against real SRAM models.
