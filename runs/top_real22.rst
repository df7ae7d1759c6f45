top_real22: port cells above their pins, and top_trial22
========================================================

top_real21's sign-off run (signoff_top4, stopped after its drop check)
failed the slew check on two input pins:

::

    FAIL  electrical   7 of 13 items passed, 1500 s
            fail slew/func/SS: 2 pins over; worst input97/A 0.456 ns (at most 0.32), load_slew24339/A 0.441 ns (at most 0.32)

The flow's final report listed both (394.7 and 354.2 ps). ``input97``
buffers ``fab_in_data[186]``, whose wire the second ECO round had routed
again without the spaced rule: 225 um of M7 and 75 um on M2 to M6, because
the buffer stood 9.6 um along the spine from the pin. ``load_slew24339``
buffers ``fab_in_data[172]``, which kept its rule and its wire but came out
of the round over the limit.

Fix
---

The slew round (``flow/top/eco_slew.tcl``) now moves each port net's own
cell above its pin when it stands more than 5 um along the spine from it,
before legalizing. On top_real21's database the round moved four buffers
(``input97`` by 9.6 um, three others by 5.5 to 6.5 um), and the flow's final
report lists no slew over the limit. Setup is +19.0 ps and hold +10.5 ps
after the ECO. top_real22 is that layout; every stage before the second ECO
round is top_real21's. ``signoff run --only electrical`` on it passed 13 of 13
items.

top_trial22: stage margins met, clock limits missed
---------------------------------------------------

top_real21 still missed two stage margins, at placement (+66.3 ps) and at the
clock tree (+14.6 ps). Two changes were tried together on the flow's six
threads from placement:

* The top's port wires cross ``u_part1`` on M7, the only signal layer above
  the partition's obstruction. The placement estimate priced each 197 um
  wire with the mean signal values (``seq_start`` +14.6 ps at the clock
  tree, +93.0 ps routed and extracted). Placement and the clock tree stage
  estimated the two-pin port nets that run mostly over the partition with
  the fitted M7 values instead.
* The clock tree stage's setup repair stopped at the worst end with dozens
  of paths 1 to 4 ps under the 35 ps margin (+31.6 ps with the first change
  alone), and its log offered a setting that closes every end within
  reach. The stage ran with it.

================  ============  ============
Stage             top_real22    top_trial22
================  ============  ============
Placement         +66.3         +71.9
Clock tree        +14.6         +50.2
Routing           +16.7         +25.5
Routed ECO        +19.0         +6.3
Hold after ECO    +10.5         +13.4
Cells             49,875        50,832
================  ============  ============

top_trial22 met every stage margin, but the project's clock check failed
it:

::

    clock: ssu_top      10428         -         -     657.9
    clock: insertion 522.7 to 657.9 ps, skew 135.2 ps (at most 120)
    clock: latest u_fabric_port.u_out_fifo.g_entry[4].entry_data[232]$_SDFF_PP0_/CLK

The tree behind that FIFO entry's clock gate spends 107 ps on one stage
whose input wire is long, where top_real22's whole unit stays within 592.7
ps and 77.4 ps of skew. The clock limits come from the plan, the stage
margins from the flow, so top_real22 is the layout that goes to sign-off and
both changes were taken out of the flow again. Its clock tree record also
read -33.4 ps of hold on ``scan_in[50]`` into a scan input: with the mean
values that path has +32.4 ps on the stage's database, and the stage's hold
repair ended at +15.0 ps in its own view, so it did not see the M7 values
there.
The ECO rounds repair hold on the extraction, so it did not reach the
layout, but an estimate that differs between a stage's repair and its
record would need that fixed before it goes into the flow.

Not tried: a tree for the output FIFO's entry gates that is built apart and
balanced to the registers, which top_trial22's placement would need.

Sign-off run
------------

signoff_top6 is ``signoff run signoff/ssu_top.toml -j 6 --record`` on
top_real22, after the partition's PASS run of the release (part_real16),
from 07:21 to 10:05 UTC. The unit's scan shift ran beside it on a second
build folder whose netlists equal top_real22's byte for byte.

::

    PASS  electrical   13 of 13 items passed, 2235 s
    OPEN  ir           0 of 2 items passed, 4223 s
            fail drop/VDD: 3.7511 % (at most 2.2), 26.3 mV at u_part3 (109.728, 352.263)
            fail drop/VSS: 3.6561 % (at most 2.2), 25.6 mV at u_part2 (561.6, 98.253)
    PASS  mutants      2 of 2 items passed, 6168 s
    PASS  drc          3 of 3 items passed, 9672 s
            note: the deck ran on 612 of the die's 3060 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN ssu_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==============  ==============
Figure                          release_1_0     signoff_top6
==============================  ==============  ==============
Layout                          top_real19      top_real22
Setup, func, SS                 +7.6 ps         +30.5 ps
Setup, shift, SS                +264.8 ps       +169.8 ps
Hold, FF                        +13.6 ps        +11.3 ps
Worst slew, SS                  301.2 ps        303 ps
Power at the workload           562.9 mW        562.1 mW
Drop, one-node load             6.527% VDD      3.751% VDD
Mutants (all, control)          29/30, 17/20    29/30, 17/20
DRC windows, no marker          612 of 3060     612 of 3060
==============================  ==============  ==============

The record check is not applicable in a run that records, and
``runs/signoff.csv`` holds this run's figures. The drop stays the one open
item, with the analysis's one-node load. The project's drop check on this
layout and this run's power reads the top's share at 1.395% on VDD and
1.273% on VSS. Only the default window draw of DRC was run on this layout.
