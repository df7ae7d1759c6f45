top_real23: clock gates split along the spine, every top stage margin met
========================================================================

top_real22 missed two of the top's stage margins, placement (+66.3 ps
against 70) and the clock tree (+14.6 ps against 35). top_trial22 met all
four by estimating the port wires over ``u_part1`` as M7 and by letting the
clock tree stage's repair close every end within its reach, but the project's
clock check failed it (``runs/top_real22.rst``):

::

    clock: ssu_top      10428         -         -     657.9
    clock: insertion 522.7 to 657.9 ps, skew 135.2 ps (at most 120)
    clock: latest u_fabric_port.u_out_fifo.g_entry[4].entry_data[232]$_SDFF_PP0_/CLK

Diagnosis
---------

The timing report of that register's clock on top_trial22's extracted layout
shows where the time goes: behind the entry's clock gate, the gated tree's
root ``clkbuf_0__15545_`` drives a net of 223 um (the gate at x = 430 um, its
four children at 312, 440, 483 and 483 um), and its far end reaches
``clkbuf_2_0_0__15545_/A`` 56.4 ps later with a slew of 187 ps; the next
stage then takes 38 ps. The registers of every fabric port FIFO entry follow
their bits' pins and cover 330 to 380 um of the spine (x from 173 to 553 um
for each output FIFO entry, 190 to 520 um for each input FIFO entry), on both
top_real22 and top_trial22. With one clock gate an entry, each entry hangs on
one gated root whose first nets run 200 um and more; whether one of them ends
late depends on where that entry's gate lands, which is why top_real22 passed
(592.7 ps) and top_trial22, placed differently, did not.

Fix
---

* After placement each clock gate whose registers stretch more than 100 um
  along the spine gets a copy for every stretch of at most 100 um with at
  least 16 registers, placed among its registers, with the gate's clock,
  enable and test enable (``flow/top/gate_split.tcl``). On this layout 43
  gates got 60 copies. The distance then lies in the ungated register tree,
  which the tree builder balances. Each register keeps its gating function;
  sign-off's equivalence check proves clock gates as enables.
* The port wires over ``u_part1`` are again estimated with the fitted M7
  values at placement and at the clock tree (as in top_trial22). The clock
  tree stage now prices them again between setup and hold repair, since
  repair re-estimates the nets it changes with the mean values; top_trial22's
  clock tree record had read -33.4 ps of hold on ``scan_in[50]`` for that
  reason.
* The placement and clock tree stages' repair closes every end within its
  reach. With the gate split alone the top placed at +67.3 ps, with dozens of
  ends on the decoder's load enable under 70; with the setting at placement
  too it placed at +72.7 ps (the first run was stopped after its clock tree
  stage, +35.5 ps, and the flow run again from placement).

Results
-------

Both the flow's stage records and the project's checks on the final layout,
built on the flow's six threads:

=======================================  ==============  ==============  ==============
Figure                                   top_real22      top_trial22     top_real23
=======================================  ==============  ==============  ==============
Placement setup (margin 70 ps)           +66.3           +71.9           +72.7
Clock tree setup (margin 35 ps)          +14.6           +50.2           +42.2
Clock tree record, hold                  +15.0           -33.4           +15.0
Routing setup, extracted (margin 0)      +16.7           +25.5           +37.8
Routed ECO setup                         +19.0           +6.3            +42.1
Hold after the ECO (FF)                  +10.5           +13.4           +9.9
Cells after routing                      49,875          50,832          47,438
SLVT share                               27.6%           -               30.8% (at most 32%)
Clock through the hierarchy, SS          515.3 to 592.7  522.7 to 657.9  514.7 to 582.1
Skew through the hierarchy               77.4            135.2           67.4
Trunk to each partition's first buffer   292.5 to 320.2  -               293.6 to 309.6
Flat timing, func, setup SS / hold FF    +19.2 / +10.1   -               +34.4 / +9.9
Flat timing, shift, setup SS / hold FF   +140.5 / -      -               +216.6 / +9.9
=======================================  ==============  ==============  ==============

The stage margin check passes at the top for the first time:

::

    synthesis   floorplan.json  70         115.9         0.0           -0.6         met
    placement   place.json      70         72.7          0.0           12.7         met
    clock tree  cts.json        35         42.2          0.0           15.0         met
    routing     route.json      0          37.8          0.0           4.8          met
    routed ECO  eco2.json       0          42.1          0.0           9.9          met
    margins: PASS top, table in build/checks/margins_top.txt

The clock check:

::

    clock: insertion 514.7 to 582.1 ps, skew 67.4 ps (at most 120)
    clock: earliest u_crossbar.g_target[3].u_req.g_far_ready.count[0]$_DFF_P_/CLK
    clock: latest u_part2/u_engine.u_store.g_slot[24].link_q[174]$_DFF_P_/CLK
    clock: PASS top, 0 faults

The floorplan check and the flat timing in both modes pass. The layout was
built from placement in a second working folder whose inputs equal the
committed files, and its results were copied into the build folder that the
sign-off run reads; the partition (part_real16) is unchanged.

Weaknesses
----------

* The SLVT share rose from 27.6% to 30.8%, 1.2 points under the 32% cap,
  because the repair now closes every end it can reach.
* The split reads the registers' positions after global placement; a later
  change that moves an entry's registers moves the copies with it, but the
  span of 100 um and the least group of 16 were set from this one layout.
* Crosstalk is not judged by any limit, and the flow repairs none. The
  design rule repair of the ECO rounds warns that switching neighbours could
  move the nets ahead of the reset synchronizers' asynchronous pins by 0.75
  of the supply (``core_rst_n``; ``fabric_rst_n`` at 0.76 in the first
  round), as it did on top_real22, and that 14,374 pins among the partitions
  could see edges slowed by coupling (excerpt in ``tools/log_excerpts.rst``).
  The nets named are the reset ports' own wires, 215 um (``core_rst_n``)
  and 209 um (``fabric_rst_n``) over ``u_part1`` on M7 with the spaced
  rule, from the pin to the port buffer in the spine, held only by the
  driver that the constraints assume; behind the port buffers the reset
  chains run through BUFx2 cells on nets of 1 to 35 um. A glitch on those
  nets could reset a synchronizer. Not yet mended: a shield or wider
  spacing for the two port wires, or port buffers nearer their pins, would
  each need the shift-mode removal timing checked again.

Sign-off run
------------

signoff_top7 is ``signoff run signoff/ssu_top.toml -j 10 --record`` on
top_real23, with the partition's PASS of the release (part_real16), from
15:33 to 16:59 UTC:

::

    PASS  electrical   13 of 13 items passed, 1316 s
    OPEN  ir           0 of 2 items passed, 2118 s
            fail drop/VDD: 3.7513 % (at most 2.2), 26.3 mV at u_part3 (109.728, 352.263)
            fail drop/VSS: 3.6561 % (at most 2.2), 25.6 mV at u_part2 (561.6, 98.253)
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 2932 s
    FAIL  drc          3 of 4 items passed, 5143 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
              perpendicular to the M1 length' at (522.59, 207.76) in ssu_top; stock blocks have none
            note: the deck ran on 612 of the die's 3060 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL ssu_top (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen,
      antenna, rebuilt, faults, record

==============================  ==============  ==============
Figure                          signoff_top6    signoff_top7
==============================  ==============  ==============
Layout                          top_real22      top_real23
Setup, func, SS                 +30.5 ps        +38.1 ps
Setup, shift, SS                +169.8 ps       +249.8 ps
Hold, FF                        +11.3 ps        +8.9 ps
Worst slew, SS                  303 ps          308.6 ps
Power at the workload           562.1 mW        562.7 mW
Drop, one-node load             3.751% VDD      3.751% VDD
Mutants (all, control)          29/30, 17/20    29/30, 17/20
DRC windows, no marker          612 of 3060     611 of 3060
==============================  ==============  ==============

The equivalence check proves the split clock gates as enables (6 of 6). The
drop stays open with the analysis's one-node load; the project's drop check
with this run's power reads the top's share at 1.395% VDD and 1.273% VSS and
the whole unit at 1.836% and 1.586%, as on top_real22, since the worst nodes
lie in the partitions' grids beside the bumps. The unit's scan shift passes
all 56 chains on top_real23's netlists.

The DRC marker is the rule that top_real18 broke twice (``runs/top_real19.rst``
is the layout that mended them): a V0 cut inside an OAI21 of the fabric
port, ``_36211_``, whose M1 pin the router reaches slightly off. The fix is
the same move of the cell by one site in the second ECO round
(``flow/top/eco_moves.tcl``).

signoff_top8: the marker's cell moved
-------------------------------------

The second ECO round now moves ``_36211_`` by one site too
(``flow/top/eco_moves.tcl``); its right neighbours, a flip-flop of the output
FIFO and an OA211, moved one site with it. The first ECO round and the shift round reproduced
top_real23's databases byte for byte, and the second round's figures are
unchanged (setup +42.1, hold +9.9 ps, 47,438 cells, no router violation).
The flat clock check (514.7 to 582.1 ps, skew 67.4 ps), flat timing (func
+34.4, shift +216.6 ps) and the stage margins read as before on the moved
layout. signoff_top8 is ``signoff run signoff/ssu_top.toml -j 14 --record``
on it, from 17:12 UTC:

::

    PASS  equiv        6 of 6 items passed, 204 s
    PASS  electrical   13 of 13 items passed, 1356 s
    PASS  mutants      2 of 2 items passed, 1715 s
    OPEN  ir           0 of 2 items passed, 2145 s
    PASS  drc          3 of 3 items passed, 4037 s
            note: the deck ran on 612 of the die's 3060 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ssu_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
      rebuilt, faults, record

Setup +38.1 ps at SS, hold +8.9 ps at FF, shift setup +249.8 ps,
562.7 mW; no DRC marker in a judged rule on the default draw (612 of 3,060
windows). The unit's scan shift traced the same 56 chains on the moved
layout's netlists as on top_real23's (its chain file is equal byte for byte);
its simulation on the moved layout passed all 56 chains (69.9 min,
5.44 GB, beside the sign-off run).

Drop analysis again, on the rebuilt layout
------------------------------------------

On the layout rebuilt from an empty build (``runs/drc_seeds.rst``), the
drop row was tried again as ``signoff run signoff/ssu_top.toml --only
power,ir -j 4`` after a power run of the partition alone (91.31 mW, as in
the release run):

::

    PASS  power        4 of 4 items passed, 1200 s
    PASS  ir           2 of 2 items passed, 1906 s
            note: nothing fails under the pending row ssu_top:ir:drop/* in signoff 1.6d: remove the row if its fault is mended
    figures: power_mw=14.831

The run loaded no power in the partitions (macro power 0 mW, 14.83 mW in
all against signoff_top8's 562.7 mW): without the partition's full run in
the build folder, its own run's power is not taken. Its 1.04% on VDD (at
a leaf clock buffer of the spine) and 0.92% on VSS are the top's cells
alone, as signoff_top2 read 0.90%, and decide nothing about the row, which
stays open. A full run of the partition (about three hours here) before
the top's run is what the retry needs.
