DRC on more windows of the layout-4 GDS
=======================================

Sign-off's DRC deck checks a fifth of the die's 10 um windows in a run (112 of
558 here), drawn by a seed. On the GDS of layout 4 (commit f7aa4d2; the same
file again from ``make signoff`` on e24621b), ``signoff run signoff/kvq.toml
--only drc --seed N`` ran once for each of the seeds 2 to 7, each with its own
output folder, besides the default draw of the whole runs.

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - judged violations
     - markers in the rules that stock blocks break too
   * - default (sign-off runs 1 and 2)
     - pass
     - 0
     - 57,215
   * - 2
     - pass
     - 0
     - 56,442
   * - 3
     - pass
     - 0
     - 58,679
   * - 4
     - pass
     - 0
     - 57,724
   * - 5
     - pass
     - 0
     - 57,869
   * - 6
     - pass
     - 0
     - 59,240 (in 12 rules)
   * - 7
     - pass
     - 0
     - 57,292

The run does not list which windows it drew, so how many of the 558 the seven
draws reached together is not known; with independent draws of a fifth it
would be about 79%. The rest of the die has not been checked by the deck.
