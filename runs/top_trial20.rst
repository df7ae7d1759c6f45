Top stage margins: top_trial20a to top_trial20f
===============================================

The top misses three of its stage margins on top_real19: placement +51.4 ps
against 70, clock tree -38.6 ps against 35 and routing -16.2 ps against 0.
These trials aimed at all three misses. Each restarted from
top_real19's placed database (or from a placement of its own, where the
netlist changed), on the partition views of part_real16, and was judged at
the clock tree stage and, where that stage looked right, after detailed
routing with extraction. None of them was adopted, and nothing of them is in
the flow.

Causes
------

The clock tree miss is one path, from ``fab_out_ready`` to the enable of the
fabric port's output clock gate ``u_fabric_port.u_out_gate.u_icg``:

.. code-block:: text

                      279.7  279.7   clock network delay (propagated)
                      450.0  729.7 v input external delay
     1   44.9   82.3   32.5  762.2 v fab_out_ready (in)
     1   10.9   34.9  163.0  925.2 v rebuffer14395/Y (BUFx6f_ASAP7_75t_SL)
     ...
                            1072.0   data arrival time
                      100.7 1100.7   clock network delay (propagated)
                            1080.7 ^ u_fabric_port.u_out_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                             -38.6   slack (VIOLATED)

The gate clocks all 256 bits of ``out_data_q``. The tree builder balances
those registers with the rest of ``fabric_clk`` (258 to 266 ps) and puts
160 ps of tree below the gate, so the gate's own clock pin sits at 100.7 ps,
while the input's budget counts from the registers' mean. The input then
crosses u_part1 on a 200 um wire, which the placement estimate prices at
about 130 ps.

The routing miss is on the crossbar's arbitration paths. Their launch
register is clocked 77 ps after their capture register: the core clock's
registers spread from 479.7 to 558.9 ps once routed, against 516.5 to 540.0
ps at the clock tree stage. Timing the clock pins of both stages side by side
shows the cause. The ungated branches arrive 20 to 36 ps sooner once routed
than the estimate said, and the branches behind clock gates arrive up to
28 ps later, so gated launch registers end up late against ungated capture
registers.

Trials
------

The flow runs the top on six threads. The trials ran on three or four, and a
baseline on three threads (top_trial20a) was run first, because the thread count
alone moves these figures: the same placed database gives -23.3 ps at the
clock tree stage on three or four threads against -38.6 ps on six.

============ ============================================================= ========= ========== ============= =============
Trial        Change                                                        Placement Clock tree Routed        Routed TNS
============ ============================================================= ========= ========== ============= =============
top_trial20a none (baseline, 3 threads from top_real19's placement)        +51.4     -23.3      -20.3         -359.9
top_trial20b the tree builder may copy integrated clock gates              +51.4     -23.3      not run       not run
top_trial20c no non-default rule on any clock net                          +51.4     -23.3      -20.3         -359.9
top_trial20d the output register gated in 8 slices of 32 bits (RTL)        +53.9     0.0        not run       not run
top_trial20e top_trial20d and 40 ps of useful skew in the tree             +53.9     -9.7       -17.3         -18.1
top_trial20f top_trial20e and each FIFO entry gated in 8 slices (RTL)      +5.8      -14.8      not kept      not kept
top_trial20g an input register for the decoder's links in the switch (RTL) +36.9     not run    not run       not run
top_trial20h a two-packet input buffer in the decoder (RTL)                +63.0     not run    not run       not run
top_trial20i top_trial20e and top_trial20h together                        +62.8     +22.1      no extraction no extraction
============ ============================================================= ========= ========== ============= =============

Figures are setup WNS and TNS in ps at SS, as each stage's record gives them.

- top_trial20b changed nothing: no gate was copied (the output gate is a kit
  cell instantiated in the RTL), and its DEF equals top_trial20a's.
- top_trial20c changed nothing either. Its DEFs equal top_trial20a's at the
  clock tree and once routed, so the routed spread does not come from the
  rule on the tree's upper levels.
- top_trial20d moves each slice's gate next to its 32 registers. The gate's clock pin
  comes at 195.1 ps instead of 107.6 ps and the path to it has +64.4 ps. The
  stage is then limited by two sequencer port paths across u_part1
  (``u_sequencer.seq_error`` to its output at 0.0 ps, ``seq_start`` to
  ``u_sequencer.start_request`` at +3.4 ps), whose 200 um wires the
  placement estimate prices at about 150 ps each.
- top_trial20e lets the tree spend up to 40 ps of skew where a path gains by it. At
  the clock tree stage every path but ``seq_start`` (-9.7 ps; its register
  is clocked 79 ps before the budget's reference) has +36.8 ps or more. Once
  routed, the crossbar's arbitration paths have +3.8 ps or more and the TNS
  falls from -359.9 to -18.1 ps. The worst routed path is now the write
  side of the fabric output FIFO into an entry's clock gate
  (``u_out_fifo.g_entry[6].u_gate.u_icg``, -17.3 ps), the same early-gate
  shape as the clock tree miss, since each entry gates 256 bits.
  Routed and extracted, ``seq_start`` to ``u_sequencer.start_request`` has
  +57.4 ps in the release layout (flat timing check of
  ``runs/release_1_0.rst``), so that clock tree figure is the placement
  estimate of the wire over u_part1.
- top_trial20f slices those entry gates too. The 112 extra gates and their enable
  trees disturbed placement (+5.8 ps on the crossbar-to-decoder paths), so it
  is worse at every stage.

The placement miss runs from the crossbar's source registers through the
switch's arbitration into the decoder's ``in_ready`` and so into the load
enable of all 256 ``u_decoder.packet`` bits, across the spine in one cycle.
top_trial20g (on the flow's six threads, from synthesis) gave the decoder's
links an input register in the switch, the same one-entry register with a
registered ready that each partition's responses have, so ``in_ready`` no
longer waits for the arbitration. The arbitration paths left the worst list,
but the placed WNS fell to +36.9 ps on the decoder's own path from its header
bits (``u_decoder.packet[250]``) through ``in_ready`` to the 256 load
enables, which are spread over 350 um of the spine with the FIFO storage and
the switch's inputs that the packet bits feed. The register also halves the
rate at which the decoder can hand links to the switch. Cutting that
path needs the packet register's load enable itself to come from a register
(a two-entry buffer in front of the decoder).

top_trial20h (six threads, from synthesis) is that buffer. The decoder keeps
two packets in slots of its own, its ready to the FIFO and each slot's load
enable come from registers, and the decoded packet is the slot that a read
pointer selects. The crossbar-to-decoder paths left the worst list, and the
placed WNS rose to +63.0 ps. The paths under 70 ps are now
``seq_start`` into ``u_sequencer.start_request`` (+63.0 ps, on the placement
estimate of its wire over u_part1; +57.4 ps routed and extracted, with the
clock tree's skew, in the release layout), a switch target into u_part5
(+69.1 ps), and the read pointer into the switch's target slots (+70.4 ps).

top_trial20i puts the sliced output gate, the useful skew and the decoder's
buffer together, on six threads from synthesis. Placement gives +62.8 ps and
the clock tree +22.1 ps, where every path under 35 ps is a sequencer port
on its wire over u_part1 (``seq_start`` +22.1 ps, ``seq_status[1]`` +31.4
ps). The top's testbench passes on this RTL (16 of 16 runs, 216.2 cycles a
link, by ``signoff run signoff/ssu_top.toml --only bench`` on the trial's
tree). Detailed routing, though, ended after 58 minutes with 9 violations
left, against 12 minutes and none on top_real19, and extraction refuses a
layout with faults, so the routed stage has no figure.

Result
------

No trial meets all three margins, and none is in the flow. Together they
take every path inside the top off the placement and clock tree misses: the
sliced output gate and useful skew clear the clock tree miss's path and cut
the routed TNS from -359.9 to -18.1 ps, and the decoder's input buffer lifts
placement to +63 ps. What is left is of two kinds: the sequencer's port
paths, whose wires over u_part1 the placement estimate prices slower than
they route, and wide clock gates whose clock pins sit far up their trees
(the FIFO entries'). The RTL changes need a new top sign-off run (bench,
coverage, mutants and equivalence on the new RTL) and a routable layout, so
they wait for the next layout of the top. Not tried: an estimate that prices
the port wires over the partitions as the M7 wires they are.
