Placement 5: macros facing their logic, and the floorplan check
================================================================

Run ``place-05``, on the netlist of the RTL as it then stood (69,832 cells, 12,886 registers).
``flow/check_floorplan.tcl`` counts, for each macro, the cells that its signal pins join on
either side of its centre, and fails a macro whose pins face the smaller side.

``place-02`` used facing pairs in the combine buffer. The check failed banks 2 of both halves:
their pins faced east, but half of their cells lay west. The bank muxes serve all four banks of a
half, so the logic sits in the middle of the share. The two western banks now face east and the
two eastern ones west. ``place-04`` then failed accumulator bank 0 for the same reason, so the
accumulator banks face inwards too: the northern banks face the room above the second bank, the
southern ones the room below the third.

The first version of the check compared the mean x of these cells with the centre, which one
far group of cells could swing. It now compares counts. It also followed only the first branch
of a scan hop, so it had reported all 16 chains broken after repairs put buffers into hops.

=========  ========  =========  ==========  ========================
Run        WNS (ps)  TNS (ps)   Area (um2)  check
=========  ========  =========  ==========  ========================
place-04   +13.7     0.0        18,046      12 passed, 1 failed
place-05   +29.2     0.0        18,195      13 passed, 0 failed
=========  ========  =========  ==========  ========================

A bad input must fail the check. ``tests/cases/pin_on_north.tcl`` moves ``re_tvalid`` to the
north edge of the placed database before the checks run::

    $ make flow_check CHECK_CASE=tests/cases/pin_on_north.tcl
    FAIL pin_sides              off their edge (RE, clock, reset and scan west, results east): re_tvalid
    12 passed, 1 failed
    (exit 1)
