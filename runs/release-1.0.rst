Release 1.0: the release run
============================

The release run is ``make release`` on commit ``36d8232``, started in a clean clone with
``build/`` empty. Make rebuilt the layout from synthesis, ran the equivalence check, the
layout reports, the four-state and random-start reset checks and the scan shift
simulation, which all passed, and then ``signoff run --release``. It took 59 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2619 s
    PASS  faults       11 of 11 items passed, 45 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS centaury_prs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The GDS and DEF that the flow rebuilt have the same SHA-256 sums as those signed off in
``signoff-02``, so the layout did not change and ``runs/signoff.csv`` still holds, as the
``record`` check confirms. Every figure equals that run's:

===============================  ===============
Figure                           ``release-1.0``
===============================  ===============
Setup, func, SS                  +14.0 ps
Hold, FF (func and shift)        +6.6 ps
Setup, shift, SS                 +5.65 ns
Port-register skew, SS           10.2 ps (at most 35.45)
Static drop VDD / VSS            2.52% / 2.46%
Power on the workload            230.3 mW
Coverage, lines / branches       100% / 99.7%
Mutants                          28 of 30, 20 of 20
Planted faults                   11 of 11 failed as planted
===============================  ===============

At a release the mutants are judged by the design's own bench alone, and the same two
survive (15 and 21, ``tb/README.rst``). Each planted fault turned a passing own check into a
failing one::

    clock_gate_test_enable     the command exited with 2 and printed 'gated clock rose'
    scan_shift_swapped_links   the command exited with 2 and printed 'SCAN_CHAINS FAIL'
    latency_extra_stage        the command exited with 2 and printed "the model's FIXED_LATENCY is 32"
    flow_gate_open_net         the command exited with 2 and printed 'FAIL     routing'

Rehearsal
---------

A first ``make release`` on ``75322ae``, in a clone beside no locked limits, passed every
check but ``faults`` (8 of 11) and found ``lock`` not applicable. Make exports
``FLOW_BUILD`` and ``REPORT_DIR``, and the own checks in sign-off's copies took them from
the environment. They read the clone's build in place of the copy's, so the floorplan and
scan faults passed, and the database cases edited the clone's final database, after which the
clean Vt report failed::

    fail floorplan_pin_on_north: the command exited with 0 and did not print 'FAIL pin_sides'
    fail scan_shift_swapped_links: the command exited with 0 and did not print 'SCAN_CHAINS FAIL'
    error vt_slvt_swap: the command fails without the fault

``36d8232`` sets the exported paths from the makefiles' own location. With those variables
set to wrong paths in the environment, all eleven faults then failed as planted and passed
clean, and the release run above passed.

DRC windows
-----------

The kit's deck runs on 60 of the die's 297 windows of 10 um, drawn by sign-off. On the same
layout the ``drc`` group also ran with ``--seed 2`` and ``--seed 3``, each in a folder of its
own. Both passed, with no marker outside the rules that stock blocks break too (43,008 and
41,009 such markers, not judged)::

    PASS  drc          3 of 3 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 1288 s

The windows are given as column/row of the window's centre in steps of 10 um from the die's
south-west corner, read from the clip that each window's GDS holds. The deck's own grid is
offset from the project's grid, so two windows of a draw can fall on one index. Read so, the three draws
cover about 134 distinct windows, and no whole-die DRC was run.

Default draw (``signoff-02`` and this run)::

    0/2, 0/5, 0/7, 1/4, 1/5, 1/6, 1/7, 3/1, 4/1, 4/2, 5/3, 5/4, 5/5, 5/6, 5/7, 7/2, 7/4,
    9/4, 13/0, 13/3, 13/4, 13/5, 13/7, 14/3, 14/5, 16/5, 17/5, 17/6, 18/0, 18/7, 19/0,
    19/2, 19/4, 19/7, 20/4, 20/5, 20/6, 21/1, 21/3, 21/5, 21/6, 21/7, 22/2, 24/0, 24/2,
    24/3, 24/4, 24/5, 26/3, 27/0, 27/3, 28/3, 30/5, 30/7, 31/1, 31/2, 31/4, 32/3, 32/5,
    32/7

``--seed 2``::

    0/1, 1/2, 1/6, 2/3, 4/2, 5/4, 5/5, 6/1, 6/2, 9/4, 10/6, 11/2, 11/5, 11/6, 11/7,
    12/5, 13/2, 14/4, 14/5, 15/0, 15/2, 15/6, 16/3, 16/5, 16/6, 17/0, 17/3, 17/7, 18/1,
    18/3, 18/4, 18/6, 19/5, 20/0, 20/2, 20/3, 20/4, 21/1, 21/5, 21/7, 22/0, 22/1, 22/2,
    22/5, 23/1, 23/2, 23/3, 24/7, 25/5, 25/7, 26/5, 26/6, 27/3, 28/0, 29/4, 30/5, 30/7,
    32/1

``--seed 3``::

    0/0, 0/2, 0/3, 1/4, 1/6, 2/0, 2/7, 3/4, 4/4, 5/1, 5/3, 5/4, 5/6, 6/1, 7/4, 8/4, 9/5,
    10/2, 12/5, 13/0, 13/1, 13/7, 15/2, 15/3, 16/2, 16/4, 16/5, 16/6, 17/0, 17/2, 17/7,
    18/0, 18/2, 19/0, 19/1, 19/4, 19/7, 20/1, 21/2, 21/4, 21/6, 22/6, 23/0, 23/1, 23/2,
    23/3, 26/7, 27/0, 27/3, 28/2, 28/5, 28/7, 29/6, 29/7, 30/3, 30/6, 31/2, 31/3

Not run at the release: a whole-die DRC, DRC and LVS with real SRAM layouts (the kit has
none), and the hand-off views in the modem's top level (``runs/views-02-read-back.rst`` reads
them in a small top of the project's).
