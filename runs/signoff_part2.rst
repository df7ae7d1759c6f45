signoff_part2: full sign-off runs of the partition on part_real9
================================================================

The partition of the present RTL, built by ``make part-final`` as part_real9
(78,525 cells after synthesis, 96,677 after routing and the routed ECO,
264.0 x 156.1 um, setup +5.8 ps and hold +7.9 ps at the flow's corners on
the extraction, no router violation), was judged by
``signoff run signoff/ssu_part.toml -j 6 --record``, with patience 3.

Three runs were made on this layout. The first two stopped at items that
the pending list still named although they passed (the port buffers, the
hold misses, the DRC row), because the run reads the list when it starts;
the second one had passed every check up to DRC, gate-level simulation
included, when it was stopped. The third run, below, went through every
check in 77 minutes. A fourth run, with the IR drop listed as pending, went
through every check in 91 minutes and ended::

    PASS  mutants      2 of 2 items passed, 5458 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN ssu_part (not signed off): 27 passed; open: ir

and the top's levels check, run on its own afterwards, reads that report::

    OPEN  levels       0 of 1 items passed, 29 s
            fail ssu_part: build/signoff/ssu_part/report.json says OPEN

Report lines of the third run
-----------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  bench        13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  rtl          7 of 7 items passed, 1598 s
    PASS  coverage     3 of 3 items passed, 1756 s
    PASS  routing      6 of 6 items passed, 2366 s
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed, 2651 s
    PASS  power        3 of 3 items passed, 4263 s
    PASS  drc          3 of 3 items passed, 4295 s
            note: the deck ran on 87 of the die's 432 windows; --seed draws others
    PASS  gatesim      20 of 20 items passed, 4346 s
    FAIL  ir           0 of 2 items passed, 4410 s
            fail drop/VDD: 1.04 % (at most 0.8), 7.28 mV at u_banks.g_bank[1].u_bank.u_high.u_macro_clock_buffer (27.108, 129.33)
            fail drop/VSS: 0.99314 % (at most 0.8), 6.95 mV at u_banks.g_bank[1].u_bank.u_high.u_macro_clock_buffer (27.108, 129.6)
    PASS  mutants      2 of 2 items passed, 4638 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=78514 power_mw=89.909 setup_slack_ns=0.008326 hold_slack_ns=0.004543 ...
    SIGNOFF FAIL ssu_part (not signed off): 26 passed; failed: ir

Setup and hold pass in both modes at every corner with extracted parasitics
and 5% OCV (worst setup +8.3 ps, hold +4.5 ps). Power (89.9 mW at TT on
the workload) and the paths that touch the SRAMs rest on the kit's
typical-only SRAM views and on the power figures of the limits, so they are
estimates. The DRC deck ran on a sample of 87 windows of 432.

Diagnosis
---------

* ir: the drop peaks at the clock buffer beside the high SRAM of bank 1, on
  the partition's west edge, where the M5 and M6 straps are interrupted by
  the SRAM columns. The grid over and between the SRAMs needs more straps;
  that changes the layout and was not done in this session. The item is in
  ``signoff/pending``.
* Everything else passes on this layout, including the gate-level runs of
  the ten bench runs from three random starts and from all ones, on the
  synthesized and the final netlists, and the gate-level workload for power
  within the tripled time-out.
