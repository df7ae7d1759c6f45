part_real18: four partition cells moved off the router's V0 patches
====================================================================

part_real17's layout up to its first routed ECO round (``eco.def`` the same
byte for byte), with the second round's cell moves changed (commit
``89504e2``, taken back by ``4ebc12d``): the four cells under the six V0.M1.AUX.3 markers that the
top's sign-off run found inside partition copies (``runs/signoff_top9.rst``)
move by one site, and part_real16's two stale names are gone::

    eco: _109728_ moved by 1 sites
    eco: _119231_ moved by 1 sites
    eco: _109126_ moved by 1 sites
    eco: _108475_ moved by 1 sites
    eco: 30 nets changed by repair, 0 beside them, 0 nets with router violations
    eco: route round 0 leaves 0 violations

The second round, finishing, views and GDS took under two minutes.

===============  ==========  ==========
Figure           part_real17 part_real18
===============  ==========  ==========
Cells            95,662      95,662
Setup, routed    +8.3 ps     +8.4 ps
Hold, routed     +11.7 ps    +11.7 ps
SLVT             19.9%       19.9%
Clock tree       236.8 to 277.0 ps, skew 40.2 ps (both)
Router DRC       0           0
===============  ==========  ==========

The LEF is unchanged, but all three timing views differ from part_real17's
in their table indices and values (about 17,600 lines of the slow view), so
the top's floorplan stamp changed and the top was laid out again from its
floorplan (top_real26). The view writer gave the same slow view twice from
part_real18's database, so the change comes from the layout.

top_real26 did not close its first routed ECO round and was stopped, so
the move list was taken back: make builds part_real17 again, and the six
markers stay open. part_real18's sign-off run was started and stopped with
the top's run, before its DRC; it decides nothing.

Later
-----

The moves came back (commit ``387d026``) once the top's pins were placed
clear of the supply stacks (``runs/top_real28.rst``): part_real18 is the
present partition, and signoff_part8 judged it (``runs/signoff_part8.rst``).
