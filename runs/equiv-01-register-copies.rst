Equivalence 1: the layout's register copies
===========================================

The final netlist of the flow was proved equal to the RTL on the routed database of ``f938182``
(13,796 registers, scan stitched, with scan_en held at 0 and the scan outputs taken off both
sides). The flow's last register copies (``flow/clone_registers.tcl``) are 723 copies of 376
sources, named ``NAME_copyN``. The copies that the RTL writes for fanout keep their RTL names and
pair by name. The runs that found the cause used the database before ``f938182``, which differs
only in the name of a tie net. The equivalence checker's own messages are in ``tools/logs/equiv-01.txt``.

Cause
-----

With the RTL against the final netlist in one job, registers left free and the synthesis stages
as hints, the checker gave no answer within 30 minutes. Against the synthesized netlist instead
it stopped after four minutes without a proof. It found every layout copy equal in behaviour to
its source, but proved no relation between the registers on that basis. From reset it reported
a difference at the write data of the accumulator banks. The copies of
``u_back.u_accumulator.port_hold`` have no reset and are clocked behind the clock gate, so a copy
that powers up unlike its source keeps that value until the gate first opens. The checker
compares the macros' inputs in every cycle, whether or not a write is enabled. With the copies
taken out of the netlist, the same jobs passed in seconds, so the copies alone stop the proof.

Fix
---

``make equiv`` now takes the copies out of the final netlist into a netlist of its own
(``single.v``, each copy's loads moved to its source) and runs two jobs:

- the RTL against ``single.v``, registers free and guided by the synthesis stages;
- the final netlist against ``single.v``, with every register of the final netlist mapped to its
  partner, a copy to its source.

The second job shows that every run of ``single.v`` is a run of the final netlist in which each
copy powers up like its source. ``single.v`` is only a step between two proofs and needs no
trust of its own.

=============================================  ============  ===========
Job                                            Result        Time
=============================================  ============  ===========
RTL against final netlist, one job             no answer     30 min
synthesized against final netlist              no proof      3 min 40 s
same, from reset                               difference    4 min
RTL against ``single.v``                       equal         57 s
final netlist against ``single.v``             equal         6 s
=============================================  ============  ===========

Open
----

A copy that powers up unlike its source, behind a clock gate that stays closed, is not covered
by the proof. Only sign-off's gate-level simulation from random start states exercises it. The two jobs
take about 70 seconds in all, with 8 threads.
