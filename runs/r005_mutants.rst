R005: coverage and mutants
==========================

Commit 8971ece, ``signoff run signoff/vfa_top.toml --only coverage,mutants``
(7 minutes). Coverage passed (lines and branches at least 90%; 18 points in
code that constants switch off are not counted). Mutants passed the bars with
five survivors:

====== ======= ====================================================================
number draw    mutant
====== ======= ====================================================================
13     all     rtl/vfa_decode.sv:48, a constant bit of the illegal op's format
21     all     rtl/vfa_cvt_element.sv:163, a constant of the convert's leading-zero count
90     control rtl/vfa_tile_decode.sv:93, container size stuck, tile 2
100    control the same, tile 7
108    control rtl/vfa_ahb.sv:119, the CTRL handshake start stuck at 1
====== ======= ====================================================================

A survivor is answered with a better test, never with a change of the design;
the tests that followed this run are recorded with the next mutant run.

Follow-up at commit after 8971ece (``signoff run signoff/vfa_top.toml --only
bench,mutants``, same draw): survivors 21 and 108 are caught, by new special
vectors with every leading-zero count in every lane (``test=special``) and by
the new run ``test=ctrl_write``. Survivors 13, 90 and 100 remain. Each was
applied by hand to a copy of the RTL, and every run still passed. By reading
the RTL none of them can change an output: 13 changes only the format field of
an illegal operation, which reaches the tiles with no active element, and 90 and
100 change the container size of narrowing converts only in predicate bits that
the convert unit never reads and in upper halves that are zero anyway. This is
an argument, not a proof: sign-off's own proof ran out of time on them.
