CI checks on bad inputs
=======================

``make ci-flow`` runs the slice through global placement and the scan
stitch, then loads the stitched database, legalizes it in memory and fails
on any of the faults below. Each fault was put in on purpose once, on a
copy of the constraints or of the database under ``build/``, and each run
failed as it should.

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Where it stopped
     - Message
   * - A false path to ``no_such_port*``
     - floorplan
     - ``port 'no_such_port*' not found``
   * - No maximum output delay on ``scan_out``
     - CI check
     - ``There are 8 unconstrained endpoints.``
   * - Bank ``u_bank1`` moved and left unfixed
     - CI check
     - ``macro u_bank1.u_macro is PLACED`` and 301 overlaps
   * - One cell's ``VDD`` pin disconnected
     - CI check
     - ``1 supply pins are not on a supply net``

The floorplan check (``flow/check_floorplan.py``) was run on
``tests/cases/floorplan_unmirrored_banks.def`` with
``tests/cases/floorplan_long_chain.rpt``. It failed on utilization, bank
orientation, the keep-out, the sides and layer of three pins, the port
stretch of ``tx_data``, and the chain length and count, and it passes on
the placed slice.

The same check on the unchanged flow passes, at 55.0% utilization and a
core height of 1.50 times its width.
