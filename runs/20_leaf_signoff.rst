Run 20: release 1.2's first whole build, spare cells and the leaf tree
======================================================================

``make signoff FLOW_CORES=8`` in one go from a fresh clone of commit
13449a0, with an empty HOME: the spare cells, the leaf-gated clock tree of
run 19, trial 6, and the ECO's route retry. It reached the final database
in 1 h 15 min and ended in 1 h 41 min. The routed database met every timing
check, so the ECO left it unchanged.

The sign-off command ended SIGNOFF FAIL on two checks, 26 passed::

    FAIL  clocks       13 of 16 items passed, 308 s
            fail port_skew/func/SS/clk: 0.054931 ns (at most 0.04715), u_butterfly.rotated_real_q[1][10]$_DFF_P_/CLK at 0.266, mean 0.2111; 2 of 87 port registers over
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 8801.1, recorded as 8576.4 (within 172)
            fail excepted_endpoints: 15028, recorded as 14654 (within 0.02)
    SIGNOFF FAIL elche_pni (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Port skew: sign-off holds 87 registers to the limit, the 68 behind the IQ
and sync ports and the last flop of each of the 19 core chains, which
drives a scan output. Two chain ends in the butterfly sit on a clone leaf
that lands 55 ps after the mean (61.8 ps at FF against 47.15). The flow's
port step moved only the IQ and sync registers, and only on free leaves.
Commit 985f0ba makes the clock report list the same 87 (on run 20's final
database: -10.9 to +54.7 ps at SS). The fix is for the next build. Record: the spare cells and
the gate clones add 225 um2 of cells and 374 excepted endpoints against
run 15's record, as expected; ``runs/signoff.csv`` is recorded again from
the first release 1.2 run that passes. Both items are in
``signoff/pending``.

The own checks: ``make scan-shift`` failed in the run, because its chain
check took the 58 spare flops for flops left out of the chains. Commit
03d54f8 accepts a spare flop outside the chains only with D, SI and
SE on a TIELO, and shows a spare flop off its tie caught in ``make
scan-shift-bad``; on run 20's final netlist it then passed 23 of 23. The
four-state run (28 of 28), utilization (58.53%), SLVT (13.25% of the logic
cells) and the spare report (7 of 7) passed in the run.

Figures
-------

=============================  ==============  ============================
Figure                         Limit           Run 20
=============================  ==============  ============================
Power, workload at TT          <= 82 mW        76.3 mW (clock network
                                               5.0 mW)
Setup at SS, TT, FF            >= 0            +13.7, +206.2, +258.7 ps
Hold at SS, TT, FF             >= 0            +11.5, +7.6, +3.1 ps
Scan shift setup at SS         >= 0            +3,451 ps
Port register skew             <= 47.15 ps     61.8 ps (FAIL)
Clock insertion, skew (SS)     220 ps, 30 ps   211.1 ps, 80.9 ps (sign-off)
Clock pin slew at TT           <= 60 ps        45.9 ps
Static drop                    <= 3% per rail  2.55% VDD, 2.93% VSS
Block length                   <= 2,560        2,450 cycles, 0 underflows
Utilization                    about 56%       58.53%
SLVT of the logic cells        <= 32%          13.25%
DRC, LVS, routing              clean           pass, 0 markers judged
=============================  ==============  ============================

``make clock-report CLOCK_STAGE=6_final`` (extracted, SS)::

    clock report: clk slow    insertion mean 211.1 ps, least 191.3, largest 267.0, skew 75.7 ps over 6856 registers
    clock report: clk leaf driver BUFx12f_ASAP7_75t_L, 89 leaves, 2110 registers, ps slow 207.9 (198.6 to 224.0) skew 25.3
    clock report: clk leaf driver ICGx8DC_ASAP7_75t_L, 191 leaves, 4746 registers, ps slow 212.5 (191.3 to 267.0) skew 75.7
    clock report: clk largest clock pin slew 45.9 ps at typical

The insertion delay meets the plan's 220 ps for the first time. The skew,
75.7 ps, misses 30 ps: the free leaves alone lie within 25.3 ps, and the
clone leaves' late tail comes from the trunk's spread over its groups. The
tree has 214 gates (13 register gates with 178 clones, and the SRAM gates
with their parent clones), 125 buffers, no dummy load, and every register
four levels from the pin. Both drops are the largest yet, at the
``BUFx24`` trunk buffer ``clkbuf_trunk2_clk_0`` (26.3, 22.4) um, and VSS
keeps 0.08 points of margin.

.. image:: images/20_route.png
   :width: 600

``make views-bad`` on run 20's views, with the views target of commit 8231107
and later, refused the truncated model, found the covered pins and refused
a spare list with one spare moved, one dropped and one line unreadable.

Not run: ``signoff run --release`` (the run is not signed off), a second
fresh clone and ``make power-split``.
