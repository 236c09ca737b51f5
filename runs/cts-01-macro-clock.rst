Clock tree 1: SRAM clock pins and clock slew
============================================

Runs ``flow-02`` and ``flow-03``, on ``aba6f3e``, the integrated RTL (70,699 cells, 13,073
registers at synthesis, the same netlist as ``flow-01``). ``flow-02`` added register copies by
load count after the clock tree, which left no register above 24 loads in the routed database.

The clock tree stage holds the SRAM clock pins out of the tree while it is built, because the
builder would otherwise give the macros a tree of their own, clocked well before the flops. In
``flow-02`` the pins then joined the leaf net of the nearest flops. Sign-off's clock check failed
on that::

    FAIL  clocks       8 of 10 items passed, 1064 s
            fail slew/func/TT: 85.348 ps (at most 60), u_back.u_accumulator.add_half[0]$_DFF_P__copy2/CLK; 634 of 13796 pins over

Every leaf net with a slow slew at the slow corner (90 to 121 ps) carried one or two macro clock
pins, and no other leaf net was over 56 ps. The macro pin and the wire to it loaded leaves that
were sized for about 40 flops. In ``flow-03`` each macro gets a leaf buffer of its own, of the
same cell as the nearest leaf buffer of its branch and fed from the same net, so it is clocked
with its neighbouring flops and loads no flop's leaf.

=======  ========  =========  ===  ==========  ==========  ============
Run      WNS (ps)  Hold (ps)  DRC  Area (um2)  Clock slew  Sign-off
=======  ========  =========  ===  ==========  ==========  ============
flow-02  +12.6     +7.2       0    19,109      85.3 ps     clocks fail
flow-03  +17.4     +7.3       0    19,086      27.4 ps     clocks pass
=======  ========  =========  ===  ==========  ==========  ============

Slack and hold are the flow's, on its own extraction. Sign-off on ``flow-03``
(``signoff run --only slack,electrical,clocks``) passed all three groups, with every mode at the
slow, typical and fast corners::

    PASS  electrical   13 of 13 items passed, 382 s
    PASS  slack        36 of 36 items passed, 385 s
    PASS  clocks       10 of 10 items passed, 1058 s
    figures: period_ns=0.709 setup_slack_ns=0.020457 hold_slack_ns=0.007195

Port registers lie within 10 ps of the mean clock arrival (the limit is 35 ps). Paths that touch
the macros rest on their typical-only views and are estimates. The other sign-off groups were not
run on this database.
