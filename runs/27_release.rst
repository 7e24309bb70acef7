Runs 27 and 28: release 1.2, SIGNOFF PASS
==========================================

``make signoff FLOW_CORES=8`` in one go from a fresh clone of commit
9ddcf38, with an empty HOME, 3 hours 40 minutes from synthesis to the own
checks, beside run 28 and the trials of run 26. This is the release of
version 1.2: the database, GDS and hand-off views of this run are the ones
chip integration takes. Run 28, the same from a second fresh clone of the
same commit at the same time, ended SIGNOFF PASS with the same figures
line, the same final netlist and the same final DEF (``cmp``), and its own
checks passed.

Verdict: **SIGNOFF PASS**, 28 checks passed; not applicable: lock (a
fresh clone holds no locked copy to compare), frozen, antenna (ASAP7 has
no antenna rules), rebuilt (no committed view), levels (one level),
faults. The power goal is met and nothing is pending. The record of run 21
held: every recorded figure is within its tolerance. The own checks passed
on the final database: scan shift through all 20 chains (23 of 23), the
four-state run (28 of 28), utilization 58.66%, SLVT 12.92% of the logic
cells, spare report 8 of 8.

.. image:: images/27_route.png
   :width: 600

What was built and run
----------------------

==================  ===================================================
Stage               Result
==================  ===================================================
Synthesis           60,539 cells; no withdrawn shape in the mapped
                    netlist (10 x 128x64, 4 x 256x32)
Clock tree          eight trunk buffers stepped 0.8 to 4.1 um off row
                    ends; free-leaf skew 29.6 ps, port registers -11.4
                    to +15.6 ps, hold +6.8 ps after the tree's repair
                    (the figures of run 26, trial 3)
Global route        overflow 0; the flow's own setup -8.3 ps, hold
                    +8.2 ps after the second repair
Detailed route      0 violations
ECO                 func: 2 endpoints under 5 ps at FF (+4.3, +4.7 ps),
                    168 new or resized cells, 335 nets routed again;
                    after, setup +4.0 ps at SS and one endpoint at
                    +4.5 ps at FF. Shift: one buffer, 4 nets; the
                    endpoint stayed at +4.5 ps. Second round: repair
                    changed nothing, and the loop ended
Final               64,640 instances in the netlist, no withdrawn shape
Views               GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists,
                    SDC by mode, spare list (638), database and DEF,
                    memory set-up; each read back (manifest names
                    commit 9ddcf38)
Sign-off            SIGNOFF PASS
==================  ===================================================

Sign-off figures
----------------

==========================  ==============================  ==============
Figure                      Run 27                          Run 16 (1.1)
==========================  ==============================  ==============
Power, workload at TT       76.4 mW (clock network          75.6 mW
                            5.0 mW)
Setup, func SS / TT / FF    +4.0 / +210.6 / +261.7 ps       +3.4 / +198.8
                                                            / +249.3 ps
Hold, func SS / TT / FF     +18.2 / +14.1 / +4.5 ps         +22.8 / +14.8
                                                            / +5.2 ps
Shift setup, SS             +3,277 ps                       +3,425 ps
Clock skew (SS)             80.0 ps                         50.4 ps
Port register skew          15.1 ps at SS, 17.1 ps at FF    29.5 ps
Clock pin slew (TT)         37.6 ps                         46.5 ps
Static drop                 VDD 1.70% (11.9 mV), VSS 2.98%  VDD 1.41%,
                            (20.9 mV)                       VSS 2.59%
DRC                         0 judged markers (18,123 in     0 (17,980)
                            the stock rules)
Routing                     0 violations, 262,048 um of     0, 253,307 um
                            signal wire
Cell area                   8,832.8 um2                     n/a
Bench on the final netlist  all five runs pass from four    the same
                            starts; FIGURE block_cycles
                            2450, no underflow
Equivalence                 83 outputs, 6,937 registers     the same
                            and 912 macro inputs proved
                            equal to synthesis, spares
                            and clones in
Mutants                     29 of 30, control 19 of 20      the same
==========================  ==============================  ==============

Setup at TT and FF is the worst of register and output paths. Worst
paths::

    func SS setup +4.0 ps   sample_sync -> u_farrow.word_q[1][5]
    func SS hold  +18.2 ps  u_butterfly.result_v[16] -> u_butterfly.result_v[19] (scan in)
    func FF hold  +4.5 ps   u_noise.noise_u[17] -> u_rotator.delay_q_q[0][175] (scan in)
    drop VSS      2.98 %    20.9 mV at clkbuf_trunk2_clk_0 (22.356, 22.68)
    drop VDD      1.70 %    11.9 mV at clkbuf_trunk2_clk_4 (82.35, 12.69)

Margins
-------

Three margins are thin, and the chip team should know them:

* The static drop on VSS is 2.98% against 3%, at the same trunk buffer
  as run 21's 3.06%. The via stack rule moved it 3.97 um into its row,
  which took only 0.08 points off; the moved-buffer trial of run 21 read
  2.58% at 5.4 um. The via stack picture of the row end does not explain
  the whole of the drop there, and the cause is open.
* Hold at FF is +4.5 ps on a scan input, under the 5 ps that the ECO now
  aims for. The repair's own timing read that endpoint at 10.0 ps after
  each change, while the extracted timing read 4.5 ps, so the ECO's
  second round changed nothing and the loop ended with the endpoint as
  it was. Flat timing at chip level can read hold inside a block 4 to
  6 ps worse.
* Setup at SS is +4.0 ps, on the synchronized ``sync`` sample into the
  Farrow word register.

Clock tree
----------

``make clock-report CLOCK_STAGE=6_final`` on run 28's build (extracted, SS)
against release 1.1's final database (run 22's rebuild of commit 50c86b9):

==============================  ======================  ======================
Figure                          Release 1.1             Release 1.2 (run 28)
==============================  ======================  ======================
Insertion, mean                 248.0 ps                217.6 ps
Skew, all registers             50.4 ps (6,800)         73.4 ps (6,856)
Free leaves (BUFx12f)           n/a                     202.4 to 236.6 ps,
                                                        skew 34.1
Clone leaves (ICGx8DC)          n/a                     197.4 to 270.8 ps
Port registers from the mean    -12.8 to +11.9 ps (68)  -15.1 to +13.0 ps
                                                        (106)
Register levels                 7 to 9                  4
Buffers                         398 BUFx12 (and 2 as    13 BUFx24, 2 BUFx16f,
                                dummy loads)            92 BUFx12f, 14 BUFx12,
                                                        4 BUFx10; no dummy
Clock gates                     27                      213: 13 register
                                                        gates, 177 clones,
                                                        23 on the SRAM
                                                        branches
Clock pin slew, TT              46.5 ps                 37.6 ps
==============================  ======================  ======================

The plan's insertion target (220 ps) is met and its skew target (30 ps) is
not. At the clock tree stage the tree read 235.2 ps and 75.7 ps, and at
global route 241.8 ps and 79.4 ps, with the free leaves within 29.6 and
28.9 ps (placement and global-route parasitics; run 26, trial 3, had the
same placement and the same figures).

Release check
-------------

``signoff run signoff/elche_pni.toml --release`` on run 27's build::

    SIGNOFF PASS elche_pni: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run --record`` on the same build, from the working checkout,
wrote ``runs/signoff.csv``::

    SIGNOFF PASS elche_pni: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make check-withdrawn-final`` and the same script on the mapped netlist
ran on run 28's build, whose netlists equal run 27's: 10 x 128x64 and
4 x 256x32 each, no withdrawn shape.

Not run here: ``make views-bad`` and ``make power-split`` on this build.
