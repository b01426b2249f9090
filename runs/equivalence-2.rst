Equivalence without unknown values
==================================

The reference that the equivalence job reads is written from the RTL, and its
findings named seven reads that could pass the end of an array, each one a
warning of the form::

   rtl/kvq_write_queue.sv:194: this read of data_high can pass the end of [4:0]:
   simulation gives x there, the netlist any value
   rtl/kvq_flush.sv:499: this read of rest can pass the end of [127:0]

The write queue has five entries and 3-bit pointers, and the flush's rest
register holds one slice while its index can name two. No run reaches those
codes, but the check could not know it, so CI's job let every such bit take any
value. The same reads hid a mutant from two-state simulation: with the rest
slice index inverted, Verilator read something that happened to be right
(mutant 28 of sign-off run 1), and only the four-state run saw the x.

Fix (commit 2e84005). The three spare pointer codes of the write queue read as
an empty entry, and the rest register is widened with zeros to every slice its
index can name. The queue also asserts that both pointers stay below five. The
ten bench runs pass in Verilator. Synthesis counts 42,733 cells against
42,132 before; the lanes, which the change does not touch, took most of the
difference.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - reads past an array's end in the reference's findings
     - 7
     - 0
   * - unknown values left in the reference
     - reads past the end, multiplexer defaults
     - multiplexer defaults in front of registers that do not load then
   * - setting of the job for unknown values
     - any value passes
     - the netlist must agree whatever the value is
   * - placed netlist against the RTL
     - equivalent, 22 s
     - equivalent, 9 s (a placement of commit 2e84005's RTL)

Not checked: the assertion on the pointers runs in the four-state simulator
only, since the Verilator bench is built without assertions.
