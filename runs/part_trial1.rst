part_trial1: partition flow on a stand-in engine
==================================================

The partition's RTL was complete but for the smearing engine. A stand-in
engine with the specified ports and a 192-bit accumulator kept the rest of
the partition alive, so the floorplan, scan, clock tree, routing and views
could be brought up on the real ports, banks and buffers. The floorplan was
sized for the planned 7,500 um2 of cells (``FLOORPLAN_CELL_AREA=7500``), which
gave a core of 180.6 x 149.6 um. The run reached the final stage, GDS and the
three timing views. Its utilization (15%) is not the target's, because the
engine's cells were missing.

Scan enable
-----------

The first placement met 16.6 ps of slack, with the worst paths ending at the
``SE`` pins of the scan flops::

    413.0  413.0 v input external delay
      8.8  421.8 v scan_en (in)
     ...
     44.3  588.2 v rebuffer2919/Y (BUFx12f_ASAP7_75t_SL)
      8.3  596.5 v u_input.write_link[30]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
     16.6   slack (MET)

``scan_en`` reaches every flop and cannot be registered, yet it carried the
functional port budget. The functional SDC now holds ``scan_en`` at 0 with a
written reason, and shift mode times it. With the case analysis the repair
left all 3,755 loads on one wire (the router warned of the fanout), so the
placement stage releases the case analysis for one design repair, with the
tester's driver on the port, and then sets it again. The router no longer
warns, and the placed slack rose to 96 ps.

Stacked SRAMs
-------------

The first detailed route ended with 6 M4 spacing violations, each where a
wire reached the lowest pin of an SRAM that stood directly on another. The
columns now leave ``part_stack_gap`` (0.54 um) between stacked SRAMs, and the
route closed with no violation.

Results
-------

==========  ========  ========  ========  ===========  =====  ======
Stage       WNS (ps)  TNS (ps)  Hold (ps) Cells        SLVT   DRC
==========  ========  ========  ========  ===========  =====  ======
floorplan   115.3     0         -19.2     13,285       5.1%
place       96.3      0         -14.3     14,072       3.3%
cts         72.0      0         15.0      16,902       2.3%
route       88.8      0         11.2      17,612       2.5%   0
final       88.7      0         11.3      17,612       2.5%
==========  ========  ========  ========  ===========  =====  ======

Global routing left 25 gcell edges over their adjusted capacity, all with
free tracks, so the overflow is 0. ``signoff run --early`` on the placed DEF
passed lock, placement (taps), exceptions, constrained and sdc, once the
partition's configuration gave port budgets for both modes. The floorplan
check passed every rule but utilization.

Open points
-----------

- The clock tree puts the SRAM clock pins about 120 ps before the registers
  (88 ps against 213 ps at SS), although each SRAM is behind a buffer of its
  own. The skew of 125 ps is over the 120 ps target. Setup slack was not
  short, so this run did not decide between delaying the SRAM branches and
  moving the buffers.
- Shift-mode timing was not run on the layout.
