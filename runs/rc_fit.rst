rc_fit: layer and wire RC fitted to the routed extraction
=========================================================

The resistance and capacitance that the flow estimates with before routing
were fitted to the kit's OpenRCX extraction of the routed stages of
part_real9 and top_real12 (``ssu_part/route.odb`` and ``ssu_top/route.odb``).
The correlation check was then run again on the same two layouts with the
fitted files as trials. The fits are written by ``make rc-fit-part`` and
``make rc-fit-top`` into ``flow/rc/part.tcl`` and ``flow/rc/top.tcl``.

Cause
-----

The placement estimate prices every signal net at one wire value per um,
which the flow copies from M3. Per um of estimated length the extraction
finds 0.212 fF on the partition and 0.223 fF on the top, against the 0.174
and 0.154 fF of M3 (the partition's earlier fit and the kit's value). Coupling is 35% of the extracted capacitance on the
partition and 48% on the top, where the crossbar crowds the spine, and the
routes run about 5% longer than the estimate. Resistance per um of estimated
length is 0.028 and 0.027 kohm, below M3's 0.031 and 0.036 kohm, because the
long nets are routed on M4 to M7.

Clock nets are not priced by the clock wire value. The estimate prices them
by the layers on which they are routed, so the layer values set the clock
tree's estimate. The pin vias (V1 and V2 on every pin) are in the estimate
and fit close to the kit's values, so they carry no error of their own.

The estimate against the extraction by net class, before the fit and with
the fitted values on the same estimated lengths, on the partition:

=========================  ======  ========  ========  ========  ========
Class                      Nets    C before  R before  C after   R after
=========================  ======  ========  ========  ========  ========
Signal, under 5 um         60,620  -10.9%    +7.9%     +8.8%     +4.2%
Signal, 5 to 20 um         19,774  -14.8%    -3.8%     +4.1%     -9.5%
Signal, 20 to 100 um       11,136  -19.5%    +7.8%     -1.6%     +0.1%
Signal, 100 um and over    634     -23.4%    +30.1%    -6.4%     +20.0%
Clock                      2,390   -9.1%     -0.9%     0.0%      -0.1%
All nets                   94,554  -17.4%    +5.9%     0.0%      0.0%
=========================  ======  ========  ========  ========  ========

and on the top:

=========================  ======  ========  ========  ========  ========
Class                      Nets    C before  R before  C after   R after
=========================  ======  ========  ========  ========  ========
Signal, under 5 um         19,139  -22.1%    +14.3%    +12.8%    +0.9%
Signal, 5 to 20 um         10,614  -22.7%    +8.7%     +12.0%    -12.8%
Signal, 20 to 100 um       17,783  -34.0%    +28.7%    -4.5%     -1.7%
Signal, 100 um and over    2,006   -31.8%    +27.7%    -1.3%     -3.8%
Signal, mostly M7          930     -5.2%     +120.2%   +37.2%    +65.6%
Clock                      1,404   -12.6%    +10.7%    0.0%      -0.1%
All nets                   51,876  -30.3%    +29.0%    0.0%      0.0%
=========================  ======  ========  ========  ========  ========

The clock rows after the fit are the layer fit on routed lengths. Two thirds
of the nets mostly on M7 are port wires (``fab_in_data``, ``fab_out_data``
and the scan ports) that rise over ``u_part1`` to the spine, with little
coupling and about a third of the mean resistance per um.

Fit
---

``scripts/checks/fit_layer_rc.py`` reads the routed DEF, the extraction and
the placement estimate that the check writes beside it. It fits:

* the signal wire value of the placement estimate, as extracted wire
  resistance and capacitance over estimated length, summed over all signal
  nets (``set_wire_rc -signal``)
* each layer's capacitance on the clock nets alone
* each layer's resistance and each via's resistance on all routed nets

A first trial fitted the layer capacitance on all nets. It gave the top's M6
0.222 fF per um and made the estimated capture clock 62 to 81 ps late,
because the clock wires see less coupling than the signal wiring. On the
clock nets M6 fits to 0.156 fF per um.

====================  ==================  ==================
Fitted value          Partition           Top
====================  ==================  ==================
Signal R, C per um    0.0282 k, 0.212 fF  0.0272 k, 0.223 fF
M2 C                  0.231 fF            0.204 fF
M3 C                  0.147 fF            0.172 fF
M4 C                  0.171 fF            0.170 fF
M5 C                  0.182 fF            0.204 fF
M6 C                  0.174 fF            0.156 fF
M7 C                  0.147 fF (kit)      0.146 fF
====================  ==================  ==================

Results
-------

Both figures are taken at SS over the 100 worst endpoints under extraction. A
positive slack difference means the estimate was optimistic.

=====================================  =====  =========  =========  =========  =========
Figure                                 Limit  Partition  Partition  Top        Top
                                              before     after      before     after
=====================================  =====  =========  =========  =========  =========
Total net capacitance                  5%     -9.61%     -0.89%     -24.24%    -0.75%
Largest slack difference               15 ps  +69.7 ps   -74.9 ps   +85.6 ps   +42.1 ps
Endpoints within 15 ps                 100    70         85         12         73
Mean slack difference                         +8.9 ps    -4.5 ps    +39.7 ps   -2.0 ps
Global-route estimate, capacitance            -1.98%     +1.29%     +3.83%     +3.05%
Global-route estimate, largest slack          +91.2 ps   -31.0 ps   -50.0 ps   +42.2 ps
=====================================  =====  =========  =========  =========  =========

The global-route rows are shown by the check and not judged.

The capacitance target is met at both levels and the slack target at
neither::

    rc: total capacitance -0.89% of extracted (at most 5%), wire alone -1.79%
    rc: worst 100 paths, slack estimate minus extracted at most -74.9 ps at u_engine.g_lane[1].u_lane.save_im[1][26]$_DFFE_PP_/SI (at most 15 ps), 85 within
    rc: total capacitance -0.75% of extracted (at most 5%), wire alone -0.96%
    rc: worst 100 paths, slack estimate minus extracted at most +42.1 ps at u_crossbar.g_target[5].u_in.g_far_ready.g_slot[1].data[0]$_DFF_P_/D (at most 15 ps), 73 within

What is left
------------

On the partition the misses are long wires with few neighbours, which the
estimate prices at the mean of the dense wiring. The worst is the scan input
``scan_in[0]``, whose input buffer drives 68 um of M6 along the north edge.
That net extracts at 7.7 fF and 1.04 kohm and is estimated at 15.0 fF and
2.06 kohm, which makes the estimate 74.9 ps pessimistic at
``save_im[1][26]``. Four more endpoints (``link_q[189]``, ``weight[5]``,
``weight[6]`` and ``weight[9]``) are 42 to 46 ps pessimistic for the same
reason. On the optimistic side the largest difference is +26.0 ps.

On the top the estimated capture clock is 14 to 33 ps late (25 ps on
average) on every one of the 100 endpoints. The trunk's first nets run alone,
up the west edge over ``u_part0`` and along the south edge of the spine, and
extract low, while its nets inside the spine extract high. One value per
layer cannot follow both:

=========================  ==============  ==============
Net                        Estimated       Extracted
=========================  ==============  ==============
``core_clk`` (160 um, M7)  23.2 fF         14.4 fF
``core_clk_trunk_net_0``   20.3 fF         15.5 fF
``core_clk_trunk_net_1``   26.4 fF         22.5 fF
``core_clk_trunk_net_3``   16.3 fF         29.6 fF
``core_clk_trunk_net_4``   31.7 fF         48.4 fF
=========================  ==============  ==============

The data arrivals are 30 ps pessimistic on average, so the mean difference is
near zero while single endpoints reach +42.1 and -33.7 ps. Note that the
top's extraction sees only the partition abstract, so wires over a partition
extract without the partition's own metal beneath them. The extracted
figures of those wires are low in the reference itself.

The top's routed stage reads -27.8 ps before its ECO, but that is not this
gap. The stage repairs on the global-route estimate, which was pessimistic on
these paths. Its repair reported -61.2 ps on that estimate, and the check's
global-route column ran from -50.0 to +24.3 ps before the fit.

The router can also foretell extraction from the kit's rules. That setting
belongs in the tool layer (``tools/``) and was tried once on the same layouts,
on top of the present files. It gave -3.20% and -44.3 to +24.9 ps (90
within) on the partition, and -1.04% and -46.6 to +23.8 ps (43 within) on
the top, where it put the clock within 11 ps on all 100 endpoints. It is not
taken up.

Taking the fit up
-----------------

The session set-up sources the level's fitted file and then copies the signal
and clock wire values from M3 and the clock layer, so the fitted
``set_wire_rc -signal`` line holds only once the file is sourced after those
two copies. The trial runs above model that order. As the set-up stands, the
new files give -15.53% and +85.5 ps (61 within) on the partition and -18.08%
and +74.7 ps (14 within) on the top, which on the partition is worse than
before. The top's stages do not yet list ``flow/rc/top.tcl`` among their
inputs. Both files change the inputs of every layout stage, so the next build
of either level starts again from the floorplan.

Unchecked
---------

* The fit is judged on the layouts it was fitted to. A new layout will move
  the figures, and the check must be run on it again.
* Only the setup corner (SS) is compared, as the check does.
* The clock wire value of ``set_wire_rc -clock`` is not used by the estimate,
  so its fitted layer copy is not checked.
