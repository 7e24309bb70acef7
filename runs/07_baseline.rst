Run 07: whole build from a fresh clone, stopped in detailed routing
===================================================================

Commit 44955b1, cloned afresh into an empty folder and built with ``make
signoff FLOW_CORES=8`` and an empty HOME. Grid of run 06.

Stage reached
-------------

Synthesis, floorplan, placement, clock tree and global route with its second
repair rebuilt from the committed files. Detailed routing was killed by the
kernel's out-of-memory killer after 18 minutes (signal 9, 21 GB peak), while
the detailed route of an ECO trial (23 GB) and several drop analyses shared
the machine's 47 GB. No final database, views or sign-off verdict came of it.

=======================  ==========  ================================
Stage                    Time        Figures
=======================  ==========  ================================
Synthesis to floorplan   5 min
Placement                9 min
Clock tree and repair    9 min
Global route             6 min       overflow 0 on every layer
Second repair at GRT     2 min       setup -0.07 ps, hold +10.0 ps
                                     (flow's own timing)
Route again after it                 setup -15.3 ps, hold +7.1 ps,
                                     overflow 0, 14.4% of resources
Detailed route           18 min      killed at 30% of the first
                                     optimization pass
=======================  ==========  ================================

Verdict: none; the run did not reach sign-off. A detailed route of this block
needs about 20 GB, so no two detailed routes and nothing else large may share
the machine.
