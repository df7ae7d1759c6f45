Top level
=========

``ssu_top`` holds the six partitions ``u_part0`` to ``u_part5`` and the logic that joins them to each other, to the fabric and to the chip sequencer. Apart from the fabric port, which runs on ``fabric_clk``, all of it runs on ``core_clk`` and sits on the spine between the two rows of partitions. The ports, packets and sequencing rules that you see from outside are specified in :doc:`interface`. This page describes how the top implements them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Contents
   * - Fabric port
     - ``fabric_port``, ``crossing_fifo``
     - Input and output registers at the pins, and two 8-entry clock-crossing FIFOs of 256-bit packets with Gray-coded pointers. Each FIFO side has its own reset synchronizer.
   * - Packet decoder
     - ``packet_decoder``, ``request_queue``
     - A decode register behind the input FIFO, and a 4-entry queue of fabric halo requests for each partition, which holds their site, direction and slot.
   * - Configuration decoder
     - ``config_decoder``
     - The pending set, the commit check and the applied set that drives ``ctl_weight``, ``ctl_extent`` and ``ctl_owner``.
   * - Halo crossbar
     - ``halo_crossbar``, ``crossbar_input``, ``crossbar_output``, ``round_robin``
     - Four channels among the six partitions and the fabric, with registers on both sides of the switch.
   * - Packet encoder
     - ``packet_encoder``
     - Arbitration of the four outgoing packet kinds into the output FIFO.
   * - Sweep barrier
     - ``sweep_barrier``
     - Run and sweep state, ``ctl_start``, the smeared-packet count and the reload phase.
   * - Sequencer port
     - ``sequencer_port``
     - Registers for ``seq_start`` and every ``seq_`` output, and the error causes behind ``seq_error``.
   * - Partition control
     - ``partition_control`` (one for each partition)
     - Registered ``part_rst_n``, ``ctl_part_id``, ``ctl_extent``, ``ctl_weight`` and ``ctl_start`` toward the partition, and registered ``ctl_loaded``, ``ctl_done``, ``ctl_busy`` and ``ctl_status`` back from it.
   * - Resets
     - ``core_reset``
     - Synchronizers in ``core_clk`` for each pin and for the AND of both, and registered copies of the core reset for each group of units.

Registers that load rarely (FIFO entries, queue entries, configuration, and the wide data registers of the crossbar) are clocked through ``clock_gate``. The synthesis of the top alone, with the partitions as black boxes, gives 27,796 cells (top_real12).

Halo crossbar
-------------

Each channel has its own valid/ready path through the switch, so traffic on one channel never waits for another.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Channel
     - Sources
     - Destinations
     - Width
   * - Request
     - ``xb_req_out`` of each partition, and the fabric request queue of each partition
     - ``xb_req_in`` of the owner named in the tag, or ``PKT_HALO_REQ`` on ``fab_out`` for owner 6 or 7
     - 28-bit tag
   * - Response
     - ``xb_rsp_out`` of each partition
     - The data-in channel of the requester named in the tag, or ``PKT_HALO_RSP`` on ``fab_out`` for requester 6 or 7
     - 28-bit tag and 192-bit link
   * - Data in
     - The response channel, and halo responses and link loads from the fabric
     - ``xb_in`` of one partition
     - 18-bit tag and 192-bit link
   * - Write-back
     - ``xb_wb_out`` of each partition
     - ``PKT_SMEARED`` on ``fab_out``
     - 10-bit tag and 192-bit link

Every port from a partition enters a one-entry input register, whose ready is a register that is high while the entry is free. A partition can therefore send on one port at most every second cycle, which is far above the halo and write-back rates. The input register's data load whenever the entry is free, valid or not, so that the partition's valid, which comes from across the spine, stays off the clock gate's enable. Every destination in a partition (``xb_in`` and ``xb_req_in``) has a two-entry ring: a transfer is taken while an entry is free, the output shows the older entry, and ``out_valid`` is a register. The partition's ready moves only the ring's count, its valid and its read slot, of which there is a copy for every 32 data bits, so that no ready from a partition reaches the switch, the sources' input registers or the fabric decoder. Destinations in the top (the fabric's request, response and write-back paths) keep one output register that loads whenever it is empty or its ready is high. Between the input registers and the output stages there is only the selection logic. The data registers of the crossbar and the decoder's packet register have no reset; their valid bits qualify them everywhere.

Arbitration
~~~~~~~~~~~

Each output register has its own round-robin arbiter over the input registers that hold a transfer for it. When two or more transfers meet on one output in one cycle, the arbiter passes the first one after the source it granted last, in the order partition 0 to 5 and then the fabric. The others stay in their input registers and are passed in the following cycles, so no source waits for more than six transfers of the others. A transfer never waits for another output.

A fabric request enters the request channel only when the fabric-bound response path has room for its answer. That path holds two responses, and the crossbar keeps two credits for it: a credit is taken when a queue passes a request to a partition and returned when the response enters the output FIFO. One queue at a time is offered to the switch, in round-robin order. Because of this a response to the fabric never waits in a partition's response register, where it would hold up the responses to other partitions while ``fab_out`` is back-pressured.

Link loads and halo responses for one partition share its data-in channel. They do not overlap under the fabric rules, but if they do they are taken one after the other by the same round-robin arbiter.

Fabric port
-----------

``fab_in_data`` is taken into the input register when ``fab_in_valid`` and ``fab_in_ready`` are both high at a ``fabric_clk`` edge, and written into the input FIFO at the next edge. ``fab_in_ready`` is a register that is high only when the FIFO is certain to have room two edges later, as seen from the write side, gated by the write side's registered reset flag. A packet takes about six fabric cycles from the input register until the write side sees its entry free again: one in the input register, two to three for the write pointer to cross, and about three for the read pointer to cross back. Eight entries cover that loop, so with the core side taking one packet each core cycle the port runs at full rate.

The decode register takes a packet from the input FIFO whenever it is empty or its packet is finished in that cycle. A link load or halo response is finished when the data-in channel of its partition takes it, a fabric halo request when its queue has room, and every other packet in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Packet on ``fab_in``
     - Action
   * - ``PKT_LINK_LOAD``
     - In the reload phase, to ``xb_in`` of the partition with ``load`` = 1. Otherwise dropped, and ``seq_status`` bit 5 is set.
   * - ``PKT_HALO_RSP``
     - To ``xb_in`` of the partition with ``load`` = 0 and the slot.
   * - ``PKT_HALO_REQ``
     - Into the partition's request queue, then to its ``xb_req_in`` with requester 6 and the fabric's tag in the slot field.
   * - ``PKT_CFG_GLOBAL``, ``PKT_CFG_OWNERS``, ``PKT_CFG_COMMIT``
     - To the configuration decoder.
   * - Any other kind, or a link load or halo packet with a partition field above 5
     - Dropped, and ``seq_status`` bit 5 is set. An owners packet with a partition field above 5 is dropped by the configuration decoder and sets bit 4.

The packet encoder offers ``PKT_SMEARED``, ``PKT_HALO_REQ``, ``PKT_HALO_RSP`` and ``PKT_SWEEP_DONE`` to one round-robin arbiter, whose winner is written straight into the output FIFO. The FIFO entries are the register stage. A packet leaves the output FIFO into the output register, which holds it with ``fab_out_valid`` until the fabric takes it.

Configuration
-------------

Configuration packets are taken into the pending set. A commit is accepted when a global packet and an owners packet for each partition have been taken since reset or the last accepted commit. The set is then pending until an accepted ``seq_start`` copies it into the applied set. While a set is pending every configuration packet is dropped and ``seq_status`` bit 4 is set. A packet in the same cycle as the start that applies the set counts as the first packet of a new set. A global packet with a sweep count of 0 is dropped in the same way.

After reset the applied set holds these values:

.. list-table::
   :header-rows: 1

   * - Field
     - Reset value
   * - Weight
     - 0
   * - Sweep count
     - 1
   * - Extent bits
     - 0 (2x2x2x2)
   * - Owner table of partition p
     - p for all 20 neighbours

The applied weight and extents are registered once more in each ``partition_control`` before they reach the partition. The applied owner tables drive ``ctl_owner`` directly.

Sweep barrier
-------------

An accepted ``seq_start`` applies a pending set, clears the error causes and loads the sweep count. A sweep starts in the first cycle in which all six partitions report ``ctl_loaded`` and none reports ``ctl_busy``, and ``ctl_start`` then reaches every partition in the same cycle. The barrier ignores ``ctl_done`` for 15 cycles after a start, which is longer than the round trip of ``ctl_start`` and ``ctl_done`` through the registers of the top and the partition.

The barrier counts the ``PKT_SMEARED`` packets that enter the output FIFO. When the count reaches 6 x 4 x sites, which is 384 x 2^n for n extents of 4, and all six partitions report ``ctl_done``, the barrier offers ``PKT_SWEEP_DONE`` to the encoder. Every smeared packet of the sweep is already in the FIFO at that point, so the sweep-done packet leaves after them however long ``fab_out`` is held. ``seq_sweep_done`` pulses when the sweep-done packet enters the FIFO, and the reload phase opens in the same cycle. It closes when the next sweep starts.

Sequencer port
--------------

``seq_start`` is registered before use, and every ``seq_`` output comes from a register. ``seq_error`` is the OR of status bits 4 to 6. A start is taken only at an edge where ``seq_busy`` is low, and ``seq_busy`` rises at that edge. It falls at the edge where the last ``seq_sweep_done`` rises, one edge after the barrier returns to idle, so a start is taken exactly when you see ``seq_busy`` low.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Bit
     - Name
     - Meaning
   * - 0
     - Pending
     - A committed set waits for ``seq_start``.
   * - 1
     - Reload
     - Link loads are taken. Set by reset and by each sweep-done packet.
   * - 2
     - Loaded
     - All six partitions report ``ctl_loaded``.
   * - 3
     - Sweeping
     - A sweep is running or its sweep-done packet is waiting for the output FIFO.
   * - 4
     - Configuration dropped
     - A configuration packet or commit was dropped, an owners packet with a partition field above 5 among them. Sticky.
   * - 5
     - Packet dropped
     - A link load outside the reload phase, a packet of an unknown kind, or a link load or halo packet with a partition field above 5 was dropped. Sticky.
   * - 6
     - Fabric reset
     - ``fabric_rst_n`` reset the core domain. Sticky.
   * - 7
     - Partition status
     - The OR of all bits of the six ``ctl_status`` ports.

The sticky bits are cleared by ``core_rst_n`` and by an accepted ``seq_start``. A cause that arrives in the cycle of the start is kept.

Resets
------

Each pin is synchronized by ``reset_sync`` in every clock that it reaches. The core logic is reset by both pins, through a synchronizer of their AND in ``core_clk`` and registered copies of its output for each group of units. ``part_rst_n`` is a registered copy of the same output in each ``partition_control``, so the partitions and the top's core logic leave reset at the same edge. A synchronizer of each pin alone drives the error and abort flags of the sequencer port. Each FIFO side has its own synchronizer of the AND of both pins. The output register of the fabric port has a synchronizer of ``fabric_rst_n`` alone. With ``scan_mode`` at 1 every synchronizer output and every registered copy follows its pins.

A synchronizer output falls asynchronously, so it is never used as data. Each one goes straight into registers of its own clock (the registered copies, or the flag of a FIFO side or of the output register), and all logic, clock gates and ports use those registers. A gate between a synchronizer and two registers could let them see the reset at different edges. The project's reset-as-data check traces this on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Resets the core logic and the partitions, and clears both sides of both FIFOs. The sticky error causes are cleared. A packet offered on ``fab_out`` stays until the fabric takes it.
   * - ``fabric_rst_n``
     - Clears both FIFOs and the output register, and resets the core logic and the partitions as ``core_rst_n`` does. Status bit 6 and ``seq_error`` are set while it is low and stay set. Status bits 4 and 5 keep their values.
   * - Both
     - Both effects. The core reset clears status bit 6 while ``core_rst_n`` is low, so ``seq_error`` is 1 afterwards only if ``fabric_rst_n`` rises last.

On the fabric side the first edge after the synchronizer output falls clears the side's flag, and ``fab_in_ready``, the AND of its register and that flag, falls with it. The FIFO pointers, the input register and the output register are reset one edge later. A packet taken at that first edge completes its handshake and is then discarded with the rest of the FIFO, so it is never written in part. Each core-side FIFO side works in the same way, one edge behind its own synchronizer.

The read side of the output FIFO can still pop at the edge that clears its flag. A packet that enters the output register at the edge that clears that flag or the output register's own flag was in the FIFO when the pin fell, so ``fab_out_valid`` hides it from then on and the register drops it at the next edge. A packet already offered stays offered, and no packet is offered twice. The FIFO entries have no reset, because a word that the read side takes in its last edge before the reset must not be cleared under it by the write side. Only the pointers are reset.

The minimum low time of each pin is 16 ns, alone or together. The longest chain that the low time must cover is the FIFO handshake: a pointer is reset two edges after its side sees the reset, and the other side must see that pointer through two synchronizer stages before it leaves reset. That takes at most 2 fabric cycles and 3 core cycles, about 4.1 ns. The 16 ns minimum (23 core cycles, 16 fabric cycles) leaves ample room and gives every synchronous flip-flop at least 23 edges in reset.

After the last pin rises the ports come out of reset as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - First edge that takes a transfer
   * - ``seq_start``
     - The fourth ``core_clk`` edge. A pulse sampled at the third edge is ignored.
   * - ``fab_in``
     - The fifth or sixth ``fabric_clk`` edge, depending on the phase of the two clocks. ``fab_in_ready`` is low until then.
   * - ``part_rst_n``
     - High from the third ``core_clk`` edge, together with the top's core logic.

Fabric-side rules
-----------------

The top is built on the fabric rules in :doc:`interface`. Two of them bound its buffers. The request queues hold four entries for each partition, so a fifth outstanding fabric request to one partition waits at the head of the input FIFO and stalls ``fab_in``. The fabric must keep taking ``fab_out``, because the smeared links of a sweep wait in the crossbar and the partitions' write-back buffers until it does. Halo traffic between partitions goes on while ``fab_out`` is held, until the partitions themselves stop for want of write-back space.

Scan
----

``scan_in`` and ``scan_out`` bits [8p+7:8p] are wired straight to ``u_part<p>``. The top's own chains, bits [53:48] on ``core_clk`` and [55:54] on ``fabric_clk``, are inserted by the flow, and the RTL ties those ``scan_out`` bits to 0. Every clock gate takes ``scan_en`` as its test enable.

Verification
------------

The unit bench in ``tests/top`` runs ``ssu_top`` with a stand-in for ``ssu_part`` (``tests/top/ssu_part_model.sv``), which is used only there. Each stand-in stores its link loads, requests one halo link for every link of its sub-lattice from the owner that its owner table names, and sends back the XOR of its own link, the halo link and the replicated weight. The bench plays the fabric: it holds the field, answers halo requests with a link computed from the request, sends its own halo requests to the partitions, reloads after each sweep-done packet and checks every packet that leaves the unit. You run it with

.. code-block:: sh

   python3 tests/top/run_unit.py

It builds the bench in the open simulator Verilator under ``build/top/unit`` and prints one line for each run, then ``UNIT PASS`` or ``UNIT FAIL``. A bench run ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``basic``
     - Three runs of one and two sweeps with owners among the partitions and the fabric, a run on the final reload of the previous one, and a change of geometry with loads after ``seq_start``.
   * - ``large``
     - One sweep at 4x4x4x4, 6,144 smeared links.
   * - ``config``
     - A commit of an incomplete set, a run on the reset values, completion of the kept set, a second set while one is pending, and its application by ``seq_start``.
   * - ``early_load``
     - A link load during a sweep is dropped, sets bit 5 and ``seq_error``, and leaves the banks unchanged.
   * - ``backpressure``
     - ``fab_out_ready`` held low for 3,000 fabric cycles while fabric requests are outstanding. At least 1,200 halo responses must reach the partitions in that time.
   * - ``done_order``
     - ``fab_out_ready`` held low in the last cycles of each of three sweeps. Every sweep-done packet must follow all smeared packets of its sweep.
   * - ``reset_core``, ``reset_fabric``, ``reset_both``
     - Eight resets of 16 ns each, at eight points of the fabric cycle, in a sweep or a reload. Each checks ``fab_in_ready`` during reset, the held or withdrawn ``fab_out`` packet, ``seq_error`` and bit 6, a ``seq_start`` at the third and fourth core edge, a configuration packet offered from the first cycle, and then a full run.
   * - ``*_random1`` to ``*_random3``
     - The three reset runs from random register contents.
   * - ``basic_bad_expectation``
     - ``basic`` with one wrong expected bit. It must fail.

The same runs also pass in the four-state simulator of the flow, where the three reset runs start every register under ``ssu_top`` from random values. The stand-in partitions do not model the real sequencer, its halo windows or its timing, so the top-level testbench with the real ``ssu_part`` remains the check of the whole unit. A configuration packet that arrives in the very cycle of an accepted ``seq_start`` is not produced by the bench.
