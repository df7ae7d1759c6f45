signoff_part1: first full sign-off run of the partition
=======================================================

The partition at MULTIPLIERS = 2 was built from synthesis to GDS and views in
one pass of the staged flow (run part_m2: 75,619 cells after synthesis,
112,161 after routing, 254.4 x 151.7 um, routed setup WNS +13.6 ps and hold
-2.7 ps at SS on the flow's estimate, no router violation), and then judged by
`signoff run signoff/ssu_part.toml -j 2`. The run is the record that the
full sign-off reaches this design; it is not clean, and it was still running
the gate-level checks when this record was written.

Report lines
------------

::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    PASS  crossings    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed, 1247 s
    PASS  equiv        6 of 6 items passed, 3112 s
    PASS  macros       15 of 15 items passed
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold49397/A 0.3489 ns (at most 0.32)
            fail port_buffers: 8 ports meet logic with no buffer or pad between: ctl_start, part_rst_n, ...
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        32 of 36 items passed
            fail hold/func/FF: -0.006753 ns (at least 0), u_fetch.u_operands.head_data[79]$_DFF_P_/QN
                 to u_engine.u_store.links[14][79]$_DFF_P_/SI; 3 of 52102 endpoints miss
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed
    ERROR power        0 of 1 items passed
            error run: the workload test=workload,multipliers=2 fails on the final netlist: no verdict after 40 minutes
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed

Setup passes in every mode and corner with extracted parasitics and 5% OCV.
Paths that touch the SRAMs rest on their typical-only views and are estimates.

Diagnosis and next steps
------------------------

* rtl: the engine wrote register arrays one element at a time under their own
  clock gates, which the reader took for memories with clashing write clocks.
  Each element is now a register of its own (commit "Keep gated register
  arrays out of memory inference"), so the next layout reads clean.
* electrical: the flow buffers only the ports that repair touched; it must
  buffer every switching port. One hold buffer drives a 0.35 ns slew.
* slack: the hold misses are a few picoseconds on scan-input paths that the
  routed repair left; the next layout repairs hold after routing with
  extracted parasitics, and an ECO can add the last buffers.
* power and ir: a 4x4x4x4 sweep on six gate-level partitions does not finish
  in the check's time. The power run needs a shorter window of the workload
  or more patience, which the next run must settle.

Not reached in this run when it was recorded: gatesim, mutants, drc, levels,
goals and record.
