top_real26: the top on part_real18's views, stopped in its first ECO round
==========================================================================

The top laid out again from its floorplan at commit ``89504e2``, because
part_real18's timing views changed its floorplan stamp (synthesis wrote
the same netlist).

==========  ======  ========  ========  =======  ======  =========
Stage       Cells   Setup ps  Margin    Hold ps  SLVT    Router
==========  ======  ========  ========  =======  ======  =========
placement   43,665  +69.6     70, missed  +12.6  29.7%
clock tree  44,919  +28.7     35, missed  +15.0  22.6%
routing     46,074  +21.9     0, met     +1.3    32.2%   0
==========  ======  ========  ========  =======  ======  =========

Unlike top_real24, the route stage closed (no violation after its sixth
optimization iteration) and was extracted. The first routed ECO round
changed 2,437 nets and freed 17,876 beside them; its first detailed route
ran 30 rounds and left three M7 shorts between ``fab_out_data[158]`` and
``fab_in_data[169]`` at x = 381.9 um, 2 to 3.4 um above the south edge, in
the pin field over u_part1. The next route round, from the wires of the
nets around them, sat between 401 and 450 M7 shorts for twelve iterations
(about eleven minutes), and the run was stopped at 21:08 UTC. The pins stand
on every second M7 track along the south edge and the input wires keep
three times the spacing on M7, which leaves that field without spare
tracks; the same kind of pinned shorts stopped top_real24's first route.
No later stage ran, and the move list that caused the rebuild was taken
back (``runs/part_real18.rst``).
