Sign-off 1: a tie net under a scan output's name
================================================

The first whole sign-off run (``signoff run signoff/centaury_prs.toml``) on the layout of
``c878f85`` passed every group that finished before it was stopped, with one failure::

    FAIL  structure    5 of 6 items passed, 99 s
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]

Synthesis had tied ``scan_out[0]`` low, as the RTL asks until the chains are stitched,
and shared that tie net with an unused data bit of a 64x64 register file. The net kept
the port's name. The stitching script moved the port to the end of chain 0 but left the
net, still called ``scan_out[0]`` and driven by its tie cell, so the written netlist
held a wire and a port of one name with two drivers. The layout itself was right: in the
database the port was on the chain's output buffer alone.

The stitching script now renames such a net (``scan_tie_0``) before it drops the tie
cells that serve nothing. The rebuilt layout has the same timing, +17.4 ps setup and
+7.3 ps hold in the flow, and no router violation.

The groups that finished in the first run:

=============  ======  =========================================
Group          Result  Figure
=============  ======  =========================================
placement      pass
grid, macros   pass
lvs            pass    metal and vias traced to the cells' pins
crossings      pass
electrical     pass
slack          pass    36 of 36 items
corners        pass
power          pass
coverage       pass
routing        pass
structure      fail    ``scan_out[0]``, fixed as above
=============  ======  =========================================

DRC, IR drop, gate-level simulation, equivalence, the RTL comparison and mutants had
not finished when the run was stopped for the rebuilt layout.
