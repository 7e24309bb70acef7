Run 13: the release 1.1 clock tree, judged at clock tree synthesis
==================================================================

Trials of the 1.1 tree on placed databases of the gated RTL, each judged
with ``make clock-report CLOCK_STAGE=4_cts`` (placement parasitics, the
clock report's insertion delay and skew, midway between early and late)
before any detailed routing. The targets of *Elche-PNI implementation plan*
(Release 1.1 tree) are 220 ps of insertion delay and 30 ps of skew at SS.

The stock builder's balance
---------------------------

The first trials kept the builder's own balance between gated and free
branches, with larger leaves (50 or 60 registers within 20 or 30 um) and no
dummy loads. They cut the buffers from 748 to about 300, but the builder
balances each gate, and each gate below a gate, with chains of delay
buffers: in trial 3 the free registers sat behind six of them (about
150 ps).

=====  ==========================================  =======  ============  ==========
Trial  Change                                      BUFx12   Insertion,    Skew,
                                                            SS (ps)       SS (ps)
=====  ==========================================  =======  ============  ==========
1.0    Run 11's database at the same stage          748      350.7         53.4
1      Leaves of 60 in 30 um, no dummy loads        247      411.0         73.6
2      Leaves of 50 in 20 um, a buffer at the       303      441.4         81.1
       clock pin
3      Register gates sized up                      291      368.4         99.3
4      Dummy loads back on                          294      377.3         103.9
5      Leaf retap after the build                   398      381.1         99.0
=====  ==========================================  =======  ============  ==========

Trials 1 to 5 ran on the RTL with one transform gate and gates below
gates. The two RTL changes that followed (six transform gates, and no gate
below another) came from the review of the plan and from these trials.

Each net built alone, gates moved up
------------------------------------

The builder then built each clock net on its own (``-no_insertion_delay``),
with leaves of 30 in 25 um and no dummy loads. Each gate then hangs at the
depth of a leaf, and ``flow/clock_balance.tcl`` moves it up its tree.

=====  ==========================================  =======  ============  ==========
Trial  Change                                      BUFx12   Insertion,    Skew,
                                                            SS (ps)       SS (ps)
=====  ==========================================  =======  ============  ==========
6      Built alone, no gate moved                   368      316.9         287.6
7      Gates moved up, free branch delayed by two   392      265.7         118.4
       buffers
8      No gate below another (RTL), register        396      268.5         84.3
       gates ``ICGx5``
9      A buffer for a register left 65 um out on    396      268.3         62.2
       a branch net
=====  ==========================================  =======  ============  ==========

Trial 6 shows the cause of the skew: the free registers arrive at a mean of
215 ps, and each gate's registers a gate and a subtree later, 100 to
150 ps. Even from the root, the gated registers land 40 to 60 ps after the
free ones, so trial 7 delays the free branch by two buffers (about 56 ps)
and moves each gate again. The noise stage-1 gate, then still below the
noise unit's gate, landed 82 ps late, so the RTL hangs such gates on the
ungated clock with the unit's enable ANDed in (trial 8). Trial 8's largest
clock pin slew was 75.4 ps at TT, on a butterfly register that the builder
left 65 um from its branch driver, over the sign-off limit of 60 ps; trial 9
gives it a buffer and reads 41.5 ps.

Trial 9 is the flow of commit d372669::

    clock report: clk slow    insertion mean 268.3 ps, least 241.9, largest 304.1, skew 62.2 ps over 6800 registers
    clock report: clk free branch, 2054 registers, ps slow 263.4 (241.9 to 289.0) skew 47.0
    clock report: clk largest clock pin slew 41.5 ps at typical
    clock report: clk 68 port registers at slow, -14.2 to +7.9 ps from the mean

What the targets miss, and why
------------------------------

Neither target is met. The floor of the insertion delay is set by the
gated branches: a tap near the root (about 60 ps), a gate (25 to 40 ps)
and a subtree of three ``BUFx12`` levels at about 40 ps each at SS, so
about 260 ps. The skew is set mostly by the free branch's own spread,
47 ps, which the builder leaves among its leaves, and by the steps of the
tree that a gate can tap, each about 30 ps apart. The tree has half the
buffers of 1.0 and no dummy loads, which is what the power goal needed,
and the port registers stay within 15 ps of the mean. A tree that met
220 ps would need the big gated groups split into gates that drive one
leaf each; that was not tried.
