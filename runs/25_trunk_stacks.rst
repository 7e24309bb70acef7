Runs 25 and 26: trunk buffers inside the outer via stacks
=========================================================

Run 25 is ``make signoff`` from a fresh clone of commit d590f5b, the flow
of run 24, at the default 8 threads. Its clock tree stage repeated run 24's
to the last figure (leaf inputs 201.4 to 241.4 ps, one port group 36.7 ps
from the mean, 121 hold buffers and -54.3 ps of hold left, RSZ-0064), so
the thread count does not change the flow up to there. It was stopped in
global route once run 26 had found the cause.

Run 26 is three trials of the clock tree stage (``make cts``, then
``make clock-report CLOCK_STAGE=4_cts``) on run 24's placed database, at
3 threads, each changing only where the trunk buffers go:

* trial 1: no clearance, the abutting-macro spans kept;
* trial 2: a clearance of 2.7 um, half the strap pitch;
* trial 3: the rule of commit 9ddcf38: a trunk buffer keeps one via stack
  of each supply between itself and the end of its row segment.

Cause
-----

Run 24's wider spread came from the trunk clearance, not from the leaf
drivers: with the clearance at 0 the spread fell back to run 21's. A fixed
5.6 um moved the trunk buffers off their group centres and away from the
clock pin (``clkbuf_trunk1_clk_0`` from x = 25.6 to 19.3 um,
``clkbuf_trunk2_clk_3`` from 54.1 to 59.7 um), and the leaf
``clkbuf_free_clk_10`` at the west edge went from 244.4 to 267.1 ps.

Results
-------

Placement parasitics, SS, same placed database in every column:

==============================  ==========  ==========  ==========  ==========
Figure                          Run 24      Trial 1     Trial 2     Trial 3
==============================  ==========  ==========  ==========  ==========
Trunk buffer step               5.6 um      none        2.7 um      0.8 to
                                                                    4.1 um
Leaf inputs at the balance      201.4 to    201.2 to    201.6 to    201.8 to
                                241.4 ps    235.7 ps    237.6 ps    238.7 ps
Insertion, mean                 237.1 ps    233.2 ps    234.5 ps    235.2 ps
Skew, all registers             74.7 ps     73.7 ps     72.7 ps     75.7 ps
Free leaves (BUFx12f)           skew 42.5   skew 30.1   skew 28.3   skew 29.6
Port registers from the mean    -8.9 to     -14.5 to    -10.8 to    -11.4 to
                                +30.0 ps    +14.1 ps    +15.7 ps    +15.6 ps
Hold after the tree's repair    -54.3 ps    +9.5 ps     +8.6 ps     +6.8 ps
Hold buffers at the tree        121         2,160       1,283       1,965
Clock pin slew, TT              32.6 ps     32.4 ps     32.5 ps     32.6 ps
==============================  ==========  ==========  ==========  ==========

Trial 3 moved eight of the 22 trunk buffers, each off a row end::

    clock leaves: clkbuf_trunk2_clk_0 moved -3.97 um into its row, off the end at 27.32 um
    clock leaves: clkbuf_trunk2_clk_1 moved -3.97 um into its row, off the end at 27.32 um
    clock leaves: clkbuf_trunk2_clk_3 moved 2.28 um into its row, off the end at 53.48 um
    clock leaves: clkbuf_trunk2_clk_7 moved 4.05 um into its row, off the end at 104.98 um
    clock leaves: clkbuf_trunk2_clk_8 moved 3.99 um into its row, off the end at 104.98 um
    clock leaves: clkbuf_trunk2_clk_15 moved -0.81 um into its row, off the end at 169.00 um
    clock leaves: clkbuf_trunk1_clk_0 moved -3.75 um into its row, off the end at 27.32 um
    clock leaves: clkbuf_trunk1_clk_1 moved -2.01 um into its row, off the end at 87.18 um

Trial 1 would put run 21's drop site back at its row end, and trial 2
leaves a via stack between buffer and row end only where the straps'
phase allows. Trial 3 keeps the spread of trial 1 within 0.5 ps and puts a
stack of each supply on both sides of every trunk buffer, so it went into
commit 9ddcf38. Its effect on sign-off's drop is judged by the whole build
of that commit; no trial here weighs the drop.

The same commit makes the ECO repair hold under 5 ps as well as misses.
A trial of that ECO on run 24's routed database, at 4 threads, found in
its first func round eight endpoints under 5 ps at FF (worst -0.4 ps,
seven on scan inputs, one on the twiddle SRAM's address), added or resized
141 cells and routed 285 nets again. After extraction one endpoint was
still under the floor, at +3.6 ps (``u_farrow.phase_noise[7]`` to the scan
input of ``u_nco.fraction_a_q[12][8]``), although the repair's own timing
had read 10.0 ps; the shift round then put one buffer there. The trial was
stopped while routing that buffer, to leave memory for runs 27 and 28, so
its second round did not run. The gap between the repair's timing and the
extracted timing is a known weakness of the ECO: the ECO's next round
times the extracted database again, and a round that still finds a miss
and changes nothing ends the loop with that miss standing.
