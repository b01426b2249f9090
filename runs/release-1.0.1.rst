Release 1.0.1: make release without the model's test packages
=============================================================

A clean checkout of release 1.0 on a machine that had only the installed
tools gave SIGNOFF FAIL with every figure equal to the README's: the planted
fault ``model_flat_below_normal`` runs the model's tests with pytest, which was
not installed, so its clean run failed and sign-off counted 8 of 9 faults.
``make signoff`` and ``make release`` now start with ``make requirements``. It
looks for the tools on the path, and installs the packages of
``model/requirements.txt`` that the interpreter lacks into a virtual
environment under ``build/python``, which the sign-off run and the own checks
then find first. Without a tool, or without a package index, it stops with a
plain message before the long run (both seen on this machine: a path without
the synthesis tool, and a package index on a closed port).

Release 1.0.1 is commit d5f0769, the same design as release 1.0 with that step.
``make release`` ran on a clean checkout of it, beside the lock, with pytest
removed from the machine's Python and an empty home folder. The first step
installed pytest 9.2.0 into ``build/python``; the run took 34.5 minutes.

::

   tools and Python packages present
   PASS  lock         2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS kvq: 31 passed; not applicable: frozen, antenna, levels
   10 passed, 0 failed

The layout is layout 6 again, and every figure equals release 1.0's (setup
+15.1 ps, hold +9.0 ps, power 89.0 mW, idle 12.1%, attention-only 22.6%,
utilization 52.8% by the script of that commit). The own checks ran with the
machine's Python, and none of them imports pytest.
