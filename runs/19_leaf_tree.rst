Run 19: the leaf-gated clock tree of release 1.2, judged at clock tree synthesis
================================================================================

Trials of the release 1.2 tree (*Elche-PNI implementation plan*, Release
1.2 tree), each a clock tree stage from run 18's placed database (commit
08a3cea, with the spare cells) in a fresh clone of the commit named. Each is
judged with ``make clock-report CLOCK_STAGE=4_cts`` (placement parasitics,
arrivals midway between early and late, SS) and the flow's own timing after
its repair at the end of the stage. Run 18's own clock tree stage, the 1.1
tree on the same placement, is the baseline. The targets are 220 ps of
insertion delay and 30 ps of skew.

The tree
--------

Each register gate is cloned at the centre of every leaf of its registers,
at most 30 within 25 um, with the clone on the gate's enable, test enable and
clock. The free registers of each clock get a leaf buffer each. A
``BUFx24`` at the clock pin drives a trunk of two levels over the leaf
drivers (``BUFx24``, then ``BUFx16f`` driving 16 leaf drivers each), placed
at the centres of equal groups. The tree builder builds only the ring
clock's four leaves. After the build, the last trunk level is sized to even
out its arrivals, and each SRAM gate is hung from the trunk; one below a
register gate gets a clone of that gate of its own.

=====  =======  ==========================================  ===========  ============  =========  ===============
Trial  Commit   Change                                      Leaves       Insertion,    Skew,      Setup / hold
                                                            (gate/free)  SS (ps)       SS (ps)    after CTS (ps)
=====  =======  ==========================================  ===========  ============  =========  ===============
18     08a3cea  The 1.1 tree (run 18)                       n/a          285.0         72.3       -0.49 / +5.79
1      b595413  Leaf tree, ``ICGx8DC`` clones, ``BUFx12f``  215 / 114    245.5         61.3       -0.29 / -22.29
                free leaves
2      b595413  Trial 1 with three rounds of leaf balance   215 / 114    248.4         70.5       -0.98 / +8.94
                (``CLOCK_LEAF_ROUNDS=3``, quantile 0.75)
3      0972e4d  SRAM gates tapped by measured offsets       215 / 114    246.1         56.2       -0.02 / +9.77
4      4e74ead  Small leaves merged, spare flops hung on    178 / 78     236.7         83.0       +0.17 / -21.50
                free leaves, ``ICGx5`` and ``BUFx8``
5      4e74ead  Trial 4 with ``ICGx8DC`` and ``BUFx12f``    178 / 78     241.7         91.8       -1.23 / +4.15
6      33c91fa  Trial 5 with the spare flops clustered      178 / 93     226.5         77.6       -0.62 / +9.23
                with the free registers again
=====  =======  ==========================================  ===========  ============  =========  ===============

At global route, trial 3 read 258.3 ps and 72.6 ps, with setup at
-7.58 ps and hold at +5.08 ps after the flow's second repair; run 18 read
292.7 ps and 78.6 ps, -8.47 ps and +5.94 ps, and its clock pin slew at TT
reached 63.5 ps, over the sign-off limit of 60 ps, against 50.2 ps.

What each trial showed
----------------------

Trial 1 moved the gates to the leaves and cut the insertion delay by
40 ps, but its SRAM clock pins landed 56 to 73 ps after their registers,
because a far tap's buffer drives a long wire to its gate that the tap
estimate leaves out. Hold at the SRAM inputs then missed by up to 22 ps
after repair::

    clock report: SRAM u_xbuf_a.bank1.u_ram gate u_xbuf_a.bank1.u_clock_gate.gen_strong.u_cell enable setup +541.5 ps at slow, input hold -20.9 ps at fast

Trial 3 taps each SRAM gate again for three rounds, correcting its wanted
arrival by the offset measured at the macro pin, and holds hold at
+9.77 ps. Halving the correction and keeping each gate's best tap (commit
a530d37, not listed) left pins up to 135 ps late, so the full correction
stays.

Trial 2 slowed early leaves by a smaller driver or delay buffers, one step
a round. The leaves did not settle: every round moved about 275 of 338
leaves, because each step also changes the load on its trunk net and so the
arrivals of its neighbours, and the leaf means widened from 233.0 to
305.1 ps in the first round to 231.0 to 312.2 ps in the third. The step
stays in the flow but off (``CLOCK_LEAF_ROUNDS = 0``).

The trunk, not the leaves, sets the skew. After the last level is sized,
the leaf drivers' inputs still spread over about 37 to 48 ps (trial 3:
209.8 to 257.9 ps; trial 6: 204.0 to 240.7 ps), because the groups are
equal by count, not by load or wire, and the ``ICGx8DC`` clock pin is
5.75 fF against 2.26 fF for a ``BUFx12f``. Clone and free leaf drivers
match within 1.4 ps at a full leaf, and the free leaves alone spread by
29.8 ps while the clone leaves, spread over the whole core, reach 77.6 ps.
Trial 6's per-kind figures::

    clock report: clk leaf driver BUFx12f_ASAP7_75t_L, 89 leaves, 2110 registers, ps slow 223.1 (213.2 to 243.0) skew 29.8
    clock report: clk leaf driver ICGx8DC_ASAP7_75t_L, 191 leaves, 4746 registers, ps slow 228.1 (205.0 to 282.6) skew 77.6
    clock report: clk 68 port registers at slow, -10.3 to +2.4 ps from the mean

Trials 4 and 5 hung the spare flops on the nearest free leaf. Thirteen of
the 29 spare clusters lie in gated regions, up to 82 um from the nearest
free register, and the long leaf wire gave 95.1 ps of clock pin slew at TT
on ``spare_13_flop1``. Trial 6 clusters the spare flops with the free
registers again, so such a cluster's two flops can make a leaf of their own.
``ICGx5`` clones with ``BUFx8`` free leaves (trial 4) gave a faster trunk
(leaf inputs 180 to 223 ps) but slower leaves, and hold missed at the SRAM
inputs, so ``ICGx8DC`` stays.

Result
------

On the same placement, the leaf tree of trial 6 cuts the insertion delay at
SS from 285.0 ps to 226.5 ps, with no dummy loads, and its skew, 77.6 ps
against 72.3 ps, is about the same. Neither target is met. What limits it
is the two-level trunk's own spread over its leaf drivers and the few
leaves left small by scattered registers and spare flops. After the flow's
repair at the clock tree stage, setup reads -0.62 ps against -0.49 ps and
hold +9.23 ps against +5.79 ps. At global route, trial 3 read -7.58 ps and
+5.08 ps against run 18's -8.47 ps and +5.94 ps, and the 1.1 tree's clock
pin slew at TT, 63.5 ps, broke the sign-off limit there. Release 1.2
therefore builds the leaf tree of trial 6 (run 20).

Not run: a trunk grouped by load, a third trunk level, and delay cells on
early trunk nets, which the independent review of the change suggests.
