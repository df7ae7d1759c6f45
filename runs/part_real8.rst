part_real8: bounded array reads and the routed ECO
==================================================

The partition was built again from synthesis after two changes: the RTL of
the engine no longer reads past the end of its register arrays, and the flow
has a routed ECO stage between routing and finishing. Figures are in
``runs/runs.csv`` (row part_real8).

Reads past the end of arrays
----------------------------

Synthesis warned of eight reads that could index past the last entry (the
operand store's slots and beats, the staple sums, the coefficient sources,
the lanes' operand ports and the slot-full flags). Simulation gives x there
and the netlist any value, so the equivalence proof of part_real7 held only
with the reference's x values left free. Each read now gives zero past the
end; a slot place past the end reads as full for loads and as never loaded
for staging. Synthesis reports no such read now.

===========================  ============  ============
Figure                       part_real7    part_real8
===========================  ============  ============
Cells after synthesis        76,136        78,525
Placed setup WNS, SS         (not kept)    +79.2 ps
Clock tree setup WNS, SS     (not kept)    +38.7 ps
Routed setup WNS, SS         +11.3 ps      +0.9 ps
Routed hold WNS              +8.3 ps       +9.0 ps
Router violations            0             1
===========================  ============  ============

The one violation was an M1 corner spacing on net ``_052581_`` at
(171.24, 27.43) um, between plain logic cells.

Routed ECO
----------

The ECO stage (``flow/common/eco.tcl``) times the routed layout on the route
stage's extraction, repairs what misses its margins (5 ps setup, 8 ps hold),
and routes again the nets whose pins changed or moved, the nets of the cells
around them and the nets of the router's violations. Its first version timed
the layout with ideal clocks (the stage was missing from the list of stages
after the tree) and reported +28.8 ps; the stage now counts as one after the
tree. Its second version rerouted only the changed nets, and the router left
ten violations with open nets around a resized cell ("pins are walled in");
the stage now also frees the nets of the cells within 1 um of each changed
cell, and routes again, in rounds, around what is left::

    eco: routed setup 0.9 ps, hold 9.0 ps
    eco: 9 nets changed by repair, 146 beside them, 1 nets with router violations
    eco: route round 0 leaves 6109 violations
    eco: route round 1 leaves 0 violations

Setup repair resized three cells on the two failing paths (an output port
path, ``u_writeback.u_port.u_queue.head_data[144]`` to ``xb_wb_out_link[144]``,
and ``ctl_weight[5]`` into ``u_control.weight[5]``). After the ECO: setup
+5.1 ps and hold +8.9 ps at the flow's corners with extracted parasitics, no
router violation, clock insertion 248.0 to 281.2 ps with 33.2 ps of skew,
96,675 cells. The finishing stage reads +5.0 ps.

Two runs of the whole flow from the same inputs gave the same figures at
every stage, so the thread count pinned in the settings makes runs repeat.
