Trial 3: pins placed again after a first placement
==================================================

We placed the pins once more after a global placement that lets them float,
and kept the north pins off the edge above the window macros. In trial 2 the
pins were placed only at the floorplan, by a rough trial placement, and
``attn_rsp_data[157]`` landed above the K1 and V0 macros, far from its output
register. Its path missed by 65 ps, with three weak cells strung across the
window row.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - worst path
   * - trial 2
     - -96.7
     - -432.5
     - ``rst_n`` to ``kv_tready``
   * - trial 3
     - -95.3
     - -454.3
     - ``rst_n`` to ``kv_tready``

The output path is gone from the failing list in trial 3. The worst path in
both is an input-to-output path that the layout can't mend (see trial 4).
Both ran on the same copy of the RTL; the rows are in ``runs.csv``.
