Trial change for the metal-only ECO
===================================

The trial change fixes the detector's threshold factor. A factor of 0 gives a threshold of 0,
so every bin with any power lies above it, and a readout reports ``found`` with ``first`` at
offset 0, a first path made of noise. The fix reads a factor of 0 as 255 (15.94), the largest
factor, so that a context left at 0 cannot report a path out of noise while a strong path
still shows. It is carried through the metal-only ECO stage on the released layout by
``make eco_trial`` and is never released itself.

In the specification's terms, the TRP context's ``factor`` stays unsigned with 4 integer and
4 fraction bits, 0 is read as 255, and the detector's threshold is ``T = floor(F factor / 16)``
with a factor of 0 taken as 255.

=================  =====================================================================
File               Contents
=================  =====================================================================
``rtl.patch``      the detector loads 255 into ``factor`` when the readout's factor is 0
``model.patch``    ``detect`` takes a factor of 0 as 255
``signoff.patch``  sign-off judges the ECO's result, with ``[frozen]`` against the base
``gen_case.py``    writes ``tests/cases/eco_trial`` from the patched model
``registers.txt``  the registers whose next state changes, as synthesis names them
=================  =====================================================================

The patches were written against release 1.2. ``rtl.patch`` and ``signoff.patch`` were made
again for the 2.0 RTL and sign-off configuration with the change itself the same, and
``model.patch`` still applies as written. All three apply to releases 2.1 and 2.2 as they
stand, and the sign-off patch names its base by its place in ``build/flow/final`` instead of by
its release. ``make eco_trial`` ran on release 2.2's layout at ``b56f45d`` and on 2.1's at
``212317e``.

Running the trial
-----------------

``make eco_trial`` carries the change onto the routed layout in ``build/flow/final``, which
must be there already and is never rebuilt by it. Everything that it writes lies in
``build/eco_trial``:

- ``rtl/`` is a copy of ``rtl/`` with ``rtl.patch`` applied, and ``synth/`` holds its
  synthesis by the project's own synthesis script, as ``make synth`` runs it.
- ``eco/`` holds the metal-only stage's run on that netlist, with ``build/flow/final`` as the
  base and the registers of ``registers.txt``.
- ``centaury_prs.toml`` is the sign-off configuration with ``signoff.patch`` applied. Its
  ``[frozen]`` table compares the result with ``build/flow/final/centaury_prs.def`` and holds
  ports, pins, pin order, outline, base layers and the clock tree, with M5 to M9 and V4 to V9.
- ``signoff/`` holds sign-off's ``frozen``, ``equiv`` and ``routing`` on the result.

The model is not patched, because no simulation runs. On a shared machine the thread counts
can be held down, as in ``make eco_trial PNR_THREADS=4 SYNTH_THREADS=4``. The runs on the 2.2,
2.1 and 2.0 layouts are ``runs/eco-06-trial-2.2.rst``, ``runs/eco-05-trial-2.1.rst`` and
``runs/eco-04-trial-2.0.rst``, and the runs on 1.2 are ``runs/eco-01-trial.rst``.

Registers
---------

============================================  =================================  ============================================================
Register                                      Next state before                  Next state after
============================================  =================================  ============================================================
``u_back.u_detector.factor[0..7]$_DFFE_PP_``  ``ro_start ? ro_factor : factor``  ``ro_start ? (ro_factor == 0 ? 8'hff : ro_factor) : factor``
============================================  =================================  ============================================================

No register is added. The eight cones read 17 signals: ``ro_start``, the sequencer's eight
``ro_factor`` registers and the eight ``factor`` registers themselves. On the 1.2 layout the
new cones mapped whole took 49 gates and the patch that the stage built took 16
(``runs/eco-01-trial.rst``). On the 2.0 layout the patch takes 32 (``runs/eco-04-trial-2.0.rst``),
on the 2.1 layout 31 (``runs/eco-05-trial-2.1.rst``) and on the 2.2 layout 28
(``runs/eco-06-trial-2.2.rst``).

The case
--------

``tests/cases/eco_trial`` runs one NR TRP (comb 4, four symbols, 256 subcarriers) with a path
at offset 50 and factor 0, reads the same window at factor 255 and at factor 1, and then reads
a slot of noise alone at factor 0. ``gen_case.py`` checks that the readouts at 0 and at 255
are equal and that factor 1 is taken as it is, and stops on the unpatched model. Since
release 1.3 the update of the context before reports 1 and 2 sets their ``reconfigured``
flag, so that flag is left out of the comparison.

======  ==============  ================================  ================================
Report  Factor          Unpatched model                   Patched model
======  ==============  ================================  ================================
0       0               found, first 0, threshold 0       found, first 50, threshold 2,550
1       255             found, first 50, threshold 2,550  the same
2       1               found, first 0, threshold 10      the same
3       0, noise alone  found, first 0, threshold 0       not found, threshold 1,976
======  ==============  ================================  ================================

The bench allows 12 runs, so on release 1.2, in a copy of the project with both patches,
``+case=eco_trial`` took the place of ``+case=order +ready=toggle`` in ``design.json``. There
the unpatched RTL failed the new run alone, at its first report, and the patched RTL passed
every run. The patched RTL also passed the design's own 12 runs, and the patched model
rebuilt every earlier case byte for byte.

.. code-block:: text

   result word 0: expected 000f681c0054320e res_tlast 0, got 000f681c0054000e res_tlast 0
