Run 22: release 1.1 rebuilt from its commit
===========================================

``make signoff FLOW_CORES=6`` in one go from a fresh clone of commit
50c86b9 (release 1.1), with an empty HOME, on this machine's tools, run
beside runs 21 and 23 at a lower priority. It ended SIGNOFF PASS (28
passed; lock, frozen, antenna, rebuilt, levels and faults not applicable)
in 3 hours 4 minutes, and the own checks passed (scan shift 23 of 23,
four-state 28 of 28, utilization, SLVT).

Its figures equal run 16's, built at 8 threads:

=======================  ==============  ==============
Figure                   Run 16          Run 22
=======================  ==============  ==============
Power, workload at TT    75.6 mW         75.6 mW
Setup at SS              +3.35 ps        +3.35 ps
Hold, least              +5.24 ps        +5.24 ps
Cell area                8,576.4 um2     8,576.4 um2
Wire length              253,307 um      253,307 um
Port register skew       29.5 ps         29.5 ps
Static drop, worst rail  2.59%           2.59%
=======================  ==============  ==============

Release 1.1 therefore still builds from its commit. Release 1.0 was not
rebuilt in this session.
