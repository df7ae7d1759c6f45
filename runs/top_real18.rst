top_trial16 to top_real18: port buffers and the south inputs' wires
====================================================================

A sign-off run of ``slack`` and ``electrical`` on top_real15 failed two
items of ``electrical``::

    fail slew/func/SS: 18 pins over; worst load_slew21460/A 0.391 ns (at most 0.32)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: fab_in_data[71], ...

Every violating pin sat on a ``fab_in_data`` net, between the pin on the south
edge and its first cell in the spine, about 200 um of M7 over ``u_part1``
driven by the pin alone. The router read 233 to 253 ps at the same pins. The
port buffers that placement inserts had been taken out again by setup repair.

Three runs followed, all on the views of part_real16:

==============  =============================================  ==========================
Run             Change                                         Outcome
==============  =============================================  ==========================
top_trial16     port buffers under dont_touch, input wires     placed -63.3 ps (output
                0.16 um wide on M7, slews repaired to 40%      buffers left in the spine
                under the limit                                driving 90 fF to the pins);
                                                               routed -124.4 ps, 34
                                                               router violations; stopped
top_trial17     every ECO round buffers again the inputs that  routed -23.4 ps; the first
                repair left without one; the input wires keep  ECO round changed 10,542
                minimum width and take three times the         nets, freed 43,101 beside
                spacing on M7                                  them and stalled at about
                                                               1,200 violations; stopped
top_real18      as top_trial17, with slews repaired to the     +5.4 ps setup, +13.7 ps
                common 10% margin again                        hold, no router violation
==============  =============================================  ==========================

On top_real18 the same sign-off items then read::

    PASS  port_buffers (no longer pending)
    fail slew/func/SS: 28 pins over; worst load_slew22036/A 0.3932 ns (at most 0.32)

The input nets no longer violate. The pins left over are load and repair
buffers on long spine wires and the clock gates' test enables on the
``scan_en`` tree, where sign-off reads 20 to 35% more slew than the router.
They stay in ``signoff/pending``.

Results
-------

==============================  ============  ============
Figure                          top_real15    top_real18
==============================  ============  ============
Setup WNS after the ECO, SS     +5.3 ps       +5.4 ps
Hold WNS after the ECO          +12.0 ps      +13.7 ps
Trunk at the partition pins     273.8-305.8   272.8-298.8
Top registers' clock            488.9-577.3   493.6-570.5
Cells after routing             57,442        53,428
Hold buffers                    7,191         7,212
Slew and load repair buffers    7,077         2,885
Reset delay chain buffers       5             2
Router violations               0             0
==============================  ============  ============

The shift round took one delay buffer a reset pin once the SDC timed each
pin against its own clock. top_real18 has 53,428 cells, under the plan's
ceiling of 54,000.
