Release 1.2
===========

``make release`` ran on a clean clone of ``6e85e29`` beside the lock, with ``build/`` empty,
and took 51 minutes. It rebuilt the layout of ``signoff-04`` with the same GDS and DEF
(sha256 ``eccaca26c1e5...`` and ``0a4d5dedc041...``) and ended in SIGNOFF PASS with the
release bars::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 47 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS centaury_prs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All 12 planted faults failed as planted, and every recorded figure lay within 2% of
``runs/signoff.csv``. The figures are those of ``signoff-04``: standard cells 36.08 mW,
setup +16.8 ps, hold +7.6 ps, mutants 29 of 30 and 20 of 20.

CI (``.ci/run``, ``make ci``) passed on a clean clone of the same commit with an empty HOME
in 18 min 28 s, while the release run went on beside it.
