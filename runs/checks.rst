.. ======================================================================
.. checks.rst : the project's own checks seen to fail
.. ======================================================================

=================================
Own checks on a bad input
=================================

Each of the project's own checks was run once on the placed database of
run place-4 as it is, and once with one input made wrong, to show that it
fails.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - planned utilization set to 60%
     - CHECK FAIL (starting utilization 56.0%, planned 60%), exit 1; exit 0 and CHECK PASS at 56%
   * - ``scripts/check_global_place.tcl``
     - an SDC line naming a missing pin
     - CHECK FAIL (SDC query matches nothing: get_pins u_nothing_here/D), exit 1; exit 0 and CHECK PASS with the committed SDC
   * - ``scripts/fanout_record.tcl``
     - load limit set to 3
     - FANOUT FAIL (1638 datapath registers drive more than 3 loads), exit 1

The fanout record fails on the design as it is too (one register with 25
loads), which stands as an open item. The model checks fail when a vector
file is edited or an extra file is added. The band record
(``scripts/band_record.tcl``) fails when the database holds unplaced
instances; it prints the band and does not yet judge it.
