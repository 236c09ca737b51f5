Sign-off 3: the release 1.1 layout
==================================

Three whole runs of ``signoff run --record`` decided the 1.1 layout. Each rebuilt nothing
that was up to date and ran every check.

``a10`` (``bf3d9ee``) failed two checks. The RTL check could not map the ring words, ingress
entries, profile counts and drain descriptors, which it read as memories because each
element is written under its own gated clock::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

They became packed arrays, with the same registers (``9cf27fc``). The Vt report's bad input
no longer pushed SLVT past 35%, because 12,000 swaps from 8% SLVT reach only 23%::

    fail vt_slvt_swap: the command exited with 0 and did not print 'over the cap of 35%'

It now swaps 30,000 cells. ``a11`` (``9cf27fc``) then failed only the release goal on setup::

    fail setup_slack_ns: 0.013989 (at least 0.014)

The worst path ran from ``u_twiddle0``'s result register into the first column of stage 1,
0.8 ps above the flow's own extraction of it. The ECO round's setup repair now keeps 20 ps
in hand in the functional mode (``aec3f31``), which took the flow's worst func-mode path
from +13.2 to +14.6 ps and the next run to SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 938 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 15 s
    SIGNOFF PASS centaury_prs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=========================  =============  =============  =============
Figure                     1.0            a11            1.1 (aec3f31)
=========================  =============  =============  =============
Setup, SS                  +14.0 ps       +13.99 ps      +17.3 ps
Hold, FF                   +6.6 ps        +9.4 ps        +9.5 ps
Power                      230.27 mW      221.85 mW      222.58 mW
Standard cells             44.71 mW       36.29 mW       37.02 mW
Placed cells               79,833         85,219         87,884
Cell area                  11,907 um2     12,315 um2     12,573 um2
Port skew, SS              10.2 ps        -              9.6 ps
IR drop, VDD / VSS         2.52 / 2.46%   -              2.53 / 2.46%
Mutants                    28/30, 20/20   -              28/30, 20/20
=========================  =============  =============  =============

The repair cost 0.73 mW and 2,665 placed cells against ``a11``, and SLVT rose from 10.2% to
12.3% of logic cells. The standard cells stay 17% under 1.0.

Mutant 31 of this draw survived (bit 7 of a profile count stuck at 0 on its increment) and
was not analysed before the release. Mutant 15 survived as before. The branch coverage of
99.4% misses two ``else`` branches of the gated profile counter, which its gate never opens
for.

The DRC of the default draw passed with 60 windows. Further draws are in ``release-1.1``.
