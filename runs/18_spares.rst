Run 18: the spare cells on the 1.1 tree
=======================================

``make signoff FLOW_CORES=8`` in one go from a fresh clone of commit
08a3cea, with an empty HOME: the first build with the spare cells, and with
release 1.1's clock tree. It stopped in the ECO. The clock tree and global
route databases then served as the baseline of run 19, and the ECO's two
faults were mended in the flow.

Spare cells
-----------

The spare stage placed 29 clusters of 22 cells after global placement: 25
from the greedy cover and one beside each of the four busy units. Every
register lies within 24.19 um of a cluster's centre. ``make spare-report`` on
the placed database (with the later report of commit 33c91fa)::

    PASS clusters: 29 clusters of 22 cells, 638 spares, 0 faults in the mix
    PASS tied: 0 spare inputs off their cluster's TIELO, each TIELO drives 47 pins
    PASS clocks: spare flops on clk 56, on ring_clk 2 (cluster ring), 0 faults
    PASS distance: the farthest register, u_farrow.h2_part_q\[0\]\[12\]$_DFF_P_, lies 24.19 um from a cluster's centre, at most 25
    spare_report: 638 spares of 60236 logic cells, 77.8 um2 of 23796.9 um2 of core

``make check-selftest`` on the same database caught every faulty copy,
the two spare copies among them.

The 1.1 tree with spares
------------------------

The 56 spare flops on ``clk`` join the free branch of the 1.1 tree, many of
them in gated regions far from any free register, and the tree got worse.
``make clock-report`` at SS:

=========================  ==================  ==================
Stage                      Run 16 (no spares)  Run 18 (spares)
=========================  ==================  ==================
Clock tree, insertion      268.2 ps            285.0 ps
Clock tree, skew           62.2 ps             72.3 ps
Global route, insertion    n/a                 292.7 ps
Global route, skew         n/a                 78.6 ps
Global route, slew at TT   n/a                 63.5 ps
=========================  ==================  ==================

At global route, the clock pin slew at TT (63.5 ps, on
``u_ola.early_low_sum_q[21]``) is over the sign-off limit of 60 ps. The
flow's own timing after its repairs read -0.49 ps of setup and +5.79 ps of
hold at the clock tree stage and -8.47 ps and +5.94 ps at global route.

The ECO's faults
----------------

The routed database timed +9.5 ps of setup at SS and -5.3 ps of hold at FF
(13 endpoints, SRAM write data). The ECO repaired them (+5.0 ps and
+10.0 ps) with 270 new or resized cells and 529 nets to route, and its
detailed route then stopped::

    [ERROR DRT-1231] Pin _071678_/A does not have access point
    Error: eco.tcl, 199 DRT-1231

``_071678_`` is a cell that the repair did not touch. Commit 13449a0 makes
the ECO clear the wires of the nets on the cells that the log names and
route again. Resumed with that script on the same database, the ECO cleared
three nets and routed again, but 160 violations between rerouted nets and
untouched neighbours stayed through all 64 iterations::

    eco: route stopped on a pin with no access point, 3 more nets cleared on 1 cells, attempt 2
    [ERROR FLW-0601] eco: func: 160 routing violations remain

They are 137 metal spacing (M1 and M2), 19 shorts, three end-of-line and
one cut spacing. Commit e138bc2 makes the ECO clear both nets of every
remaining violation and route them again, twice at most. Resumed once more
with that script, the ECO came to the same 160 violations and cleared their
nets::

    eco: func: 160 routing violations, 77 of their nets routed again

The router's first passes then read 402 violations and 304 partway through
the next, and the run was stopped there for time, so whether the step clears
them is not known. Run 20's ECO changed nothing and never reached it.

Not run: the final report, the views, the sign-off command and the own
checks on the final database.
