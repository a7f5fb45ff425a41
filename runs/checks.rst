==========================================================
Amiens-XTC Own Checks
==========================================================

1 Checks and Their Failing Inputs
=================================

Each check that the project writes was run once on a deliberately bad
input, in a scratch copy of the database or settings, and failed as listed
below. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - Placed tile with ``dac_data[5]`` moved to the north edge, and
       settings with ``MAX_ROUTING_LAYER = Metal5``
     - Exit 1: "pin dac_data[5] is not on the south edge", "MAX_ROUTING_LAYER
       is Metal5, above Metal4"
   * - ``scripts/check_constraints.tcl``
     - SDC with a constraint on a missing ``tone_x*`` port and without the
       ``scan_out`` delays; globally placed tile with the VDD pin of one OUT
       register disconnected
     - Exit 1: STA-0366, "4 output ports missing set_output_delay",
       "4 unconstrained endpoints", "supply pin ... unconnected"
   * - ``scripts/check_floorplan_top.tcl``
     - Placed top with gain SRAM 4 mirrored, tile 4 moved 12 um east and
       ``scan_in[3]`` moved into the centre gap; settings with TopMetal2 in
       the grid and ``MAX_ROUTING_LAYER = TopMetal1``
     - Exit 1 with six violations (orientation, overlap with capture SRAM 1,
       346 SRAM pins off the south edge, a 42.24 um channel, SRAM 4 away from
       the north edge, a pin outside its gap), and on the settings
   * - ``make cases-check``
     - A generated case file that differs from the model's output
     - ``git diff --exit-code`` exits 1
