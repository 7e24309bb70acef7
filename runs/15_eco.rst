Run 15: the timing ECO on run 14's routed database
==================================================

Run 14's routing, DRC and LVS faults came from its timing ECO. This run
finds the cause, mends the ECO, and takes run 14's routed database from
before the ECO through the mended ECO, ``make final`` and a whole
``signoff run --record``, on 8 cores, with the ECO of commit 18b8007 (whose
log line that counts the nets to route was reworded after this run).

Cause
-----

``extract_parasitics`` strips the router's minimum-area patches from the
wires it reads, in memory. The ECO extracted its database to time it, and
after its reroute it extracted again and then saved the database. Written
out as DEF, run 14's routed database holds 104,512 patch rectangles; the same
database after ``extract_parasitics`` in one session holds 240, as does the
database that run 14's ECO saved. Without the patches, the stacked vias at
the cell pins leave M2 shapes under the minimum area, which is what sign-off
found::

    Min Area/M2 24,800, Corner Spacing/M3 2,673, Min Area/M3 934 ...
    V1.M2.EN.2 17,424, M3.S.6 785, M2.S.6 85, V1.S.3 5

It also explains why an earlier ECO that kept the untouched wires gave the
router hundreds of thousands of violations far from any change: their
patches were gone before it started.

The mend
--------

Each ECO round now extracts the database in a session of its own and only
writes the SPEF. The repair session reads that SPEF, repairs, legalizes
the new and resized cells, routes only the nets that changed, and saves the
database before it extracts again to time the result. The untouched nets
keep their wires and patches.

Result
------

==========================  ==============================================
Step                        Result
==========================  ==============================================
ECO round 1, func           2 hold misses at FF (-0.1 ps); 174 new or
                            resized cells; detailed route 453, 165, 164,
                            3, 2, 0 violations in 25 minutes
ECO round 1, after          setup +3.3 ps at SS, hold +5.2 ps at FF
ECO round 1, shift          nothing fails, database unchanged
ECO round 2, func, shift    nothing fails, database unchanged
Whole sign-off              every check passed but the four pending rows,
                            which now hide nothing
==========================  ==============================================

The verdict's last lines::

    FAIL  routing      6 of 7 items passed, 646 s
            fail pending/*: nothing fails under the pending row elche_pni:routing: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            note: 15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=75.6 period_ns=0.943 setup_slack_ns=0.00335 hold_slack_ns=0.005238 ...
    SIGNOFF FAIL elche_pni (not signed off): 24 passed; failed: routing, drc, lvs, record

DRC, LVS and the routing check passed their rules; lvs, drc and routing
failed only on their pending rows, and record because ``--record`` wrote
the figures in place of comparing them. ``runs/signoff.csv`` now holds this
run's figures, and the pending list is empty.

The ECO's failure demonstration
-------------------------------

``make eco-bad`` then passed end to end as a target on the same routed
database, in 51 minutes with a peak of 22 GB. With 6 ps more hold
uncertainty (``tests/cases/eco_hold_uncertainty.sdc``), 42 endpoints miss
hold at FF::

    eco: hold: before fast hold  worst    -6.1 ps, 42 failing endpoints
    eco: hold: 2065 new or resized cells
    eco: hold: 4098 nets to route
    eco: hold: after fast hold  worst     4.4 ps, 0 failing endpoints
    eco: hold: nothing fails at slow or fast, database unchanged
    eco-bad: PASS, the hold misses were mended and a second round found none

The detailed route went from 1,643 violations to 0 in 30 minutes. This
database was not taken on to a sign-off run.

What was not run
----------------

- ``make views`` and the own checks on this database; run 16 builds the
  same design from a fresh clone and runs them.
- The ECO's reroute of every net, the old way, was started beside it as a
  fall-back and stopped once this run routed clean.
