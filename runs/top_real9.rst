top_real8b to top_real12: the crossbar's far paths and the top's hold
======================================================================

These runs take the top through routing on the views of part_real7 (top_real8b)
and of part_real9 (from top_real10 on). Figures are from the routed layout
with extracted parasitics at SS unless they say otherwise; rows are in
``runs/runs.csv``.

Hold buffers on partition outputs
---------------------------------

top_real8b (the top's registers 40 ps after the partitions' mean register)
ended at -46.0 ps of setup and -2.2 ps of hold with 61,479 cells, of which
12,500 were hold buffers and 11,932 setup buffers. Tracing each hold
buffer chain to its endpoint gave 1,521 chains into the D pins of the
crossbar's input registers, fed by partition outputs, and 870 into scan
inputs. The partition's fast view gives its data outputs 200 to 230 ps
after its clock pin, and the top's registers came 40 ps after the
partitions' registers, so each output bit needed about 60 ps of buffers,
and the ready paths ran through them::

    u_part3/xb_in_ready -> ... AO32x1 -> 5 x hold BUFx4 -> g_source[4].u_rsp.hold_valid/D   -36.0 ps

top_real9 moved the top's registers to 15 ps before the partitions', and
still inserted 9,628 hold buffers at routing. On the routed extraction the
worst path of that repair (``u_part5/xb_rsp_out_link[188]`` into
``g_source[5].u_rsp.hold_data[188]``) met hold by +40 ps without its eleven
buffers: on global routes the gated clock branches of the crossbar read up to
110 ps later at the fast corner than once extracted. The top now repairs hold
only in the routed ECO, on the extraction (top_real10b: 1,373 hold buffers
against 12,500).

Far readies
-----------

The partitions' readies reached, through each crossbar output's load, the
clock gates of the output registers (-46.0 ps in top_real8b), the sources'
valid bits (-36.0 ps) and, through the fabric data path's taken, the
decoder's packet gate (-57.1 ps at the clock tree in top_real9). A gate's
enable has 51 to 56 ps of setup on a clock about 190 ps earlier than the
registers'. The RTL went through three stages:

* a ready-selected data mux behind a request-only gate (top_real9): the
  decoder path remained;
* a second entry (skid) per output (top_real10): the ready selected 230 bits
  through hold buffers and a six-level buffer tree, -147.1 ps at routing;
* a two-entry ring (top_real10 again, written top_real10b in the table):
  +0.7 ps at routing, -3.9 ps after the ECO on the decoder's packet gate,
  54,816 cells.

The decoder's packet register then got a clock that runs while the FIFO
offers a packet, with in_ready selecting at the register. At the clock tree
of top_real11 three more path kinds stood out: a partition's valid into the
crossbar input's gate (-26.0 ps), the ring's read slot into partition inputs
(-21.8 ps) and gates of registers sent to partitions (-12.2 ps). The input
register now loads whenever its entry is free, under a registered ready;
the ring's valid is a register and its read slot has a copy for every 32
bits. top_real11 met setup at the clock tree with +51.6 ps.

Trunk
-----

The routed trunk reached the far partitions at 333.5 ps in top_real10b
(target 330 ps). At the clock tree, a buffer every 170 um read 7 ps sooner
than every 130 um; every 230 um was 20 ps later and BUFx24 26 ps later. Once
routed, 170 um gave 355 ps (top_real11), so the trunk keeps 130 um.

Routed ECO at the top
---------------------

In top_real11 the routed layout missed setup by 69.3 ps and hold by 37.2 ps,
the ECO changed 15,276 nets and freed 50,177 beside them, and the detailed
router still held 1,200 violations after 15 minutes; the run was stopped.
With a routed layout near closure (top_real10b: 4,440 changed nets) the ECO
routed clean in one round.
