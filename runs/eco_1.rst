.. ======================================================================
.. eco_1.rst : hold repair tried on the routed final-1 database
.. ======================================================================

=========================================
Run eco-1: hold repair on a routed design
=========================================

Run eco-1 tried a hold repair as a step after detailed routing, on a
copy of the routed database of run final-1 (``5_2_route.odb`` with its
global-route guides read back from ``route.guide``), at four threads.
The step extracted the wires with the platform's rules, read the SPEF once
for each corner, and called ``repair_timing -hold`` with a margin of
14 ps, chosen above the real worst slack so that a few endpoints had to be
repaired. It then legalized, took the wires off every net of a new or
moved cell, finished global routing incrementally and called the detailed
router.

The extracted timing agreed with the sign-off command, as the following
table shows, so a repair at this point works on sign-off's own figures.

.. table::

   ======================= ============ ==============
   Figure                  Step (ps)    Sign-off (ps)
   ======================= ============ ==============
   worst hold, FF          +10.2        +10.3
   worst setup, SS         +15.4        +10.7
   ======================= ============ ==============

The setup figure differs because the step reads the flow SDC, whose port
budgets count from the tree's mean arrival, while sign-off reads
``func.sdc`` with the derates of each corner.

The repair found five endpoints below 14 ps (the worst an SRAM write-data
pin, ``u_out_bank[3].u_ram.u_macro/wd_in[60]``) and added four hold
buffers, and 28 nets lost their wires. The detailed router then routed
the whole block again instead of the 28 nets:

.. code-block:: text

   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: 28 nets routed again
       Completing 20% with 0 violations.
       elapsed time = 00:03:51, memory = 23207.28 (MB).
       Completing 30% with 752779 violations.

Its first pass reported 752,779 violations at 30% (the full route of
final-1 had 3,782 there) and had taken 26.6 GB, so it was stopped. The
same happened without the guides read back. A repair of this kind needs
the router's own incremental mode on the database that it has just
routed, in the same session, and that could not be tried without a full
detailed route (47 minutes, 24 GB). The step was therefore not added to
the flow. Hold is met by the margins of the clock-tree stage and global
routing, and the closing runs are judged by the sign-off command.
