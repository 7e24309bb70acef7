Elche-PNI verification
======================

This page says how the block is verified: the testbench, its runs, and what
the mutant draws of the sign-off command show. The sign-off command itself
(``signoff``) judges the bench on the RTL and on both netlists, coverage,
mutants, equivalence, crossings, timing, layout and power; the project's
own checks are listed in the README.

Testbench
---------

The testbench ``tb/elche_pni_tb.sv`` plays vector files that the reference
model writes (``make vectors`` runs ``tests/cases/scenarios.py``) and compares
every output port at every edge of its clock. ``design.json`` names five
runs.

=============  ==============================================================
Run            What it covers
=============  ==============================================================
``workload``   Tables loaded over the ring at 50 MHz, then R = 10 at full
               input rate, with the block-cycle and underflow figures
``stream``     Gaps, sync, register changes while running, re-enable,
               underflow at R = 8, saturation
``ring``       Register and table accesses, forwarding, deferred mask
               accesses, table errors while enabled, a ramp across the
               matrix rounding
``resets``     Each reset alone and both, in mid-traffic and in each phase
               of a transfer
``rounding``   A mask found by search that puts one overlap sum of block 1
               one below a rounding step, then R = 10 until the Farrow has
               used that phase sample
=============  ==============================================================

The ``rounding`` run checks that the overlap tail is stored rounded down, as
the *Window and overlap-add* section of the interface specification defines
it. A tail rounded up differs only where the product wb × xr(n + 256) is odd,
and it changes a phase sample of the next block only when that sample's
overlap sum sits one below a multiple of 2\ :sup:`16`. For each n this
allows exactly one difference between xr(n + 256) of block 0 and xr(n) of
block 1. The smallest is 879, at n = 61 and n = 195, while the masks of the
``workload`` and ``stream`` runs keep every xr within ±150. The search
``tests/cases/rounding_search.py`` models the rounded-up tail on the
reference model, sets 26 bins of a Lorentzian mask with a full-scale peak so
that n = 61 meets its difference, and writes ``tests/cases/rounding_case.py``.
Before it writes the case, it generates the run with both tails and requires
that outputs differ (16 samples do). Run the search again if the model or
the twiddle table changes, because ``make vectors`` stops when the committed
mask no longer puts the sample on the step.

Mutants
-------

These figures come from ``signoff run signoff/elche_pni.toml --only
design,bench,coverage,mutants`` at commit c953572, which also gave 99.8% of
the RTL lines and 97.1% of its branches.

==============  ====================  ========================
Draw            All modules           Control logic
==============  ====================  ========================
Default         30 of 30 caught       19 of 20 caught
``--seed 2``    30 of 30 caught       20 of 20 caught
==============  ====================  ========================

Before the ``rounding`` run was added, the seed-2 draw left one survivor in
``pni_ola`` (29 of 30, from ``--only mutants --seed 2`` at commit 44955b1).
It adds one to ``late_product``, so the tail is rounded up, and the
``rounding`` run now catches it with 16 output mismatches. The survivor of the
default draw inverts the enable that captures the request address in
``pni_regs``, so the address register loads in every cycle except the
capture. The ring side loads the request word only when a transfer starts
and holds it while ``req`` is high, so every use reads the same address and
no legal ring traffic can show the change. It stays a survivor.
