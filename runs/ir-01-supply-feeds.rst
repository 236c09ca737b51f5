Static drop 1: the modem's M8 feeds
====================================

The first drop analysis ran on the routed database of ``f938182`` with
``signoff run signoff/centaury_prs.toml --only power,ir``. The block is fed only where the
modem's M8 lines cross its M7 straps, at the heights that the integration notes give, each line
moved 2 um north. With a die height of 83.97 um, the VDD lines cross at y = 22.992 and 64.977 um
and the VSS lines at 26.992 and 68.977 um, on all 31 straps of each net. ``flow/supply_sources.py``
writes these points from the final DEF into ``[power]``. Power is the workload's at TT, 0.7 V,
with the fixed macro powers of the specification, so every figure here is an estimate.

::

    PASS  power        3 of 3 items passed, 499 s
    FAIL  ir           0 of 2 items passed, 684 s
            fail drop/VDD: 6.2696 % (at most 3), 43.9 mV at u_fft.g_stage[2].u_commutator_in.u_lane1_line.g_single.u_sram.g_32x46.u_macro (164.704, 9.648)
            fail drop/VSS: 7.5697 % (at most 3), 53 mV at u_fft.g_stage[2].u_commutator_in.u_lane1_line.g_single.u_sram.g_32x46.u_macro (164.704, 8.88)
    figures: power_mw=231.29

Cause
-----

The worst pins in ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` are the supply pins of the
two 32x46 register files of ``g_stage[2]``, then the 128x64 banks of the combine buffer. The
worst standard cells see 28.7 mV on VDD and 34.5 mV on VSS, in the west half near the long edges
and between the feed lines. Sign-off's own solver script ran again with the feeds and layer
resistances changed, to part the two causes:

=========================================  ============  ===========  ============  ===========
Case                                       VDD worst     VDD cells    VSS worst     VSS cells
=========================================  ============  ===========  ============  ===========
feeds as integrated                        43.9 mV       28.7 mV      53.0 mV       34.5 mV
every M7 strap fed along its length        27.8 mV       8.6 mV       24.0 mV       8.1 mV
M7 resistance halved                       36.7 mV       19.8 mV      42.9 mV       23.6 mV
M7 and M5 resistance halved                32.8 mV       18.9 mV
=========================================  ============  ===========  ============  ===========

The limit is 3%, 21 mV. Two things add up:

- Each strap is fed at two points about H/2 apart, so the M7 straps (0.544 um wide, 10.8 um
  pitch) carry each column's current for up to 22 um on VDD and 27 um on VSS. Fed along their
  whole length, the cells would see under 9 mV.
- The solver takes a macro's current in at one point of its M4 bars, which are 96 nm wide. At
  the 32x46 macro the current reaches the grid through one V4 and one M5 strap (0.12 um wide,
  5.4 um pitch) of its net. In ``ir/VDD.current.csv`` 8.7 mV falls along 1.1 um of M4 bar, 8.6 mV
  along the M5 strap and 6.8 mV on M6. The macros stay over the limit even with ideal M7 feeds.

Proposed fix
------------

The grid script (``flow/pdn.tcl``) needs both changes, and neither was made yet:

- a macro grid with M5 straps of its own at about 1 um pitch over every macro, so that each M4
  bar meets a via near every point, with M6 straps across them;
- twice the M7 copper, by width or by pitch, because halving the M7 resistance alone leaves VSS
  at 23.6 mV in the cells.

The change is checked in a separate flow build, followed by the same two sign-off groups.
