Run 10: whole sign-off from a fresh clone, one DRC rule open
============================================================

``make signoff FLOW_CORES=8`` in one go from a fresh clone of commit a8d782b
(grid E with five-cut SRAM stacks, the slew margin, the ECO stage), empty
HOME. 73 minutes from synthesis to the own checks.

Verdict: SIGNOFF FAIL, 27 checks passed; drc failed on one rule. Every other
check passed, the drop on both rails among them. The own checks passed: scan
shift through all 20 chains (23 of 23), the four-state run (28 of 28),
utilization 57.80% and SLVT 13.27%.

==================  ==================================================
Stage               Figures
==================  ==================================================
Global route        overflow 0; flow's own setup -1.1 ps, hold +5.0 ps
                    after the second repair
Detailed route      0 violations
ECO                 nothing failed in func or shift at slow or fast
                    (setup +14.7 ps, hold +0.8 ps); the database is
                    unchanged
Sign-off            setup +14.7 ps (func SS), hold +0.8 ps (func FF),
                    drop 2.82% (19.7 mV, VSS), power 103.2 mW,
                    port skew 34 ps, 62,462 cells
==================  ==================================================

The failing line::

    fail rule/M5.W.3: 327 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (173.96, 63.39) ...

Diagnosis and fix: a five-cut stack on an SRAM pin has M5 pads of
4 x 0.114 + 0.024 = 0.480 um, twenty times M5's minimum width of 24 nm. The
deck flags every M5 width of 48 to 480 nm in steps of 48 nm, and M7 widths
in steps of 64 nm. Four cuts give 0.366 um on M5 and 0.374 um on M7, clear of
both (commit 22a10fb). Run 11 builds it.

.. image:: images/10_route.png
   :width: 600
