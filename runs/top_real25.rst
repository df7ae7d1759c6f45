top_real25: the top's last ECO round moves a detouring port cell
=================================================================

top_real24's layout up to its routed stage, with one step added to the
second routed ECO round (``flow/top/port_detours.tcl``, commit
``2f22b8f``). make reran the three ECO rounds and the finishing stage; the
first two rounds and the second round's repair reproduced top_real24's
figures. A rebuild at commit ``bae2ac7``, whose only flow change is a
comment, wrote the same ``final.def`` byte for byte.

Why
---

top_real24 failed sign-off's slew check on one pin, ``load_slew23379/A``,
the one load of ``fab_in_data[68]`` (468 ps at SS against 320). Every input
pin lies on the south edge, and its wire runs about 196 um on M7 over
u_part1 to a cell in the spine. The M7 column above this pin was taken by
``fab_in_data[58]``'s wire, so the route went up a column 45 um to the west
and came back along the channel over M2 to M6 to a cell placed above the
pin. The round's slew step had also taken the inputs' spaced rule off the
net, so that it could turn beside the power stacks' M7 pads.

Trials
------

Each trial started from top_real24's second round and routed only the nets
named.

=================  ===========================================  ==========  ==========
Trial              Change                                       Round's     Open
                                                                extraction  extractor
=================  ===========================================  ==========  ==========
top_real24         none                                         398.5 ps    468.0 ps
(reroute)          ``fab_in_data[68]`` and ``[58]`` routed      395.6 ps
                   again
(cell up)          the cell 1.9 or 3.0 um higher                394.7 and
                                                                398.1 ps
top_trial25a       the cell moved 44.6 um west onto the         275.7 ps    343.2 ps
                   wire's M7 column
top_trial25b       the same, with the spaced rule again         191.0 ps    202.9 ps
=================  ===========================================  ==========  ==========

The open extractor column is the open tools' extraction of the DEF with the
kit's rules and cut resistances, timed by the router's timer. On
top_real24's and top_trial25a's layouts it gave the same figures as the
sign-off runs (468.0 and 343.2 ps). The round's own extraction has the same
total resistance and capacitance for this net (3.73 and 3.74 kOhm, 41.5 and
42.2 fF) but reads 67 ps less on top_trial25a. With the spaced rule the
two readings come within 12 ps, so the gap lies in the coupling to the
neighbouring wires, as far as these trials show; it was not traced
further.

The new step, after the round's extraction, moves the one load of each
input port over the slew floor (90% of the limit) to the x of the M7
column that carries most of the net's global route, gives the net the
spaced rule back, routes the touched nets again and extracts anew::

    eco: fab_in_data[68] at 398.5 ps, load_slew23379 moves -44.6 um to its wire's M7 column
    eco: port route round 0 leaves 0 violations
    eco: load_slew23379/A now at 191.0 ps

Stage figures
-------------

==========  ======  ========  ========  =======  ======  =========
Stage       Cells   Setup ps  Margin    Hold ps  SLVT    Router
==========  ======  ========  ========  =======  ======  =========
ECO 1       51,816  -11.3     0         +0.1     33.5%   0
ECO shift   52,546  +232.1    0         +13.1    33.0%   0
ECO 2       52,550  +2.1      0, met    +13.1    30.0%   0
final       52,550  +2.1                +13.1    30.0%
==========  ======  ========  ========  =======  ======  =========

Synthesis, placement, clock tree and routing are top_real24's (+126.9,
+73.9, +32.5 and -17.6 ps on global routes; ``runs/top_real24.rst``).

Sign-off timing
---------------

``signoff run signoff/ssu_top.toml --only slack,electrical``:

* on top_trial25a's layout: slack 45 of 45, electrical 11 of 13, one pin
  over, ``load_slew23379/A`` at 343.1 ps.
* on top_real25: slack 45 of 45 (setup +9.0 ps SS, hold +13.0 ps FF),
  electrical 13 of 14, no pin over; the fourteenth item asked for the
  pending row of the slew pin to be removed, which was done.

Equivalence
-----------

``make top-equiv`` on top_real24's netlist, after the proof steps changed
(commit ``0d77947``), passes: the RTL against the folded netlist (2,612
points), the folded netlist against the one whose clock gate copies read
their gates' enable nets, with copies allowed (52,660 points), and that one
against the real netlist, register by register (52,816 points). The
earlier second step had left all 52 copies unpaired, because timing repair
had buffered or restructured the copies' enables after the split and the
checker pairs a copy only where it reads its gate's enable net. The third
step was seen to fail (not equivalent) on a netlist whose first copy read
another gate's enable. The checker's lines are in
``tools/log_excerpts.rst``.

Project checks
--------------

On a copy of the build (the same netlists and DEF); the drop check ran its
script by hand on that copy with the two sign-off runs' power files:

==========================  ==================================================
Check                       Result
==========================  ==================================================
Floorplan                   PASS
Stage margins               clock tree +32.5 ps against 35, routing -17.6 ps
                            on global routes: FAIL (as top_real24)
Clock through the levels    525.1 to 596.4 ps, skew 71.3 ps: PASS
Flat timing                 func +2.1 ps setup, +11.7 ps hold at FF; shift
                            +164.7 ps setup: PASS
Scan enable in shift        12,657 loads, worst hold +46.7 ps: PASS
Four-state reset            4,394 samples of 109 controls, none unknown:
                            PASS
Scan shift of the unit      56 chains, 163,834 scan flops of the top and
                            the six partitions, 47.3 min: PASS
Drop (``check-ir-top``)     with signoff_top9's and signoff_part7's power:
                            top's share 1.354% VDD, 1.198% VSS (at most
                            2.2%), whole unit 1.836% and 1.501% (at most
                            3%): PASS
RC correlation              total capacitance -6.00% of extracted (at most
                            5%), worst-100-path slack 86.3 ps apart at
                            ``u_decoder.u_config.g_owner[5].pending_table[33]``
                            (at most 15): FAIL
==========================  ==================================================

The partition's RC check on part_real17 gave -1.18% and 25.6 ps at
``u_input.tag_q[6]`` (FAIL on the paths).

Sign-off
--------

The full run, signoff_top9, failed on six DRC markers inside the partition
and on a stale pending row (``runs/signoff_top9.rst``).
