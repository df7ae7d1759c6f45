part_trial2: clock tree, gate and equivalence on the stand-in engine
=====================================================================

This run repeats part_trial1 on the same stand-in engine and the same
``FLOORPLAN_CELL_AREA=7500``, to bring up what does not depend on the
engine's size: the clock tree, the figures that the CI gate reads, and the
equivalence of the routed netlist with the RTL. The floorplan now follows the
plan's terms (escape band and far-edge halo included), so the core grew from
180.6 x 149.6 um to 191.8 x 153.9 um.

Clock tree
----------

In part_trial1 the tree builder put the SRAMs on a macro tree of their own.
Each SRAM had a buffer, but the SRAM clock pins still arrived about 120 ps
before the registers (88 ps against 213 ps at SS), so the skew was 125 ps.

The SRAM clock pins are now taken off the clock before the tree is built.
Once the register tree stands, each SRAM gets a ``BUFx12f`` in the escape
region beside its clock pin, and its input is hung on the tree point whose
timed arrival brings the SRAM within 8 ps of the registers' median. The tree
is built of ``BUFx12f`` cells, LVT or SLVT, with the clock wires estimated on
M5. The clock stage log shows the choice::

    cts: registers clocked from 170.8 to 182.7 ps, median 176.2 ps
    cts: u_banks.g_bank\[0\].u_bank.u_high.u_macro clocked -0.3 ps from the median, from clknet_leaf_4_core_clk
    cts: u_writeback.u_buffer.u_macro clocked +12.3 ps from the median, from clknet_3_6_0_core_clk

Hold repair after the tree put buffers on the port paths and took the setup
slack of ``part_rst_n`` below the 35 ps margin (32.1 ps). Setup and hold are
now repaired twice in turn, with the setup margin kept during hold repair.

All figures are at SS, from the ``core_clk`` pin to every register and SRAM
clock pin, and are written to each stage's JSON.

==============================  ==============  ==============
Figure                          part_trial1     part_trial2
==============================  ==============  ==============
Insertion, clock tree stage     88 to 213 ps    172 to 220 ps
Skew, clock tree stage          125 ps          48 ps
Insertion, routed, extracted    not measured    143 to 194 ps
Skew, routed, extracted         not measured    51 ps
SRAM clock pins, routed         88 to 93 ps     143 to 171 ps
Setup WNS after the tree        72.0 ps         42.2 ps
Setup WNS after routing         88.8 ps         49.1 ps
Hold WNS after routing          11.2 ps         8.6 ps
Router DRC                      0               0
==============================  ==============  ==============

After routing the SRAM clock pins land up to 22 ps before the registers'
median of 166 ps, because the estimate priced their long branch wires higher
than extraction did. The latest sinks are registers behind clock gates, which
repair delayed on purpose. The registers themselves span 171 to 183 ps after
the tree is built.

Gate and equivalence
--------------------

The routed stage's JSON holds every figure that the CI gate reads, and
``make part-gate`` passed all ten checks. The gate was seen to fail on a
constraint file with three names that match nothing, and on a routed layout
that was broken on purpose (output delays removed, one macro moved onto
another, one net's wires deleted, the M5 straps of VDD cut, 400 ps of setup
uncertainty and 200 ps of hold uncertainty)::

    gate: FAIL flow_ssu_part_unconstrained: unconstrained_endpoints = 474, against no endpoint without a timing check
    gate: FAIL flow_ssu_part_macros: macro_faults = 1, against every macro placed, in the core and apart
    gate: FAIL flow_ssu_part_power: power_grid_faults = 1, against every supply shape joined
    gate: FAIL flow_ssu_part_unrouted: unrouted_nets = 1, against no net without wires
    gate: FAIL flow_ssu_part_drc: drc_violations = 510, against no violation left by the router
    gate: ssu_part FAIL (1 passed, 0 pending, 9 failed)

``make part-equiv`` proved the routed netlist, with its eight scan chains,
equal to the RTL with ``scan_en`` held at 0 and ``scan_out`` compared on
neither side (3 s). A copy of the netlist with one ``AND2x2`` turned into an
``OR2x2`` was found not equivalent.

Not checked
-----------

The stand-in engine has 3,817 registers, so the floorplan check still fails
on utilization, and ``signoff run --early`` was not run on this layout,
because its configuration names the real RTL. Shift-mode timing was not run.
