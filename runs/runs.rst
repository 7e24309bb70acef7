Runs
====

Every run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with the sign-off port budgets; hold is at the corner named.

=====  =======  ================  ========  ========  ==========  ========  =====  ===========
Run    Commit   Stage reached     WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC    Area (um2)
=====  =======  ================  ========  ========  ==========  ========  =====  ===========
01     2d49182  Synthesis, W 16   n/a       n/a       n/a         n/a       n/a    7,739 cells
02     e22bd9c  Placement         -13.7     -85       n/a         n/a       n/a    13,341
02     e22bd9c  Clock tree        -8.0      -20       +14 SS      n/a       n/a    13,604
02     e22bd9c  Global route      -4.5      -5        +31 SS      0         n/a    n/a
03     e22bd9c  Detailed route    n/a       n/a       n/a         0         9      n/a
04     e22bd9c  Whole sign-off    +10.2     0         -75 shift   0         9      24,749 die
06     3ede734  Whole sign-off    +19.1     0         -56 SS      0         0      24,749 die
07     44955b1  Global route      -15.3 *   n/a       +7.1 *      0         n/a    n/a
08     617d45a  Grid trials       n/a       n/a       n/a         n/a       n/a    n/a
09     617d45a  Whole sign-off    +0.9      0         +4.0 FF     0         299    24,749 die
10     a8d782b  Whole sign-off    +14.7     0         +0.8 FF     0         327    24,749 die
11     22a10fb  Release, PASS     +10.7     0         +3.7 FF     0         0      24,749 die
12     583bc45  Power, duties     n/a       n/a       n/a         n/a       n/a    n/a
13     d372669  Clock tree        n/a       n/a       n/a         n/a       n/a    n/a
14     d372669  Whole sign-off    +3.8      0         +5.5 FF     0         fail   24,749 die
15     18b8007  ECO, sign-off     +3.4      0         +5.2 FF     0         0      24,749 die
16     50c86b9  Release, PASS     +3.4      0         +5.2 FF     0         0      24,749 die
17     50c86b9  Whole sign-off    +3.4      0         +5.2 FF     0         0      24,749 die
18     08a3cea  ECO, stopped      +9.5 *    0         -5.3 FF *   0         160    n/a
19     33c91fa  Clock tree        -0.6 *    n/a       +9.2 *      n/a       n/a    n/a
20     13449a0  Whole sign-off    +13.7     0         +3.1 FF     0         0      24,749 die
21     82f46b7  Whole sign-off    +14.7     0         +0.8 FF     0         0      24,749 die
22     50c86b9  Rebuilt 1.1       +3.4      0         +5.2 FF     0         0      24,749 die
23     61649c8  Placement, stop   n/a       n/a       n/a         n/a       n/a    n/a
24     9334f92  ECO, stopped      +0.3 *    0         +3.6 FF *   0         0      n/a
25     d590f5b  Clock tree, stop  -0.1 *    n/a       -54.3 *     n/a       n/a    n/a
26     9ddcf38  Tree trials       -1.9 *    n/a       +6.8 *      n/a       n/a    n/a
27     9ddcf38  Release, PASS     +4.0      0         +4.5 FF     0         0      24,749 die
28     9ddcf38  Whole sign-off    +4.0      0         +4.5 FF     0         0      24,749 die
=====  =======  ================  ========  ========  ==========  ========  =====  ===========

\* The flow's own timing, not sign-off's: for run 07 after its second
repair at global route, for run 18 the ECO's timing of the routed
database, for run 19 after the repair at the clock tree stage, for run 24
the ECO's timing after its first round, for runs 25 and 26 after the
repair at the clock tree stage (run 26: its third trial).

Records: ``01_width.rst``, ``02_first_place.rst``, ``03_first_route.rst``,
``04_first_signoff.rst``, ``05_rtl_freeze.rst``, ``06_signoff.rst``,
``07_baseline.rst`` (a fresh clone, stopped for memory in detailed
routing), ``08_grid.rst`` (the drop of run 06 by segment, and the grids),
``09_grid_b.rst`` (grid B routed and signed off), ``10_signoff.rst``
(``make signoff`` from a fresh clone, one DRC rule open),
``11_release.rst`` (release 1.0, SIGNOFF PASS), ``12_power_baseline.rst``
(run 11's power by group and the workload's duties), ``13_tree.rst`` (the
1.1 tree judged at clock tree synthesis), ``14_signoff.rst`` (release 1.1's
first whole build: 75.6 mW, routing, DRC and LVS failed after the ECO's
reroute), ``15_eco.rst`` (the ECO's fault found and mended on run 14's
routed database; ``make eco-bad`` end to end), ``16_release.rst``
(release 1.1, SIGNOFF PASS, 75.6 mW; run 17, a second fresh clone of the
same commit, with the same figures). ``18_spares.rst`` (the spare cells on the
1.1 tree, whose ECO stopped on a pin with no access point),
``19_leaf_tree.rst`` (the release 1.2 leaf tree judged at clock tree
synthesis on run 18's placement), ``20_leaf_signoff.rst`` (release 1.2's
first whole build: 76.3 mW, insertion 211.1 ps, SIGNOFF FAIL on port skew
and the record), ``21_chain_ends.rst`` (chains end on free flops; port
skew passes, VSS drop fails at a trunk buffer at a row end; its figures are
the record), ``22_rebuild_1_1.rst`` (release 1.1 built again from its
commit: SIGNOFF PASS, run 16's figures), ``23_clone_stops.rst`` (runs 23
and 24: scan stitch stopped in a procedure's scope; the chain starts and
the trunk clearance judged up to the ECO), ``25_trunk_stacks.rst`` (runs
25 and 26: the clearance widened the spread; trunk buffers keep a via
stack of each supply from their row's end instead), ``27_release.rst``
(release 1.2, SIGNOFF PASS, 76.4 mW; run 28, a second fresh clone of the
same commit, with the same figures). Run 14's DRC count holds
17,929 markers of the stock rules, which are not judged.
``signoff.csv`` holds the figures of run 27 (release 1.2), written by
``signoff run --record`` on its build. Before, it held run 21's, run 15's
(release 1.1), and until run 15 run 09's, which runs 10 and 11 met within
its 2%.
