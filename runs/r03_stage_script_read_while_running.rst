r03: stage script changed during a run
======================================

The first ``vrf_compress`` placement stopped after detailed placement, before its report and database:

.. code-block:: text

   [INFO DPL-0023] HPWL delta               -0.8 %
   [ERROR GPL-0094] placement_cluster requires a list of instances.
   Error: place.tcl, 30 GPL-0094

``place.tcl`` had been edited while the run was in its global placement.
OpenROAD reads the script that it is given on the command line a line at a time, so it went on from the old byte offset in the new file and ran the tail of a line as a command.

Fix: every stage is now started through ``flow/stage.tcl``, which sources the stage script, and Tcl's ``source`` reads a file whole.
The placement was rerun (r04).
Up to detailed placement the run had given 17,983 cells and a legal placement (average displacement 0.2 um, HPWL +1%).
