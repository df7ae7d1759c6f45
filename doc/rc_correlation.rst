RC correlation record
=====================

Before routing, the flow prices every net from the per-layer and per-wire
values in ``flow/rc/part.tcl`` and ``flow/rc/top.tcl``, which were fitted to
the kit's OpenRCX extraction of routed layouts of each level
(``runs/rc_fit.rst``). The record compares that estimate, on the placed
positions of the final layout, with the extraction of the same layout. You
write it with ``make check-rc-part`` and ``make check-rc-top``.

Targets are the specification's: the estimated total net capacitance within
5% of the extraction, and the estimated slack of each of the 100 worst setup
endpoints within 15 ps of its extracted slack.

Release run
-----------

Figures from the release run (``runs/release_1_0.rst``), on part_real16 and
top_real19 as ``make`` builds them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ssu_part``
     - ``ssu_top``
     - Target
   * - Wire values, signal (R kohm/um, C fF/um)
     - 0.02823, 0.2125
     - 0.02715, 0.2229
     -
   * - Extracted total capacitance
     - 427.67 pF
     - 413.03 pF
     -
   * - Estimate, total capacitance
     - -1.46% (wire alone -2.98%)
     - -2.85% (wire alone -3.73%)
     - within 5%: met
   * - Global-route estimate, total capacitance
     - +0.86%
     - +1.54%
     -
   * - Worst 100 endpoints, estimate minus extraction
     - -31.7 ps at ``u_service.xb_req_in_ready``, 85 within 15 ps
     - +75.4 ps at ``u_decoder.u_config.g_owner[5].pending_table[55]``, 45
       within 15 ps
     - within 15 ps: missed
   * - Same endpoints, global-route estimate
     - +32.3 ps
     - +99.2 ps
     -

The capacitance meets its target at both levels. The slack does not: one
signal wire value per micron fits the short coupled nets and the long lone
wires (port wires, the wires over the partitions to their pins) only on the
mean, and the worst endpoints sit on such wires. The item is open in
``signoff/pending`` (``rc_correlation``).
