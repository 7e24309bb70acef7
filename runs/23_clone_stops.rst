Runs 23 and 24: chain starts on free flops, trunk buffers off macro sides
=========================================================================

Run 23 was two fresh clones of commit 61649c8, started side by side for
the release and its second build. Both stopped 12 minutes in, at global
placement: ``can't read "chains(0)": no such variable``. The flow sources
the post-placement hook inside a procedure, so the chain lists of scan
stitch are that procedure's, and the new ``take_free`` reached for them
as globals. A stand-alone test had sourced the script at the top level and
missed it. Commit 9334f92 takes them from the caller's scope and was tested
by sourcing the script inside a procedure.

Run 24 is ``make signoff FLOW_CORES=14`` from a fresh clone of commit
9334f92, with an empty HOME. It holds the two fixes for run 21's failures:
each chain begins and ends on a free flop, and trunk buffers keep 5.6 um
from a macro's side. The session ended during its ECO, so it has no
sign-off verdict.

Scan stitch
-----------

The butterfly strip holds only gated flops, so chain 4 took its end and its
start from its neighbours::

    scan stitch: chain 4 has no free flop for its end and takes u_rotator.delay_i_q\[0\]\[119\]$_DFF_P_ of chain 5
    scan stitch: chain 4 has no free flop for its start and takes u_rotator.delay_q_q\[0\]\[102\]$_DFF_P_ of chain 3

Clock tree
----------

``make clock-report CLOCK_STAGE=4_cts`` (placement parasitics, SS), against
run 21 at the same stage:

==============================  ====================  ====================
Figure                          Run 21                Run 24
==============================  ====================  ====================
Insertion, mean                 233.1 ps              237.1 ps
Skew, all registers             70.3 ps               74.7 ps
Free leaves (BUFx12f)           220.3 to 244.9 ps,    225.1 to 267.6 ps,
                                skew 24.6             skew 42.5
Clone leaves (ICGx8DC)          211.7 to 282.0 ps     214.5 to 289.3 ps
Port registers from the mean    -11.6 to +9.5 ps      -8.9 to +30.0 ps
                                (87, chain ends)      (106, both chain
                                                      ends)
Hold after the tree's repair    +9.7 ps               -54.3 ps
==============================  ====================  ====================

The trunk buffers beside the twiddle SRAM moved from x = 25.6 um to
19.9 um, as meant. The free leaves spread 18 ps wider, and the repair
after the tree left a hold miss of -54.3 ps at the scan input of
``u_butterfly.first_real_q[0][4]``, chain 3, between two butterfly leaves
(RSZ-0064). The move of
the abutting-macro spans touches every leaf driver that falls on two
abutting macros, not only the trunk buffers, and is the likely cause of
the wider spread; it is not yet measured apart.

Global route
------------

Run 24's global route has no overflow (14.77% of the resources in use, M2
at 37.88%). After the second repair there the flow's own timing reads
setup -12.4 ps and hold +5.5 ps (run 21: -9.5 ps and +8.3 ps): the hold
miss left by the tree's repair was mended. The flow's own drop analysis
(``make drop DROP_STAGE=5_1_grt``, flat activity) reads 2.83% on VDD and
3.76% on VSS on both runs 21 and 24, at the SRAM pins; it does not weigh
the workload's clock activity, so it cannot show the trunk buffer's spike
that sign-off found, and the clearance's effect on sign-off's drop is known
only from the moved-buffer trial on run 21's database (2.58%).

Detailed route and ECO
----------------------

Detailed route ended with 0 violations. The ECO's first func round, on the
extracted routed database, found setup +0.3 ps at SS and one hold miss at
FF, -0.4 ps on a scan input (``u_xbuf_b.read_data_v[31]`` to
``u_xbuf_a.read_data_v[30]``). It added or resized 141 cells, routed 285
nets again and read setup +0.3 ps at SS and hold +3.6 ps at FF after. The
session ended during its shift round.

Not run: the ECO's later rounds and everything after them for run 24,
``signoff run --release`` and the second fresh clone of release 1.2. With
setup at SS at +0.3 ps, run 24 has less setup margin than run 21 (+14.7 ps).
