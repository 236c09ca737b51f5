Synthesis 1: cell count and the lane count
==========================================

The first synthesis of the integrated RTL (``b6379ad``, ``LANES = 2``) at 709 ps gave
these figures (``build/flow/synth/results.txt``)::

    cells 70699
    registers 13073
    area 16456.385

Registers are kept by name, so the copies that the RTL makes for fanout stay. The
transform is about 50,000 of these cells, with 7,500 registers and its eight complex
multipliers. The front end is about 17,000 and the back end about 6,300. After
scan, the clock tree, repair and the copies made by load count, the routed design of
run ``flow-01`` holds 81,207 logic cells, against the 82,000 planned.

One lane would take about 40% of the datapath off and halve the rate, which would
miss the sustained rate of one profile per 512 cycles and leave the placed count far
below 82,000. ``LANES = 2`` stays, the planned and largest accepted value, which
comes nearest to the planned size.
