top_real28: the top with its pins clear of the supply stacks, on part_real18
===========================================================================

The top laid out from its floorplan on part_real18's views (commit
``387d026``, the four partition cell moves) with the new pin placement
(commit ``26fd36c``), first as top_real27, then with two of its own cells
moved in the second ECO round (commits ``3687f38`` and ``9346c33``). Both
were built by ``make top-final`` in a second build folder at six threads;
top_real27 took 11 minutes from floorplan to GDS.

Why
---

top_real24 and top_real26 stopped on M7 shorts that the router could not
open in the south pin field (``runs/top_real26.rst``): two wires on one
track for 8 um, ``fab_in_data[169]`` from its pin at x = 337.7 um and
``fab_out_data[158]`` from 411.1 um, both having turned along the south
edge to climb at x = 381.9 um. A scan of the route stage's DEF showed the
cause on every top layout: 114 of top_real25's port nets run more than
5 um along the south edge on M6 before they climb, up to 45 um, all but a
few of them fabric inputs.

Two things crowd the field. The stacks from the M9 straps to the
partition's M6 straps put an M7 pad at every strap crossing, in 50 columns
over u_part1, one every 4.375 um and 0.628 um wide (read from the
floorplan's supply wires), and the pins stood under them as anywhere else.
And the pins shared the span equally, so the 258 fabric inputs, whose
wires keep three times the spacing on M7, held 84 um whose M7 tracks
their wires overfilled in the global router's count, while the outputs'
84 um were half used; the router sent the inputs east along the edge into
the output field.

Change
------

``flow/top/pins.tcl`` now reads the M7 shapes of the supply nets over
u_part1 from the database, keeps every pin's wire, with the inputs'
spacing, clear of them, and shares the free span by weight: three shares
an input, one an output, eight for ``fabric_clk``. Each pin is placed on
its own, on the first free track at or after the middle of its share and
at least 0.128 um from the last::

    pins: 10634 supply pad spans over u_part1, 170.672 of 211.568 um free in 49 spans
    pins: fab_in_data      271.504 to 397.392 um
    pins: fabric_clk       398.672 to 398.672 um
    pins: fab_out_data     399.248 to 441.552 um

The fabric inputs now stand about 0.49 um apart and the outputs about
0.17 um apart; the table of groups is in the integration notes.

Stages
------

==========  ======  ========  ===========  =======  ======  ======
Stage       Cells   Setup ps  Margin       Hold ps  SLVT    Router
==========  ======  ========  ===========  =======  ======  ======
placement   44,009  +88.4     70, met      +12.5    27.5%
clock tree  44,902  +38.1     35, met      +15.0    29.9%
routing     49,227  +23.8     0, met       +5.1     30.3%   0
ECO         50,159  +9.7      0, met       -22.4    29.8%   0
ECO shift   50,740  +89.7     0, met       +13.9    29.4%   0
ECO 2       50,740  +9.4      0, met       +13.9    29.4%   0
==========  ======  ========  ===========  =======  ======  ======

The route stage closed with no violation and was extracted (on
top_real25's stages it read -17.6 ps on global routes after twelve
iterations). Every ECO round routed clean. The first round's hold miss is
the one that its shift round and second round repair, as on earlier
layouts. No slew stood over 90% of the limit in the second round, so the
port step moved nothing. Port nets with more than 5 um along the south
edge: 39 after routing and 40 at the end, against 114 and 100 on
top_real25, the longest 20.5 um.

top_real27 differs from top_real28 only in its second round, which moved
no cell and ended at +9.5 ps setup and +13.9 ps hold.

V0 markers
----------

The flow deck's V0.M1.AUX.3 rule, run alone (a scratch KLayout run, not
a sign-off) over the whole GDS of each layout, marked:

- part_real17: four cells, the four that signoff_top9 found;
- part_real18: none;
- top_real27: two cells in the spine, ``_31884_`` at (209.33, 249.89) um
  and ``_36600_`` at (398.76, 220.19) um, both OAI22x1;
- top_real28, with both moved by a site: none.

In top_real28's second round the first route round left ten opens next to
the moved cells. The router writes an open's box with spaces inside its
brackets, which the round did not read, so the round logged none and
stopped, and the stage's extraction refused the layout. With the pattern
mended (``3687f38``) the second route round routed the ten nets clean.
That change to the shared ECO script made make rebuild part_real18's ECO
rounds in this build folder: DEFs, netlist, LEF and the three views came
out byte for byte the same, and the GDS differed only in its write date.
The GDS that signoff_part8 judged was put back before the top's GDS was
merged.

Checks on top_real28
--------------------

==========================  =============================================  ======
Check                       Figure                                         Result
==========================  =============================================  ======
clock through the levels    512.0 to 584.4 ps, skew 72.4 ps (120)          PASS
flat timing, func           setup +9.9 ps SS, hold +24.6 SS, +11.7 FF      PASS
flat timing, shift          setup +89.8 ps SS, hold +24.6 SS, +11.7 FF     PASS
scan_en in shift            12,655 loads behind 413 buffers and inverters  PASS
floorplan                   channels, rows, pin edges                      PASS
stage margins               +88.4, +38.1, +23.8, +9.4 ps                   PASS
RC correlation              capacitance -3.13% (5%), paths 86.9 ps (15)    FAIL
unit scan shift             56 chains, 42.8 min                            PASS
==========================  =============================================  ======

The unit's scan shift ran on top_real27's netlist, which is the same as
top_real28's line for line (the moves change no connection). The
partition's checks ran in the same build on part_real18: clock 236.8 to
277.0 ps, skew 40.2 ps, timing in both modes and floorplan pass; stage
margins miss at placement (+62.1) and clock tree (+27.8); RC capacitance
-1.18%, paths 25.6 ps (miss).
