Chip integration
================

The unit reaches the chip as one hardened block, ``ssu_top``, with the six partitions ``u_part0`` to ``u_part5`` inside it. You place it beside the Dirac-operator engines, connect its south-edge pins to the fabric and to the chip sequencer, land the supply bumps on its M9 straps and feed ``core_clk`` into its southwest corner. The views that you receive are built by ``make handoff`` and are described in :doc:`flow`, with the manifest that names the run and the commit of each view.

The ports and their protocols are specified in :doc:`interface`. This page gives what the chip needs beyond them. Each figure names the run that measured it. The records are in ``runs/``.

Outline
-------

.. list-table:: Outline (top_real19 and part_real16)
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Die of ``ssu_top``, origin at its southwest corner
     - 671.76 x 448.2 um
     - top_real19
   * - Partition ``ssu_part``
     - 215.136 x 191.7 um
     - part_real16
   * - South row, ``u_part0`` to ``u_part2``, orientation N
     - origins (2.16, 2.16), (228.096, 2.16) and (454.032, 2.16) um
     - top_real19
   * - North row, ``u_part3`` to ``u_part5``, orientation FS
     - origins at the same x, y = 254.34 um
     - top_real19
   * - Channels between partitions, die edge
     - 10.8 um, 2.16 um (2.592 um on the east)
     - top_real19
   * - Spine between the rows
     - 60.48 um, y = 193.86 to 254.34 um
     - top_real19

The unit routes M1 to M7 and uses M8 and M9 for power only. The abstract blocks every layer from M1 to M9 over the whole die, apart from the pins. The chip must route nothing over the unit, and its own power grid connects only to the unit's M9 straps.

Pin map
-------

Every signal pin lies on the south edge on M7, with a pin shape 0.032 um wide and at least 0.128 um between pins. The data, sequencer and scan pins stand below ``u_part1``, and M7 carries them north over the partition into the spine. No pin stands below the M7 pads of the supply stacks over the partition, and an input pin takes about three times the pitch of an output pin, so the fabric inputs stand about 0.49 um apart and the fabric outputs about 0.17 um apart. The table gives the x range of each group in top_real28.

.. list-table:: South-edge pins (top_real28)
   :header-rows: 1

   * - Pins
     - Count
     - x (um)
   * - ``core_clk``
     - 1
     - 6.032
   * - ``scan_en``
     - 1
     - 230.736
   * - ``scan_in[55:0]``
     - 56
     - 231.184 to 258.128
   * - ``scan_mode``
     - 1
     - 258.512
   * - ``scan_out[55:0]``
     - 56
     - 258.768 to 267.728
   * - ``seq_busy``, ``seq_error``
     - 2
     - 267.856, 267.984
   * - ``seq_start``
     - 1
     - 269.136
   * - ``seq_status[7:0]``, ``seq_sweep_done``
     - 9
     - 269.392 to 270.416
   * - ``core_rst_n``, ``fabric_rst_n``
     - 2
     - 270.736, 271.120
   * - ``fab_in_data[255:0]``, ``fab_in_ready``, ``fab_in_valid``
     - 258
     - 271.504 to 397.968
   * - ``fabric_clk``
     - 1
     - 398.672
   * - ``fab_out_data[255:0]``, ``fab_out_ready``, ``fab_out_valid``
     - 258
     - 399.248 to 442.064

Supplies and bumps
------------------

``VDD`` and ``VSS`` are the only supplies. In the abstract each one is a pin made of the unit's M9 straps, which run the full height of the die. The bumps sit on a checkerboard centred on the die, and each bump pad covers two straps of its own net.

.. list-table:: Supply pins and bumps (top_real19)
   :header-rows: 1

   * - Item
     - Figure
   * - M9 straps
     - 76 for each net, 1.6 um wide, 8.75 um apart on one net, the nets interleaved
   * - Bump pitch and pad
     - 35 um checkerboard, 16 um pad, bumps of one rail about 50 um apart
   * - Bumps
     - 19 columns by 13 rows, 124 on ``VDD`` and 123 on ``VSS``, the first at (20.88, 14.10) um on ``VDD``
   * - Partition supply pins
     - M6 straps across each partition, reached from M9 by stacked vias

Power and IR drop
-----------------

The static drop limit of 3% a rail is shared between the levels, because their drops add. A partition may drop 0.8% and the top 2.2%. The power figures come from the sign-off runs on the workload bench (``test=workload``) at the typical corner. The SRAM part of them rests on the powers of the plan, since the kit's SRAM views carry none.

.. list-table:: Power and drop
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - One partition
     - 91.3 mW
     - signoff_part4
   * - The six partitions
     - 547.9 mW
     - from the row above
   * - The top's own cells
     - 14.8 mW
     - signoff_top7
   * - The unit
     - 562.7 mW
     - signoff_top7
   * - Partition drop, share 0.8%
     - 0.458%
     - signoff_part4
   * - Top drop, share 2.2%, each partition loaded at one node
     - 3.75% VDD, 3.66% VSS
     - signoff_top7
   * - Top drop, share 2.2%, each partition's power over its own grid
     - 1.395% VDD, 1.273% VSS; 0.750% and 0.753% with the partitions' power left out
     - drop check on top_real23 with signoff_top7's power
   * - Whole unit, bumps to any node, limit 3%
     - 1.836% VDD, 1.586% VSS
     - drop check on top_real23 with signoff_top7's power

The partition stays well within its share. At the top, the sign-off analysis loads each partition's 130 mA at one node at the partition's centre, and the drop it reads there is 3.75% (6.53% before the M8 straps). The partition draws that current over its 35 M6 straps a net, which the top feeds from M9 through stacked vias at every crossing, so the project's drop check (``make check-ir-top``, :doc:`checks`) solves the whole unit's grid with each partition's power where its cells and SRAMs are. On the release layout it read the top's own cells alone as the analysis did (0.95% against 0.90%). With the M8 straps that tie the top's M9 straps together over the partitions, the unit drops 1.84% at most, and the top's part of it is 1.40% on VDD and 1.27% on VSS, within 80% of its 2.2% share. The sign-off item stays open in ``signoff/pending`` for the analysis's one-node load.


Clocks
------

``core_clk`` (0.689 ns, 1.45 GHz at SS) enters at the southwest corner and climbs over ``u_part0`` on M7 into the spine, where the trunk runs east and taps each partition. ``fabric_clk`` (1.0 ns) enters between the two fabric buses and clocks only the fabric side of the top. The two clocks are asynchronous.

You balance the chip's clock so that the unit's registers see the same ``core_clk`` latency as the registers of the Dirac engines. The unit's data ports run on ``fabric_clk`` and its sequencer ports on ``core_clk``, and every data and sequencer port is registered inside the unit.

.. list-table:: Insertion delay from the clock pin
   :header-rows: 1

   * - Clock and corner
     - Earliest to latest
     - Source
   * - ``core_clk`` to every register and SRAM clock pin, SS
     - 520.3 to 610.2 ps, skew 89.8 ps
     - flat clock check on top_real19
   * - ``core_clk`` to each partition's clock pin, SS
     - 272.8 to 298.8 ps
     - top_real19
   * - ``core_clk`` to each partition's first clock buffer, SS
     - 291.4 to 317.9 ps
     - flat clock check on top_real19
   * - Partition tree, from that buffer to the registers, SS
     - 269.6 to 272.6 ps
     - flat clock check on top_real19
   * - ``core_clk`` in the timing view, SS, TT, FF
     - 462 to 566 ps, 360 to 451 ps, 304 to 402 ps
     - timing view of top_real18
   * - ``fabric_clk`` in the timing view, SS, TT, FF
     - 223 to 265 ps, 175 to 212 ps, 148 to 185 ps
     - timing view of top_real18

The timing view's figures are its minimum and maximum clock tree paths for a rising edge with an ideal input slew, with the 5% on-chip variation of the closing constraints applied. They are what the chip's timer reads from the view. The flat figure reaches every register inside the partitions and is the one to balance against.

Resets
------

Each reset pin is asynchronous and active low, and each must be held low for at least 16 ns. You may assert and release them in either order, alone or together. A fabric reset aborts the core side as well and leaves ``seq_error`` set. A run must then start again with a full reload.

.. list-table:: After the last reset pin rises
   :header-rows: 1

   * - Port
     - First edge that takes a transfer
   * - ``seq_start``
     - the fourth ``core_clk`` edge
   * - ``fab_in``
     - the fifth or sixth ``fabric_clk`` edge, with ``fab_in_ready`` low until then
   * - ``part_rst_n`` inside
     - high from the third ``core_clk`` edge

Both clocks must run while a reset pin is low, because every flop outside the synchronizers resets synchronously. The 16 ns give each of them at least 23 core edges and 16 fabric edges in reset. With ``scan_mode`` at 1 every internal reset follows its pin.

Scan and test
-------------

The unit has 56 scan chains, which never cross clock domains. Chains 0 to 47 belong to the partitions, 8 to each, and are wired straight from the pins to ``u_part<p>`` as bits [8p+7:8p]. Chains 48 to 53 are the top's on ``core_clk`` and chains 54 and 55 its chains on ``fabric_clk``. Every flop is an SDFH flop, which has only a ``QN`` output. Each flop therefore inverts the data it passes on.

.. list-table:: Chain lengths (part_real16 for chains 0 to 47, scan check on top_real19 for all 56)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Data at ``scan_out``
   * - 8p to 8p+6 of each partition p
     - ``core_clk``
     - 3,144
     - as sent
   * - 8p+7 of each partition p
     - ``core_clk``
     - 3,141
     - inverted
   * - 48 to 53
     - ``core_clk``
     - 1,736, 1,744, 1,736, 1,736, 1,736, 1,732
     - as sent
   * - 54
     - ``fabric_clk``
     - 1,147
     - inverted
   * - 55
     - ``fabric_clk``
     - 1,138
     - as sent

The test protocol is as follows:

#. Hold ``scan_mode`` at 1 for the whole test, so that every internal reset follows its pin.
#. Run both clocks at 10 ns. Inputs and outputs of the scan ports have 4.0 ns budgets in this mode.
#. Shift with ``scan_en`` at 1 for at least the length of the longest chain, 3,144 cycles. ``scan_en`` is also the test enable of every clock gate, and every flop shifts while it is high.
#. Capture with ``scan_en`` at 0 for the capture cycles of your patterns, then shift again.

Every chain of the unit passes the project's scan shift simulation (scan check on top_real19, with part_real16 in each partition).

I/O budgets
-----------

The budgets are the external delays that the unit was closed against in mode ``func``. They count from the mean clock arrival at the unit's registers. Once the clocks are balanced as above, the chip side keeps the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``fab_in_valid``, ``fab_in_data``, ``fab_out_ready``
     - ``fabric_clk``
     - 450 ps
     -
   * - ``fab_in_ready``, ``fab_out_valid``, ``fab_out_data``
     - ``fabric_clk``
     -
     - 400 ps
   * - ``seq_start`` and every ``seq_`` output
     - ``core_clk``
     - 345 ps
     - 345 ps
   * - ``scan_in``, ``scan_out``, mode ``shift``
     - both at 10 ns
     - 4.0 ns
     - 4.0 ns
   * - ``core_rst_n``, ``fabric_rst_n``
     - asynchronous
     - wire bounded to 689 ps
     -

The unit was closed with a ``BUFx4`` driver on every input, a ``BUFx8`` on each clock and a 10 fF load on every output. Its timing views are written without the drivers, so that the chip's own drivers count.

Known limits
------------

* The unit is not signed off. ``signoff/pending`` lists every open item, among them slews over the limit on 28 pins of the top, the fit of the router's layer RC to the extraction and three of the top's stage margins.
* The kit's SRAM views are typical-only. The slack of every path that starts or ends at an SRAM carries a 10% derate at every corner and is an estimate, and so are the SRAM powers and the power figures above.
* The timing view does not carry the reset pins' bound. The closing constraints bound the wire from each reset pin to its synchronizers with ``set_max_delay -ignore_clock_latency``, which a check arc that counts from the clock pin cannot express. Under those constraints the view reads the reset pins about 230 to 300 ps optimistic, and you must time them with the netlist and its parasitics.
* In mode ``func`` the closing constraints make the setup paths of the scan ports false. The timing view has no setup check on ``scan_in`` but keeps the late arcs of ``scan_out``. The chip's constraints must make those false as well.
* The kit has no layout for its SRAMs. Their cells in the GDS are empty.
