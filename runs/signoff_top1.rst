signoff_top1: first full sign-off run of the top
=================================================

The top of the present RTL, built by ``make top-final`` as top_real12
(27,796 cells after synthesis, 57,318 after routing and two routed ECO
rounds, 818.1 x 376.9 um, setup +4.8 ps and hold +12.9 ps at the flow's
corners on the extraction, no router violation), with the part_real9 views,
was judged by ``signoff run signoff/ssu_top.toml -j 6 --record`` (patience
3). An earlier start stopped at once: the netlist reader refused a trunk
buffer and its net of the same name, which the flow now names apart.

Report lines
------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 46 s
            note: unread inputs that are listed: 35
    PASS  design       14 of 14 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  rtl          6 of 6 items passed, 321 s
    PASS  placement    4 of 4 items passed, 323 s
    PASS  bench        14 of 14 items passed, 344 s
    PASS  coverage     3 of 3 items passed, 591 s
    FAIL  crossings    1 of 2 items passed, 703 s
            fail unlisted/func: 3915 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
                 u_fabric_port.u_out_fifo.u_read_reset.stage2 (fabric_clk), ...
    PASS  lvs          7 of 7 items passed, 1489 s
    PASS  gatesim      20 of 20 items passed, 1635 s
    PASS  power        4 of 4 items passed, 1718 s
    PASS  grid         7 of 7 items passed, 1818 s
    ERROR ir           0 of 2 items passed, 1818 s
            error drop/VDD: power.sources: ['M9', 30.613, 8.127] lies on no wire of VDD
    PASS  macros       7 of 7 items passed, 1864 s
    FAIL  electrical   12 of 13 items passed, 2079 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: fab_in_data[128],
                 fab_in_data[131], fab_in_data[143], fab_in_data[145]
    PASS  parasitics   3 of 3 items passed, 2083 s
    FAIL  slack        39 of 45 items passed, 2085 s
            fail removal/shift/SS: -0.23084 ns (at least 0), core_rst_n to
                 u_core_reset.u_core_sync.stage2$_DFF_PN0_/RESETN; 8 of 14 endpoints miss
            fail hold/shift/SS: -0.14938 ns (at least 0), fabric_rst_n to u_core_reset.abort_q$_DFF_P_/D;
                 46 of 27191 endpoints miss
            (the same two at TT, -0.182 and -0.126 ns, and at FF, -0.155 and -0.113 ns)
    PASS  corners      11 of 11 items passed, 2085 s
    PASS  exceptions   3 of 3 items passed, 2962 s
    PASS  clocks       16 of 16 items passed, 2962 s
    PASS  constrained  19 of 19 items passed, 2962 s
    PASS  sdc          23 of 23 items passed, 2962 s
    PASS  routing      6 of 6 items passed, 3674 s
    PASS  mutants      2 of 2 items passed, 3794 s
            (28 of 30 and 17 of 20 caught; five survivors, listed in the README)
    FAIL  drc          3 of 5 items passed, 5863 s
            fail rule/M7.W.2: 1440 of 'Max. horizontal width of M7 : 640nm' at (494.58, 149.55) in ssu_top,
                 (490.20, 149.94) in ssu_top, (498.95, 149.94) in ssu_top and 1437 more; stock blocks have none
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
                 perpendicular to the M1 length' at (464.62, 187.25) in ssu_top; stock blocks have none
            note: the deck ran on 631 of the die's 3154 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail ssu_part: build/signoff/part_drc/report.json says FAIL
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=28166 power_mw=14.784 setup_slack_ns=0.007118 hold_slack_ns=-0.23084
             link_multiplier_cycles=432.4 ...
    SIGNOFF FAIL ssu_top (not signed off): 23 passed; failed: crossings, ir, drc, slack,
             electrical, levels

The functional mode meets setup and hold at every corner with extracted
parasitics and 5% OCV, with the partitions timed by their Liberty views.

Runs of single checks on the same layout
----------------------------------------

The configuration lacked the crossing entries and the bump feed points were
those of an earlier floorplan. Both were completed after the full run had
started (commits "List the top's crossings and reserved inputs ...", "Put
the scan-mode reset bypass first ..." and "Regenerate the top's bump feed
points ..."), and the two checks were run again on their own::

    signoff run signoff/ssu_top.toml --only crossings --out build/signoff/top_crossings
    PASS  crossings    8 of 8 items passed, 98 s
            note: listed with a reason, and not verified: other/core_rst_n, static/scan_in

    signoff run signoff/ssu_top.toml --only power,ir --out build/signoff/top_ir
    PASS  power        4 of 4 items passed, 763 s
    FAIL  ir           0 of 2 items passed, 1252 s
            fail drop/VDD: 2.383 % (at most 2.2), 16.7 mV at clkbuf_2_1__f__15553_ (490.644, 207.63)
            fail drop/VSS: 2.2207 % (at most 2.2), 15.5 mV at clkbuf_leaf_11__15557_ (511.272, 200.88)
    figures: power_mw=14.784

Diagnosis
---------

* slack, shift mode: with ``scan_mode`` at 1 the reset pins reach the reset
  synchronizers' clears and the abort logic directly, and the shift SDC
  times them against both clocks with the tester's budget, minimum 0. The
  flow repairs hold on the functional SDC only, where the pins' hold is a
  false path, so nothing repaired these 8 removal and up to 247 hold
  endpoints. The routed ECO needs a second mode.
* electrical: the top's flow buffers no port itself; repair buffered every
  other input for its long wire.
* ir: the drop peaks in the middle of the spine, at the crossbar's clock
  buffers, 2.38% against the top's 2.2% share. The spine's M8 and M9 mesh
  or its bump pitch must be denser there.
* drc: the M7 markers are shapes of 1.39 x 0.26 um running across M7's
  direction at the spine's south edge near x = 494 um, where the south
  pins' wires come over u_part1 and u_part2 into the spine; their source
  (router jogs or pin access) was not traced in this session.
* levels: the check took the newest partition report on this GDS, a DRC-only
  run whose pending row no longer matched; the partition's full run failed
  its IR drop in any case.

Each open item stands in ``signoff/pending`` with its figure.
