==================================================
Run P4: gain-based repair_design, failed (ea3acef)
==================================================

Run P4 tried ``repair_design -buffer_gain 4.0`` in place of the plain
repair_design of run P3, to build the fan-out trees of the claim-loop selects
from larger buffers than the sg13g2_buf_1 chains on P3's worst paths. From a
clean clone of commit ea3acef the stage stopped after 886 s:

::

   [WARNING RSZ-0149] -buffer_gain is deprecated
   [ERROR EST-0104] inconsistent parasitics state
   Error: repair_design.tcl, 12 EST-0104

The option is deprecated in this OpenROAD and conflicts with the placement
parasitics that the stage estimates before it. Commit 96d4244 returns the
repair stages to those of run P3, so the placed figures of the README remain
P3's. Nothing after repair_design ran, and no timing figure exists for P4.
