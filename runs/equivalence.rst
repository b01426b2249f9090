Equivalence of the placed netlist
=================================

The first jobs, written as the synthesis tool's reference help shows, gave no
answer on the whole design. Without a named reset the search found no relation
between the registers in 22 minutes. With both resets named it ran out of its
budget after 30 to 43 minutes, with or without registers chosen after the
reset, on the synthesized netlist as on the placed one. Pairing registers one
to one failed on 555 registers of the reference that hold arrays and have
made-up names.

We then checked each unit alone. Ingest, statistics, flush, lane, page writer,
registers and the attention and flush ports proved in 3 to 13 s. The write
queue gave no answer, and the reference's findings named why: reads past the
end of five-entry arrays in ``kvq_write_queue.sv`` (lines 160, 178, 189 and
194), where simulation gives x and the netlist any value. A further such read
is in ``kvq_flush.sv``. With those unknown values allowed to take any value, the write queue proved
in 4 s, and the whole placed netlist in 22 s.

The ``equivalence`` target now takes that setting only when the findings name
unknown values, and prints them. The claim is then weaker in just those bits:
where the RTL reads past an array's end, any value passes. To see that the job
is not empty, ``equivalence-bad`` inverts the driver of ``irq`` in a copy of the
netlist; the job answered not equivalent (exit 1) in 1.6 minutes. An earlier
hand test, an AND gate inside the flush turned into an OR, answered the same
in 2.9 minutes.
