part_real17: the partition with the repaired engine
===================================================

The engine now forms Omega from the hermitian conjugate of the staple sum and
keeps the staple sums in 19 bits. Both change the microprogram and the
staple-sum registers, so the partition was laid out again from synthesis
(commit ``9a77d2c``, and again from ``244b500`` with the same layout). The
flow is unchanged apart from the stage records, which now give the SLVT
share over cells with transistors.

Stage figures
-------------

============  ======  ========  ========  =======  ======  ==============
Stage         Cells   Setup ps  Margin    Hold ps  SLVT    Clock ps
============  ======  ========  ========  =======  ======  ==============
synthesis     77,823  +102.4    70, met   -20.1    18.5%
placement     89,436  +62.1     70, missed  -13.9  21.5%
clock tree    94,360  +27.8     35, missed  +14.6  17.6%   257.7 to 286.7
routing       95,656  +8.3      0, met    +11.7    19.9%   236.8 to 277.0
ECO, final    95,660  +8.3      0, met    +11.7    19.9%   236.8 to 277.0
============  ======  ========  ========  =======  ======  ==============

part_real16, on the engine before the repair, gave +71.4, +47.6, +31.4 and
+15.4 ps with 99,807 cells. The router left no violation, and both ECO
rounds found nothing to repair above their margins.

Misses
------

The clock tree stage misses its margin on the input register's clock gate,
whose enable comes straight from ``xb_in_valid``::

    Startpoint: xb_in_valid (input port clocked by core_clk)
    Endpoint: u_input.u_in_gate.u_icg
              (rising clock gating-check end-point clocked by core_clk)
                          271.9  271.9   clock network delay (propagated)
                          413.0  684.9 ^ input external delay
                          132.8  821.8   clock network delay (propagated)
                          -53.4  748.4   library setup time
                                  27.8   slack (MET)

The gate clocks the 212 flip-flops of ``link_q`` and ``tag_q``, whose own
subtree takes about 86 ps, so the tree builder hangs the gate at 133 ps,
about 140 ps before the register mean that the port budget counts from.
On part_real16 the same gate hung two levels deeper (154.7 ps) and its
enable had about 50 ps to spare. The placement stage's repair named the same
enable as its worst end from its sixth step on and stopped at +61.8 ps of
its own estimate, leaving four multiplier and CORDIC paths of the engine
between +62.1 and +68.2 ps, although static timing with ideal clocks gives
that enable +191.0 ps.

part_trial18 split the gate into four of about 50 flip-flops each. The
gates then hung 42 ps later, and placement met its margin (+70.8 ps), but
the enable fanned out to four gates placed apart and its buffering took two
inverters (48 ps), so the clock tree stage read +28.0 ps. The routing stage's
repair at global routing was taken back for the hold slack it cost, and the
routed stage read -36.8 ps on ``u_engine.rom_q`` into the lanes' operand
registers. The first routed ECO round then grew from 33 router violations to
7,038 in its second detailed-routing pass and was stopped. The split was
reverted, and the single gate's layout came back exactly.

Both misses stay in ``signoff/pending``. The paths at the routed and final
stages, which the requirements judge at zero, meet.

Sign-off
--------

signoff_part5, the first full run on this layout, failed electrical: five
clock gates' SE pins in the engine's lane words read 325.5 ps of slew
against 320 ps, in both modes. The functional constraints hold ``scan_en``
at 0, so the routed ECO's repair never saw its tree. The slew repair of the
top's second ECO round, which lifts the case on the test inputs, now runs
in the partition's second round too (``flow/common/eco_slew.tcl``). It
repaired three nets with two cells and left timing as it was (+8.3 ps, hold
+11.7 ps, 95,662 cells); the run was stopped and signoff_part6 judged the
repaired layout (``runs/signoff_part6.rst``).
