RTL freeze
==========

The RTL is frozen at commit ``fe5ea13``. From here on an RTL change needs a reason from a
report, a review row or a failing test, and its commit names that reason.

The last changes before the freeze each came from a failing test or report:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Write-buffer entry returned only after its issue-side read
     - ``test=backpressure`` and ``test=random``: a DFI write carried another line's data
       when ``dfi_req_ready`` was low for three cycles or more
   * - Conversion pointer held within the region after ``region_shift`` changes
     - ``test=convert``: the engine's ``pointer_past_region`` assertion
   * - Host read slot released at D5
     - ``test=workload``: 0.926 lines a cycle at a 51-cycle adapter round trip (design
       review R3)
   * - Ring request held over the tail of a core reset, response only after the handshake
       closes
     - ``test=core_reset`` and ``test=ring_reset``: an error response to the first access
       after a core reset, and an acknowledged write undone by a short core reset
   * - Mode-table field merge by constant compares, no reads past the end of a FIFO or
       count table
     - The mutant check's baseline run of the RTL as synthesis reads it: REGION_MODE
       writes were lost and a ring write was answered as a read
   * - Staged failure-history drain, D1 line sums, host registers on the root clock,
       split free-list search, tracker depth 16
     - Trial placement ``place-1`` at -22.6 ps, and the first synthesis' cell count

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``e0d7fc2``
     - The assertions of seven modules check only once the synchronized reset has been
       seen; no logic changed
     - RTL runs from a random or all-ones start: the assertions fired at time zero, before
       the reset synchronizer had asserted the reset
   * - ``c6abffb``
     - ``one_slot_one_entry`` compares slots only on a valid move, and no logic changed
     - Four-state runs of ``test=convert``, ``test=poison`` and ``test=ring`` in the simulator:
       the assertion compared ``move_slot`` between moves, where it is unknown

Synthesis of ``e0d7fc2`` and later gives a netlist identical, byte for byte, to that of
``fe5ea13``, so ``layout-14`` is the layout of both.
The netlist synthesized from ``c6abffb`` is also identical to that of ``fe5ea13`` (SHA-256
``8ad168a0957b7be36eb4904fd2c92718bd93ef6b2f5f6297f03e075dcf7ecb9a`` for both).

Outline
-------

The outline was sized from the first synthesis at 52% utilisation (9,125 um2 of cells
beside 4,916 um2 of macros) with the plan's 2:1 aspect, and is fixed with the RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 236.52 by 118.26 um, 27,971 um2 (0.0280 mm2)
   * - Core
     - 234.36 by 116.10 um, 1.08 um inside the die on every side
   * - Utilisation at the floorplan of the frozen RTL
     - 52.9% (synthesized cells and macros over the core, run ``layout-12``; the floorplan
       check accepts 47 to 57%)
