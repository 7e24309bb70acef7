Run 16: release 1.1, SIGNOFF PASS
=================================

``make signoff FLOW_CORES=8`` in one go from a fresh clone of commit
50c86b9, with an empty HOME, 2 hours 14 minutes from synthesis to the own
checks on a machine shared with other runs. This is the release of version
1.1: the database, GDS and hand-off views of this run are the ones chip
integration takes.

Verdict: **SIGNOFF PASS**, 28 checks passed; not applicable: lock (a fresh
clone holds no locked copy to compare; ``signoff lock`` passes in the working
checkout), frozen, antenna (ASAP7 has no antenna rules), rebuilt (no
committed view), levels (one level), faults. The power goal is met and
nothing is pending. The own checks passed on its final netlist: scan shift
through all 20 chains (23 of 23), the four-state run (28 of 28),
utilization 57.59%, SLVT 11.94%.

What was built and run
----------------------

==================  ===================================================
Stage               Result
==================  ===================================================
Synthesis           60,539 cells, 56,868 logic cells; no withdrawn
                    shape in the mapped netlist (10 x 128x64,
                    4 x 256x32)
Global route        overflow 0; the flow's own setup -6.9 ps, hold
                    +9.2 ps after the second repair
Detailed route      0 violations
ECO                 func: 2 hold misses at FF (-0.1 ps) mended, 174
                    new or resized cells, 341 nets routed again, 0
                    violations; then setup +3.3 ps, hold +5.2 ps. Shift
                    and the second round: nothing fails
Final               62,881 instances, no withdrawn shape
Views               GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists,
                    SDC by mode, database and DEF, memory set-up; each
                    read back (manifest names commit 50c86b9)
Sign-off            SIGNOFF PASS
==================  ===================================================

Sign-off figures
----------------

==========================  ==============================  ==============
Figure                      Run 16                          Run 11 (1.0)
==========================  ==============================  ==============
Power, workload at TT       75.6 mW                         103.2 mW
Setup, func SS / TT / FF    +3.4 / +198.8 / +249.3 ps       +10.7 / +205.6
                                                            / +256.5 ps
Hold, func SS / TT / FF     +22.8 / +14.8 / +5.2 ps         +22.7 / +13.8
                                                            / +3.7 ps
Shift setup, SS             +3,425 ps                       +3,321 ps
Clock insertion, skew (SS)  248.0 ps, 50.4 ps               313.9 ps,
                                                            45.5 ps
Port register skew          29.5 ps                         27.8 ps
Clock pin slew (TT)         46.5 ps                         28.8 ps
Static drop                 VDD 1.41% (9.9 mV), VSS 2.59%   VDD 1.96%,
                            (18.1 mV)                       VSS 2.78%
DRC                         0 judged markers (17,980 in     0 (18,050)
                            the stock rules)
Routing                     0 violations, 253,307 um of     0, 253,828 um
                            signal wire
Bench on the final netlist  all five runs pass from four    the same
                            starts; FIGURE block_cycles
                            2450, no underflow
Mutants                     29 of 30, control 19 of 20      not compared
==========================  ==============================  ==============

Setup at TT and FF is the worst of register and output paths. Worst
paths::

    func SS setup +3.4 ps   u_butterfly.diff_real_q[5] -> u_butterfly.real_cosine_q[0][19]
    func SS hold  +22.8 ps  u_noise.staging_q[13] -> u_rotator.delay_i_q[0][110] (scan in)
    func FF hold  +5.2 ps   u_ola.early_low_sum_q[6] -> u_xbuf_b.read_data_u[3] (scan in)

Power by group
--------------

``make power-split POWER_BUILD=<run 16's build>``::

    SRAM macros and specification       47.299  (Liberty 20.099, specification 27.200)
    clock network                        4.679
    registers                           10.758
    combinational and fill              12.864
    total                               75.600  equals sign-off's 75.600 mW

The figures equal run 14's to 0.1 mW: the ECO's 174 cells change no group.
Against run 11, the SRAMs' Liberty power falls from 41.9 to 20.1 mW, the
clock network from 9.0 to 4.7 mW and the registers from 12.2 to 10.8 mW.

Release check
-------------

``signoff run signoff/elche_pni.toml --release`` on this run's build, in
the fresh clone, ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS elche_pni: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Nothing is pending, so the release bars hold. Every recorded figure lies
within 2% of ``runs/signoff.csv``, which run 15 wrote: run 16 reproduces
run 15's figures exactly, as both route the same design on 8 threads.

Second build: run 17
--------------------

``make signoff FLOW_CORES=8`` from a second fresh clone of commit 50c86b9,
with an empty HOME, started 40 minutes after run 16 on the same machine
and took 2 hours 22 minutes. It ended::

    figures: bench_block_cycles=2450 bench_underflows=0 synth_cells=60539 die_area_um2=24749 core_area_um2=23797 cell_area_um2=8576.4 wire_length_um=2.5331e+05 power_mw=75.6 period_ns=0.943 setup_slack_ns=0.00335 hold_slack_ns=0.005238 ...
    SIGNOFF PASS elche_pni: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

All 94 figures of its report equal run 16's, its final netlist and DEF are
the same files byte for byte, its views give the same port figures, and the
own checks passed (23 of 23, 28 of 28, 57.59%, 11.94%). The figures of the
README hold for a fresh build of the release commit.

What was not run
----------------

- ``make eco-bad`` ran end to end on run 14's routed database in run 15,
  not on this build.
- The clock tree targets of the plan (220 ps, 30 ps) are not met; they are
  the plan's, not the specification's (see *Elche-PNI implementation
  plan*, Release 1.1 tree).

.. image:: images/16_route.png
   :width: 600
