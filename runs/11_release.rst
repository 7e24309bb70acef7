Run 11: release 1.0, SIGNOFF PASS
=================================

``make signoff FLOW_CORES=8`` in one go from a fresh clone of commit 22a10fb,
with an empty HOME, 67 minutes from synthesis to the own checks. This is the
release of version 1.0: the database, GDS and hand-off views of this run are
the ones chip integration takes.

Verdict: **SIGNOFF PASS**, 28 checks passed; not applicable: lock (a fresh
clone holds no locked copy to compare; ``signoff lock`` passes in the working
checkout), frozen, antenna (ASAP7 has no antenna rules), rebuilt (no
committed view), levels (one level), faults. The own checks passed: scan
shift through all 20 chains (23 of 23), the four-state run (28 of 28),
utilization 57.85%, SLVT 13.24%.

What was built and run
----------------------

==================  ===================================================
Stage               Result
==================  ===================================================
Synthesis           59,417 cells, 56,070 logic cells, no withdrawn
                    shape (``check-withdrawn``)
Global route        overflow 0; the flow's own setup -14.1 ps, hold
                    +9.7 ps after the second repair
Detailed route      0 violations
ECO                 nothing failed in func or shift at slow or fast
                    (setup +10.7 ps, hold +3.7 ps); database unchanged
Final               62,660 cells, no withdrawn shape
                    (``check-withdrawn-final``)
Views               GDS, LEF, Liberty at SS, TT and FF, SPEF, netlists,
                    SDC by mode, database and DEF, memory set-up; each
                    read back (manifest names commit 22a10fb)
Sign-off            SIGNOFF PASS
==================  ===================================================

Sign-off figures
----------------

==========================  ==================================
Figure                      Run 11
==========================  ==================================
Setup, func SS / TT / FF    +10.7 / +205.6 / +256.5 ps
Hold, func SS / TT / FF     +22.7 / +13.8 / +3.7 ps
Shift setup, SS             +3,321 ps
Clock insertion, skew       313.9 ps, 45.5 ps (SS)
Port register skew          27.8 ps
Static drop                 VDD 1.96% (13.7 mV), VSS 2.78% (19.5 mV)
Power, workload             103.2 mW (69.1 mW in the SRAMs)
DRC                         0 judged markers (18,050 in the stock rules)
Routing                     0 violations, 253,828 um of signal wire
Bench on the final netlist  all five runs pass; FIGURE block_cycles
                            2450 (workload, three random starts and
                            all ones)
==========================  ==================================

Worst paths::

    func SS setup +10.7 ps  u_butterfly.diff_real_q[0] -> u_butterfly.real_sine_q[0][18]
    func SS hold  +22.7 ps  u_rotator.valid_q[19] -> u_nco.slope_a_part_q[0][12]
    func FF setup +256.5 ps u_reset_sync.release_q[1] -> iq_out_i[10]
    func FF hold  +3.7 ps   u_ola.new_tail_q[4] -> u_obuf_tail.u_ram

Release check
-------------

``signoff run signoff/elche_pni.toml --release`` on this run's build, in
the fresh clone, ended::

    SIGNOFF PASS elche_pni: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Nothing is pending, so the release bars hold.

What was not run
----------------

- ``make eco-bad``, the ECO's bad-input demonstration, has not passed end
  to end as a target; its repair was shown by hand in two sessions (hold
  -5.7 ps on 11 endpoints to +5.6 ps). It needs an 80-minute, 21.6 GB
  detailed route and was not run beside this one.
- No second fresh-clone run of the release commit: this run is that run,
  and the records, README and documents that name it landed after it.
- No chip-level LVS or DRC with the views; the kit has no sign-off decks and
  no SRAM layout.

.. image:: images/11_route.png
   :width: 600

.. image:: images/11_drop_VDD.png
   :width: 445

.. image:: images/11_drop_VSS.png
   :width: 445

Drop maps, VDD above and VSS below: white is no drop, black 21 mV (3%).
