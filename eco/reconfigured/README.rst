Release 1.3: the reconfigured flag in metal
===========================================

Release 1.3 adds the ``reconfigured`` bit of the report (word 0, bit 5) and carries it on
the spare cells of release 1.2's layout, in metal alone. ``rtl/`` holds the 1.3 RTL. The
layout flow builds the base from release 1.2's RTL, which is this checkout's with
``rtl.patch`` taken out again, and the metal-only ECO stage then adds the change on it.

=====================  =================================================================
File                   Contents
=====================  =================================================================
``rtl.patch``          the change from release 1.2's RTL to 1.3's (``git diff 6e85e29 -- rtl``)
``base_rtl.sha256``    sums of release 1.2's RTL files, checked before the base is synthesized
``base.sha256``        sums of release 1.2's GDS and DEF, checked before the stage starts
``registers.txt``      the registers whose next state the change alters or adds
=====================  =================================================================

``make base_check`` compares the rebuilt base with ``base.sha256``, and the stage runs the
same check first. The planted fault ``base_sum_wrong`` shows it failing on a wrong sum.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
     - Clock
   * - ``u_front.u_sequencer.configure_event``
     - the parser's decode of a context packet's beat 0 taken, a cycle late
     - free, new
   * - ``u_front.u_sequencer.flag_reset``
     - the sequencer's reset, a cycle late
     - free, new
   * - ``u_front.u_sequencer.reconfigured[0..7]``
     - 0 in ``flag_reset`` or while ``fresh`` is high, else set by ``configure_event`` for the
       TRP in ``context_trp`` (the parser's ``packet_trp``)
     - free, new
   * - ``u_back.u_detector.reconfigured``
     - 0 in reset, ``reconfigured[ro_trp]`` at ``ro_start``, else held
     - free, new
   * - ``u_back.u_egress.res_tdata[5]``
     - word 0 now carries the detector's flag in bit 5
     - free, changed

No register changes its clock or reset, and no clock gate is added.

Cost against the spares
-----------------------

Each version of the RTL was put through the stage before it was taken
(``runs/eco-02-reconfigured.rst``; the last row, with the same RTL and a better tap, is
``runs/eco-03-enable-tap.rst``). The worst setup slack is the stage's, with the flow's
extraction at SS, where the base reads +2.8 ps.

==========================================  =====  =====  =============  ===============================
RTL                                         Flops  Gates  Farthest load  Worst setup in the flow
==========================================  =====  =====  =============  ===============================
Flags decode the head of the stream         9      119    68.7 um        -93.1 ps, 12 gate levels
Events registered, then flags               14     107    54.4 um        -39.9 ps, head registers loaded
Flags take the per-TRP gate enables         18     52     31.5 um        +7.0 ps, sign-off +11.8 ps
One event, TRP from ``context_trp``         11     68     55.8 um        +4.7 ps, sign-off +12.4 ps
The same, tap joined at the driver's stub   11     68     55.8 um        +4.9 ps, sign-off +14.9 ps
==========================================  =====  =====  =============  ===============================

The last version takes 11 of the 210 free spare flops and 68 of the 1,260 free gates
(20 NAND2, 16 INV, 10 AOI21, 8 NOR2, 7 OAI21, 5 BUF, 2 AO22), all between x = 128 and
248 um, where 86 flops, 86 each of NAND2, NOR2 and INV and 41 of each other kind were free. The median farthest load
is 16.2 um. Two new registers take nets of the base as they are: ``configure_event`` the
parser's beat-0 decode (an x2 gate's net, which the eight clock gate enables share) and
``flag_reset`` the sequencer's reset. Taps on the eight per-TRP enables themselves, which
are x1 gates driving long nets, had cost their paths up to 19 ps. The result bit joins at
the data input of ``res_tdata[5]``'s hold multiplexer, as that net OR the detector's flag
with ``pending[0]``, so the path from ``res_tready`` keeps its gates and wires.
