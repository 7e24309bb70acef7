Run 21: chain ends on free flops, drop fails at a trunk buffer
==============================================================

``make signoff FLOW_CORES=8`` in one go from a fresh clone of commit
82f46b7, with an empty HOME, 2 hours 6 minutes on a machine shared with a
rebuild of release 1.1. The change against run 20: each scan chain ends on
a free flop, and the port step after the tree counts the chain ends. The
ECO found nothing to mend and left the routed database as it was.

The sign-off command ended SIGNOFF FAIL, 25 passed::

    FAIL  clocks       16 of 17 items passed, 435 s
            fail pending/port_skew/*: nothing fails under the pending row elche_pni:clocks:port_skew/*: remove the row
    FAIL  ir           1 of 2 items passed, 641 s
            fail drop/VSS: 3.0576 % (at most 3), 21.4 mV at clkbuf_trunk2_clk_0 (26.406, 22.68)
    OPEN  record       15 of 17 items passed, 0 s

Port skew now passes at 35.6 ps (SS) against 47.15, but its worst register
is ``u_butterfly.rotated_real_q[1][10]``, the first flop of chain 4, not a
chain end. In the func mode ``scan_out`` is held at 0, so the 87 port
registers that sign-off counts are the IQ and sync registers and the first
flop of each chain, which takes ``scan_in``. The chain's first flop simply
landed 35.6 ps late in this build, against 55 ps in run 20. Commit b409834
begins each chain on a free flop too.

Static drop on VSS rose from run 20's 2.93% to 3.06%, at the same
``BUFx24`` trunk buffer. The drop map of the sign-off's ``VSS.voltage.csv``
shows a spike at that buffer: 21.4 mV, against at most 17.9 mV in any other
20 um square. The buffer sits at the end of a row, beside the keep-out of
the twiddle SRAM: its group's centre fell on the twiddle SRAM and the
``xbuf_a`` bank beside it, and the legalizer put it at the nearest row
end. There the rails are fed from one side only. On a copy of the final
database with only that buffer moved 5.4 um into the row, ``signoff run
--only ir`` read 2.58% on VSS and 2.18% on VDD (the VDD maximum then at the
next trunk buffer, at the same row end 38 um higher). Commit b409834 keeps
trunk buffers 5.6 um, one strap pitch of each supply, from a macro's side.

Figures
-------

=============================  ==============  ============================
Figure                         Limit           Run 21
=============================  ==============  ============================
Power, workload at TT          <= 82 mW        76.2 mW (clock network
                                               5.0 mW)
Setup at SS, TT, FF            >= 0            +14.7, +201.4, +252.3 ps
Hold at SS, TT, FF             >= 0            +18.8, +10.7, +0.8 ps
Scan shift setup at SS         >= 0            +3,373 ps
Port register skew             <= 47.15 ps     35.6 ps
Clock insertion, skew (SS)     220 ps, 30 ps   211.1 ps, 57.3 ps (sign-off)
Clock pin slew at TT           <= 60 ps        38.6 ps
Static drop                    <= 3% per rail  2.46% VDD, 3.06% VSS (FAIL)
Cell area                      (record)        8,802.3 um2
Wire length                    (record)        258,231 um
DRC, LVS, routing              clean           pass, 0 markers judged
=============================  ==============  ============================

Hold at FF, +0.8 ps, is on the write data of ``u_obuf_tail.u_ram``
(50 ps of library hold), whose clock lands 28 ps after the registers that
feed it. The ECO repairs only misses, so it left the path as it was.

The own checks passed on the final database: scan shift through all 20
chains (23 of 23), four-state (28 of 28), utilization 58.54%, SLVT 12.90%
of the logic cells, spare report 7 of 7 (farthest register 24.34 um).

``signoff run --record`` on run 21's build wrote ``runs/signoff.csv``
(commit 61649c8): the record now counts the spare cells and the gate
clones. Not run: ``make views-bad``, ``make power-split`` and a layout
picture.
