top_real24: the repaired top on part_real17
===========================================

The top was laid out again from synthesis with the repaired RTL (the
fabric halo answer's neighbour field, ``seq_start`` taken only while
``seq_busy`` is low, and every reset synchronizer output registered before
use), the partition views of part_real17, and the flow's new steps: the
second ECO round returns SLVT cells to LVT, the shift mode times
``scan_en``, and the placement and clock tree records carry their margins.
The build is commit ``8774093``, and later commits change no layout stage
of either level.

Stage figures
-------------

==========  ======  ========  ========  =======  ======  =========
Stage       Cells   Setup ps  Margin    Hold ps  SLVT    Router
==========  ======  ========  ========  =======  ======  =========
synthesis   27,932  +126.9    70, met   -5.6
placement   45,289  +73.9     70, met   +12.7    24.5%
clock tree  45,662  +32.5     35, missed  +15.0  26.6%
routing     46,991  -17.6     0, missed  +6.9    33.4%   15 left
ECO 1       51,816  -11.3     0         +0.1     33.5%   0
ECO shift   52,546  +232.1    0         +13.1    33.0%   0
ECO 2       52,550  +2.1      0, met    +13.1    30.0%   0
==========  ======  ========  ========  =======  ======  =========

The SLVT share counts the cells with transistors (49,404 of 52,550 at the
last round; the rest are well taps). top_real23 gave +72.7, +42.2, +37.8
and +42.1 ps with 47,438 cells.

Routing
-------

The first route of this netlist did not converge. From its second
iteration the router kept 780 M7 shorts among the scan pins at the south
edge: ``scan_out[2]`` and ``scan_out[13]`` along the track of
``scan_in[54]``'s pin at x = 260.304 um, and ``scan_out[33]`` against
``scan_in[54]`` (802 violations, 780 of them M7 shorts, at the fifth
iteration; the router's lines are in ``tools/log_excerpts.rst``). It ran 19 iterations of about two minutes each and was stopped. A second
call from the wires of a first, one-iteration call began again at 1,599
violations and pinned 779 by its fourth iteration. The route stage now
ends after twelve iterations, where its closing pass left 15 violations
(two shorts). Extraction refuses a layout with a short, so the stage
timed the global routes (-17.6 ps) and wrote no extraction. The first ECO
round then repaired on global routes and routed 18,043 changed nets and
13 nets of violations again, with none left::

    eco: 18043 nets changed by repair, 46894 beside them, 13 nets with router violations
    eco: route round 0 leaves 0 violations

That round added 4,825 cells and ended at -11.3 ps, and the second round
closed setup at +2.1 ps. The cause of the pinned shorts was not traced.
The same flow on the RTL before the halo-request and ``seq_start`` repairs
routed with no violation, so it depends on this netlist's placement.

SLVT return
-----------

::

    eco: 16299 SLVT among 49404 cells (33.0%), goal 14821 (30%), 16011 candidates, 168 clock cells kept
    eco: 1478 SLVT cells returned to LVT, 0 refused, SLVT 30.0%, setup WNS 2.1 ps before and 2.1 ps after

Checks
------

A run of the sign-off command on the equivalence, crossing, timing and
levels checks (``--only timing,levels,equiv,crossings``, top_partial) gave::

    PASS  equiv        6 of 6 items passed, 48 s
    FAIL  crossings    9 of 10 items passed, 91 s
    FAIL  electrical   7 of 13 items passed, 598 s
            fail slew/func/SS: 1 pins over; worst load_slew23379/A 0.468 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 602 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail ssu_part: build/signoff/ssu_part/report.json says PASS, but changed since: rtl/top/halo_crossbar.sv, rtl/top/packet_decoder.sv, rtl/top/packet_encoder.sv, rtl/top/sequencer_port.sv, rtl/top/ssu_top.sv

Slack is +9.0 ps setup at SS and +13.0 ps hold at FF in the functional
mode, +201.9 ps setup and +13.0 ps hold in shift mode. The crossings
failed in shift mode only: with ``scan_mode`` at 1 the reset bypass passes
both pins on as data, so registers that now sample a synchronizer output
read as first stages. The pins got a crossing entry of scheme ``other`` for
mode ``shift``, and a second run of the check passed, 10 of 10. The one
slew pin was not repaired; it is listed in ``signoff/pending``. The levels
check takes the partition's run only for the files it read, and the
partition's bench is the top's testbench on the top's RTL, so signoff_part6
(commit ``4f178d0``) does not serve the repaired top; the partition must be
judged again at the present commit. A run of the lock, design, bench,
coverage and mutant checks on the present RTL (top_function) passed all
five: the bench 16 of 16 items, and mutants 29 of 30 in the whole draw and
18 of 20 in the control draw. The survivors are 17 (the partition control's
busy reset stuck at 0), 90 (a microprogram staging enable) and 98 (the pair
queue's tail kept on a pop), the same kinds as before the repairs. No full
sign-off run of this layout was made, so DRC, LVS, the drop, power, the
bench on the netlist, mutants and the levels check are not judged here.

The project's checks on this layout:

==========================  ==================================================
Check                       Result
==========================  ==================================================
Stage margins               clock tree +32.5 ps against 35, routing -17.6 ps
                            on global routes: FAIL
Floorplan                   die 672.84 x 448.2 um (1.501), channels 10.8 um,
                            SLVT 30.0% (14,821 of 49,404): PASS
CI gate (``top-gate``)      11 of 11 pass
Clock through the levels    525.1 to 596.4 ps, skew 71.3 ps: PASS
Flat timing                 func +2.1 ps setup, +11.7 ps hold at FF; shift
                            +164.7 ps setup: PASS
Scan enable in shift        12,657 loads behind 377 buffers, all timed,
                            worst hold +46.7 ps: PASS
Equivalence (top-equiv)     RTL against the folded netlist proved (2,612
                            points); folded against real INCONCLUSIVE: FAIL
==========================  ==================================================

The equivalence proof folds each of the 52 clock gate copies into its gate,
proves the RTL against that copy, and then proves the copy against the real
netlist with registers paired and copies of a gate allowed. On this netlist
the second step left all 52 copies without a partner and ended undecided
(the checker's lines are in ``tools/log_excerpts.rst``). Each copy's enable and scan enable reach it through buffers from its gate's
nets, as on top_real23, whose proof passed. A trial of the second step with
free registers found no relation between the registers. The cause was not
traced, and CI fails on this step until it is.
