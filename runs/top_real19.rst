top_real19: the top's last slews and its two V0 markers
=======================================================

top_real18's full sign-off run (signoff_top2) left two items on the layout:
28 pins over the 320 ps slew limit at SS, and two V0.M1.AUX.3 markers on
spine cells. top_real19 changes only the second ECO round of the top
(``flow/top/eco_slew.tcl``, ``flow/top/eco_moves.tcl``); every stage before
it is top_real18's, rebuilt by make with the same databases.

Diagnosis of the slews
----------------------

The earlier record put the slews down to the router reading long nets 20 to
35% lower than sign-off. Read again on top_real18's own extraction, the flow
sees every one of them, and higher than sign-off does (411.6 ps against
370.6 ps at the worst D pin), so the gap was not in the parasitics:

* 21 of the 28 pins are on the ``scan_en`` tree (clock gates' SE pins and
  the buffers before them). The functional SDC holds ``scan_en`` at 0, and
  the timer then checks no slew on the tree; sign-off checks it in every
  mode. With the case lifted the flow reads 27 pins over the limit, the 28
  of sign-off less one at 323 ps.
* Five nets on the spine are long wires from BUFx2 and BUFx4f drivers
  (154 to 213 um). Only the first ECO round repairs slews, and it prices
  these wires on global routes; the later rounds repair timing alone.
* Two input nets, ``fab_in_data[5]`` and ``fab_in_data[8]``, ran 342 and
  370 um from their pins to their port buffers, 196 um apart. Their pins lie
  beside an M6-to-M9 stack column over ``u_part1``; the spaced rule of the
  input wires bars the M7 tracks next to the stack's 1.6 um pads, and the
  router took the wires west, up past the spine's lower edge and back.

A probe on top_real18's final database swapped the drivers of the spine
nets for larger buffers with the extraction kept: BUFx6f took the
``scan_en`` nets from 378 to 181 ps, while the spine wires stayed at 292 to
320 ps even behind BUFx16f, so those need a buffer of their own.

Changes
-------

==============  ==========================================================  ===============================
Trial           Second ECO round of the top                                 Outcome (eco2, extraction)
==============  ==========================================================  ===============================
t19try          test inputs free, every net repaired to 30% under the       setup -86.5 ps: 681 nets
                limit                                                       buffered, among them cross-spine
                                                                            data nets whose new buffers
                                                                            routed slower than estimated
top_real19      test inputs free; only the nets with a load pin over 288    setup +5.2 ps, hold +13.7 ps;
                ps repaired (11 cell nets: 12 buffers, 12 resized), every   no pin over 288 ps with the
                other net held; the 5 port nets over 288 ps routed again    test inputs free; the two port
                without the spaced rule; cells ``_32315_`` and ``_31301_``  wires 197 um
                moved a site to the right
==============  ==========================================================  ===============================

Results
-------

Figures from the flow's final database and its extraction, SS.

===================================  ==============  ==============
Figure                               top_real18      top_real19
===================================  ==============  ==============
Worst input slew, test inputs held   411.6 ps        284.4 ps
Worst input slew, test inputs free   411.6 ps        284.4 ps
Pins over 320 ps, test inputs free   27              0
Setup WNS after the ECO              +5.4 ps         +5.2 ps
Hold WNS after the ECO               +13.7 ps        +13.7 ps
Cells after routing                  53,428          53,440
Router violations                    0               0
===================================  ==============  ==============

The clock trees are untouched by the round (trunk 272.8 to 298.8 ps at the
partition pins, registers 493.6 to 570.5 ps). The cells moved for the V0
markers were found in top_real18's DEF at the two marker points: each
point lies inside an OAI22x1 cell with a filler site to its right. The
partition's layout is unchanged (same DEF, LEF and Liberty views as
part_real16; its GDS differs only in the write date, and the GDS that
signoff_part4 judged is the one the top reads).

Whether the sign-off deck finds the markers gone, and no new one on the
nets that the round routed again, is for the top's full run
(signoff_top3).
