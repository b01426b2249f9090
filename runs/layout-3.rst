Layout 3: P2 moved off P1, the first whole sign-off run
=======================================================

The whole flow ran from one ``make gds views picture-routed`` on the working
tree that was then committed as 7af2ab5, with the layout tool at four threads
and the router and ECO at eight. Against layout 2 it has ``rst_n`` on the north
edge (placed setup went from -69.9 ps to +9.5 ps), the staging macro P2 one
placement step east, and the ECO's root trim written as a loop. Paths through
the SRAMs rest on their typical-only views, so every slack here is an
estimate.

Results of the flow
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - routing
     - after the ECO
   * - setup WNS / TNS, slow corner
     - +9.5 ps / 0
     - +0.5 ps / 0
     - +0.2 ps / 0
   * - setup WNS, fast corner
     -
     - +56.9 ps
     - +56.9 ps
   * - hold WNS, slow / fast (the flow's timer, no pessimism removal)
     - +21.0 ps (ideal clocks)
     - -6.9 ps / -9.7 ps
     - -6.9 ps / -6.8 ps, one end: ``attn_req_ready``
   * - global route overflow
     -
     - 0
     -
   * - detailed route violations
     -
     - 0
     - 0
   * - cell area
     - 27,117 um2
     -
     - 27,595 um2

The router's one violation of layouts 1 and 2, in the 20 nm gap between P1
and P2, is gone. The hold miss that the flow reports is the port-to-port path
from ``rst_n`` to ``attn_req_ready``: the flow's timer applies the early and
late derates to the whole clock path of the budget's reference register
without removing the common part, which costs about 100 ps on this path, and
hold repair stopped because the path has 7 ps of setup slack. Sign-off's
``slack`` check, which times each corner in a session of its own, passed all
36 items on this layout (worst setup 12.0 ps, worst hold 9.4 ps).

The whole sign-off run
----------------------

``signoff run signoff/kvq.toml`` (build/signoff/full1, twelve jobs, 683 s):
25 checks passed. Failed:

- ``parasitics``: 4 of 55,549 loaded nets had no or partial parasitics, the
  three staging SRAMs' clock buffer nets and the tree net that feeds them;
- ``power`` and ``ir``: stopped on the instance
  ``u_page_writer.u_staging.g_macro\[2\].u_sram.u_macro_clock_buffer``;
- ``record``: runs/signoff.csv had no row yet.

Cause: the clock tree script named the SRAM clock buffers from the SRAM's name
with its escapes taken out, so ``g_macro[0]`` stood with bare brackets where
every other object under that generate block is ``g_macro\[0\]``. Read flat,
the bare form is a bus bit. Change: the buffers and nets keep the escaped name
(c66a6c5), layout 4.

The own checks on this layout (scripts/own_checks.sh) passed except power:
idle was 15.5% and attention-only 39.7% of full load, each over the whole bench
run. The workload run's average includes reset, set-up, the drain and a
single-read latency phase, and the attention-only run includes one group's
ingest and flush before its reads; neither is the load that the requirement
names. The runs now print the window of their steady load, and the check
judges there (66bb7af): on the same netlist, idle 12.2% and attention-only
22.4%.
