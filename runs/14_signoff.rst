Run 14: release 1.1, make signoff from a fresh clone
====================================================

``make signoff FLOW_CORES=8`` in one go from a fresh clone of commit
d372669, with an empty HOME, 2 hours 20 minutes from synthesis to the own
checks, 30 minutes of it in the timing ECO's reroute. It is the first whole
build of release 1.1: gated SRAM clocks, six gated register groups, six
transform gates, and the tree of run 13's trial 9.

Verdict: **SIGNOFF FAIL**, 23 checks passed; failed: routing, drc, lvs,
goals and record; not applicable: lock, frozen, antenna, rebuilt, levels,
faults. The goals check failed only because the pending list still held
the power goal, which the run met. The record check failed because
``runs/signoff.csv`` holds run 09's figures.

The own checks passed on its final netlist: scan shift through all 20
chains (23 of 23), the four-state run (28 of 28), utilization 57.59% and
SLVT 11.94%.

Power
-----

The workload draws 75.6 mW at TT, against 103.2 mW in run 11 and the goal of
82 mW. ``make power-split POWER_BUILD=<run 14's build>`` splits it:

==========================================  ==========  ==========
Group                                       Run 11      Run 14
==========================================  ==========  ==========
SRAM macros, Liberty power (14)             41.9 mW     20.1 mW
SRAM power of the specification             27.2 mW     27.2 mW
Clock network                               9.0 mW      4.7 mW
Registers                                   12.2 mW     10.8 mW
Combinational logic                         12.8 mW     12.9 mW
Total                                       103.2 mW    75.6 mW
==========================================  ==========  ==========

The SRAMs save 21.8 mW, as the budget of *Elche-PNI implementation plan*
(Workload power) gave from run 12's duties: the transform banks draw 1.27 to
1.30 mW each, the mask 0.44 mW, the phase and tail buffers 0.26 and 0.39 mW,
the twiddle table 2.74 mW and each sine table 3.0 mW. The clock network
falls from 757 buffers and 583 dummy loads to 410 buffers, 27 gates and no
dummy load. The register file's 350 registers draw 5 uW against 465 uW,
the noise unit's 0.70 mW against 1.32 mW.

Figures
-------

==========================  ==============================
Figure                      Run 14
==========================  ==============================
Setup, func SS / TT / FF    +3.8 / +194.7 / +244.6 ps
Hold, func SS / TT / FF     +22.9 / +14.7 / +5.5 ps
Shift setup, SS             +3,425 ps
Clock insertion, skew (SS)  247.6 ps, 50.6 ps
Port register skew          29.7 ps
Clock pin slew              45.2 ps
Static drop                 2.59% (18.1 mV), worst rail
Utilization                 57.59%
Bench on the final netlist  all five runs pass, FIGURE
                            block_cycles 2450
Router violations           29,989
DRC                         18,299 markers, 17,929 in the
                            stock rules
==========================  ==============================

The netlists hold no withdrawn shape: ``scripts/check_withdrawn.py`` on the
mapped and the final netlist of this run, both 10 x 128x64 and 4 x 256x32.

The ECO and what failed
-----------------------

After detailed routing the flow's own timing found two hold misses at FF,
both of 0.1 ps::

    eco: func: before fast hold     -0.1 ps  u_butterfly.result_v[23]$_SDFF_PN1_/QN to u_xbuf_a.bank0.u_ram/wd_in[23]
    eco: func: 0 setup and 2 hold endpoints fail, repairing
    eco: func: 174 new or resized cells

The ECO legalized the new cells and routed every net again from the
incremental global route. Its router ended with no violation, and the next
round found nothing to mend (setup +3.8 ps at SS, hold +5.5 ps at FF). The
sign-off checks on its database then failed:

::

    FAIL  routing  rules/Min_Area/M2 fail 24800, Corner_Spacing/M3 2673, Min_Area/M3 934 ...
    FAIL  drc      rule/V1.M2.EN.2 fail 17424, M3.S.6 785, M2.S.6 85, V1.S.3 5; stock blocks have none
    FAIL  drc      gds/wires: 5 wires, vias or pins of the database are missing from the GDS
    FAIL  lvs      gds/wires: the same five

In release 1.0 the ECO changed nothing, so this was the first time a whole
sign-off judged a database that the ECO had routed again. The faults are
spread over the whole die, not near the 174 cells.

To place the fault, the routed database from before the ECO was taken
through ``make final`` in a copy of this run's build, and ``signoff run
--only routing,drc,lvs`` judged it::

    PASS  lvs          7 of 7 items passed, 112 s
    PASS  routing      6 of 6 items passed, 359 s
    PASS  drc          3 of 3 items passed, 393 s

So the route stage is clean, and the ECO's own reroute, in a session that
has already repaired and legalized, brings the faults although its router
reports none. The cause inside that session is not found yet. The routing,
drc and lvs items stand in ``signoff/pending``.

A whole ``signoff run`` on that pre-ECO database ended::

    FAIL  slack  hold/func/FF: -5.3e-05 ns (at least 0), u_butterfly.result_v[23]$_SDFF_PN1_/QN to u_xbuf_a.bank0.u_ram/wd_in[23]; 2 of 14466 endpoints miss
    SIGNOFF FAIL elche_pni (not signed off): 25 passed; failed: slack, goals, record

Its power is 75.56 mW and its setup slack +3.4 ps at SS. Apart from the
pending list and the recorded figures, it misses only the hold of two
endpoints at FF, by 0.05 ps, the two that the ECO mends. A route stage that
leaves a little more hold margin, or an ECO whose reroute is clean, would
close the release.

What was not run
----------------

- No release check and no second build of the same commit, since the run
  failed.
- ``make eco-bad`` (see the README).
- ``runs/signoff.csv`` was not recorded from this run.

.. image:: images/14_route.png
   :width: 600
