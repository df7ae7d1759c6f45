top_route2: closing the top's global and detailed routing
==========================================================

These runs follow top_route1 on the same partition views (the trial
partition, 182.7 x 151.7 um) and change one thing each. They are recorded in
runs.csv as top_route4 to top_route6 (the rows of the intermediate global
routing attempts were not kept, since those runs ended at global routing).

Congestion in the middle of the spine
-------------------------------------

In top_route1 the global router found 10,541 congested gcell edges, nearly
all between x = 240 and 300 um, where the crossbar's central switch is
placed. Routability-driven placement at a cell density of 0.35 spread the
switch, and a global-routing layer adjustment of 0.12 in place of the
partition's 0.25 gave the spine back some of its tracks:

==========================================  ==========  =====================  ===============
Change                                      Over 115%   Short gcell edges      Worst gcell
==========================================  ==========  =====================  ===============
top_route1 (density 0.5, adjustment 0.25)   13,038      25                     139%
Routability-driven, density 0.35            3,334       23                     132%
Layer adjustment 0.12                       2,081       24                     128%
==========================================  ==========  =====================  ===============

The remaining short edges lie inside the partitions' pin bands, where the
abstract blocks every horizontal layer up to the pins, and at the south pins
over ``u_part1``. The router counts them over capacity whatever the spine
does, so the top's routing script finishes global routing with
``-allow_congestion`` and leaves those gcells to the detailed router.

The scan chains in functional mode were also taken off the setup checks
between the runs (the reason is in ``constraints/ssu_top_func.sdc``). Placement
then met 50.9 ps, and the clock tree stage -6.0 ps on one top chain.

Detailed routing
----------------

================================  ========  =========  ==========
Run                               Place     Tree       Router DRC
================================  ========  =========  ==========
top_route4 (spine halo 1.08 um)   +50.9 ps  -54.0 ps   22
top_route5 (spine halo 2.16 um)   +53.2 ps  -6.0 ps    43
top_route6 (spine straps moved)   +100.4 ps +30.6 ps   6
================================  ========  =========  ==========

In top_route4 the router ended with 22 violations, all shorts and spacing on
M6 and V6 at y = 154.0 um, where the fabric port's wires come up on M7 over
``u_part1`` and turn into the spine::

    srcs: net:fab_in_data[52] net:fab_in_data[54]
    bbox = (274.6670, 153.9840) - (274.6880, 154.0160) on Layer M6

Extraction then refused the layout (``RCX-0577``, 4 shorted nets), so no
routed timing exists. A wider band between the partitions and the rows
(top_route5) did not help. The markers at y = 154 remained, and a second group
appeared along the M5 strap at x = 261.7 um in the crowded middle of the spine.
Both sit on the spine's own grid. One M6 strap of the spine grid ran at
y = 153.9 um, right along the edge of the south row, and the M5 straps stood
every 10.8 um.

top_route6 moved the spine's M6 straps inside the rows and set the spine's
M5 to M7 straps 21.6 um apart. All scan chains were also taken off the setup
checks in functional mode, which lifted placement to +100.4 ps. The markers
at the edge of the south row were gone, and the router ended with six::

    5 x Corner Spacing on M1, in the middle of the spine
    1 x Short on M2 at (261.68, 202.72) um, net44793 against net67026

The short again lies beside the M5 strap at x = 261.7 um, and extraction
refused the layout for it (``RCX-0577``, 2 nets). The clock tree stage met
+30.6 ps of setup (4.4 ps short of its 35 ps margin) and +7.8 ps of hold. Its
worst path is the synchronous reset fanning out across the spine::

    30.6 u_core_reset.logic_reset_q[1]$_DFF_P_ u_crossbar.g_source[3].u_wb.hold_data[19]$_DFF_P_
    35.8 u_part5 u_decoder.u_packet_gate.u_icg

The clock figures matched top_route1 (trunk 376 to 385 ps, total 553 to
583 ps, core skew 30.2 ps, fabric_clk skew 12.7 ps). ``signoff run --early``
on this placement, with the partition's Liberty views, passed lock,
placement, exceptions, constrained and sdc in both modes (SIGNOFF PARTIAL,
48,943 timed endpoints, 16 exceptions).

Not checked
-----------

No routed timing, clock figure after routing, drop analysis or DRC deck has
been read for the top, because no routed layout has been clean enough to
extract. The trunk's 330 ps budget is missed on the placement estimates.
