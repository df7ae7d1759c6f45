Interface
=========

You see the unit at two levels. The top, ``ssu_top``, is what the chip connects to the fabric and to the chip sequencer. The partition, ``ssu_part``, is placed six times inside it as ``u_part0`` to ``u_part5`` and is hardened once, so its ports are specified here as well. Every link on a port or in a packet payload is 192 bits wide and uses the link format given in :doc:`plan`.

Top ports
---------

A transfer on a valid/ready port happens at a rising edge of its clock at which valid and ready are both high. ``fab_in_ready`` and ``fab_out_valid`` come from ``fabric_clk`` flip-flops through one gate, so neither depends on the other side in the same cycle. The fabric may withdraw an offered packet before it is taken.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 14 55

   * - Port
     - Dir
     - Width
     - Clock, budget
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 0.689 ns. It enters at the southwest corner.
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 1.0 ns, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low.
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - Fabric reset, active low.
   * - ``fab_in_valid``
     - in
     - 1
     - fabric, 450 ps in
     - The fabric offers a packet.
   * - ``fab_in_ready``
     - out
     - 1
     - fabric, 400 ps out
     - The unit takes the offered packet. Low during either reset.
   * - ``fab_in_data``
     - in
     - 256
     - fabric, 450 ps in
     - Packet from the fabric.
   * - ``fab_out_valid``
     - out
     - 1
     - fabric, 400 ps out
     - The unit offers a packet. Once high it holds, with its data, until the packet is taken.
   * - ``fab_out_ready``
     - in
     - 1
     - fabric, 450 ps in
     - The fabric takes the offered packet.
   * - ``fab_out_data``
     - out
     - 256
     - fabric, 400 ps out
     - Packet to the fabric.
   * - ``seq_start``
     - in
     - 1
     - core, 345 ps
     - One-cycle pulse that starts a run.
   * - ``seq_sweep_done``
     - out
     - 1
     - core, 345 ps
     - One-cycle pulse for every sweep-done packet.
   * - ``seq_busy``
     - out
     - 1
     - core, 345 ps
     - A run is in progress.
   * - ``seq_error``
     - out
     - 1
     - core, 345 ps
     - Sticky error flag.
   * - ``seq_status``
     - out
     - 8
     - core, 345 ps
     - Status bits, including a pending configuration set (bit list in :doc:`top`).
   * - ``scan_en``
     - in
     - 1
     - shift, 4.0 ns
     - Scan shift enable. It is also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     - static
     - Held at 1 in test. Every internal reset then follows its pin.
   * - ``scan_in``
     - in
     - 56
     - shift, 4.0 ns
     - Chains [8p+7:8p] of ``u_part<p>``, [53:48] the core chains of the top, [55:54] its fabric chains.
   * - ``scan_out``
     - out
     - 56
     - shift, 4.0 ns
     - Chain outputs, numbered as ``scan_in``.

The budgets are the external delays at the port in mode ``func``. Scan ports are timed in mode ``shift``, with both clocks at 10 ns. In shift the tester drives ``core_clk`` and ``fabric_clk`` from one edge, and changes ``scan_in``, ``scan_en`` and both reset pins between 0 and 4.0 ns after it, as seen by the registers of each clock at their mean clock arrival. A reset pin therefore reaches each domain's registers within its budget against that domain's own clock.

Fabric packets
--------------

A packet is 256 bits. The header is bits [255:192] and the payload bits [191:0]. Header fields that a packet kind does not use are sent as 0 and ignored on input, and so are unused payload bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - [255:252]
     - Packet kind, from the table below.
   * - ``partition``
     - [251:249]
     - Partition 0 to 5.
   * - ``site``
     - [248:241]
     - Site address in the coordinates of the partition or the neighbour.
   * - ``direction``
     - [240:239]
     - Link direction, 0 to 3 for x, y, z, t.
   * - ``slot``
     - [238:232]
     - Tag of the requester, a halo slot of a partition or a tag of the fabric.
   * - ``neighbour``
     - [231:227]
     - Neighbour index 0 to 19. Sent on PKT_HALO_REQ out. The unit never reads it on input, so its five inputs drive no logic.
   * - reserved
     - [226:192]
     - Sent as 0. The unit never reads them, so a packet with reserved bits set is handled as if they were 0, and the 35 inputs drive no logic.

.. list-table::
   :header-rows: 1
   :widths: 6 18 8 68

   * - Kind
     - Name
     - Way
     - Fields and payload
   * - 1
     - ``PKT_LINK_LOAD``
     - in
     - ``partition``, ``site``, ``direction``. Payload is the link to store.
   * - 2
     - ``PKT_HALO_REQ``
     - in
     - The fabric asks ``partition`` for the link at (``site``, ``direction``). ``slot`` is a fabric tag, echoed in the answer.
   * - 2
     - ``PKT_HALO_REQ``
     - out
     - A partition asks the fabric. ``partition`` is the requester, ``neighbour`` the neighbour index, ``site`` and ``direction`` are in the coordinates of the neighbour, ``slot`` is the halo slot of the requester.
   * - 3
     - ``PKT_HALO_RSP``
     - in
     - Answer to a request of a partition. ``partition`` is the requester, ``slot`` its halo slot, ``site``, ``direction`` and ``neighbour`` are echoed. Payload is the link.
   * - 3
     - ``PKT_HALO_RSP``
     - out
     - Answer to a fabric request. ``partition`` is the owner, ``site`` and ``direction`` as asked, ``slot`` is the fabric tag. Payload is the link.
   * - 4
     - ``PKT_SMEARED``
     - out
     - ``partition``, ``site``, ``direction``. Payload is the smeared link.
   * - 5
     - ``PKT_SWEEP_DONE``
     - out
     - ``partition`` is 0. Payload [7:0] is the number of sweeps completed in this run, 1 after the first.
   * - 6
     - ``PKT_CFG_GLOBAL``
     - in
     - Payload [15:0] weight, [23:16] sweep count (1 to 255), [27:24] extent bits.
   * - 7
     - ``PKT_CFG_OWNERS``
     - in
     - ``partition`` is p. Payload [59:0] is the owner table of p.
   * - 8
     - ``PKT_CFG_COMMIT``
     - in
     - Completes a configuration set. No fields.

Every packet that arrives on ``fab_in`` is taken, whatever its kind, so that no packet can block the ones behind it in the input FIFO. These packets are dropped and set ``seq_error``:

* a kind that is not listed as ``in`` above,
* a link load, halo request, halo response or owners packet that names partition 6 or 7,
* a global packet with a sweep count of 0,
* a link load outside the reload phase, and the configuration cases listed under Requests that meet.

Lattice geometry
----------------

Each partition holds one sub-lattice. Its extent in every dimension mu (0 = x, 1 = y, 2 = z, 3 = t) is 2 or 4, and the same extents apply to every partition and to every sub-lattice that the fabric holds. Extent bit mu is 1 for an extent of 4 and 0 for 2.

A site address is 8 bits, {t[1:0], z[1:0], y[1:0], x[1:0]} with x in bits [1:0]. With an extent of 2 only coordinates 0 and 1 occur. The bank address is the site address. A sweep visits the valid sites in lexicographic order with x fastest, so a 2x4x2x2 sub-lattice is visited as 0, 1, 4, 5, 8, 9, 12, 13, 16 and so on.

Neighbours and owners
~~~~~~~~~~~~~~~~~~~~~

The staples of a site read links from 20 neighbouring sub-lattices: the eight face neighbours and the twelve edge-diagonal neighbours at offset (+mu, -nu), because the backward staple of U_mu(n) reads U_nu(n + mu - nu). Face index i is 2 mu for +mu and 2 mu + 1 for -mu. Edge-diagonal index i is 8 + 3 mu + k, where k is the position of nu among the three directions other than mu, in increasing order.

.. list-table::
   :header-rows: 1

   * - Index
     - Offset
     - Index
     - Offset
     - Index
     - Offset
     - Index
     - Offset
   * - 0
     - +x
     - 1
     - -x
     - 2
     - +y
     - 3
     - -y
   * - 4
     - +z
     - 5
     - -z
     - 6
     - +t
     - 7
     - -t
   * - 8
     - +x -y
     - 9
     - +x -z
     - 10
     - +x -t
     - 11
     - +y -x
   * - 12
     - +y -z
     - 13
     - +y -t
     - 14
     - +z -x
     - 15
     - +z -y
   * - 16
     - +z -t
     - 17
     - +t -x
     - 18
     - +t -y
     - 19
     - +t -z

The owner table of a partition is 60 bits, 3 bits for each neighbour, with the owner of neighbour i at bits [3i+2:3i]. Owners 0 to 5 are partitions and 6 is the fabric. Owner 7 must not be written. A partition may be its own neighbour on a periodic lattice, and it may then read the link from its own banks or through the crossbar. Both give the same link.

A link that leaves the sub-lattice in one dimension is read from that face neighbour. One that leaves it in +mu and -nu is read from the edge-diagonal neighbour (+mu, -nu). In either case the coordinate is taken modulo the extent, which gives the site address in the coordinates of the neighbour.

Operand slots
~~~~~~~~~~~~~

The 44 links of site n are numbered by operand slot. The load port of the engine and the model use this numbering. For slots 4 to 39 the three entries of a group run over the other three directions in increasing order.

.. list-table::
   :header-rows: 1

   * - Slot
     - Link
     - Slot
     - Link
     - Slot
     - Link
     - Slot
     - Link
   * - 0
     - U_x(n)
     - 1
     - U_y(n)
     - 2
     - U_z(n)
     - 3
     - U_t(n)
   * - 4
     - U_y(n + x)
     - 5
     - U_z(n + x)
     - 6
     - U_t(n + x)
     - 7
     - U_x(n + y)
   * - 8
     - U_z(n + y)
     - 9
     - U_t(n + y)
     - 10
     - U_x(n + z)
     - 11
     - U_y(n + z)
   * - 12
     - U_t(n + z)
     - 13
     - U_x(n + t)
     - 14
     - U_y(n + t)
     - 15
     - U_z(n + t)
   * - 16
     - U_y(n + x - y)
     - 17
     - U_z(n + x - z)
     - 18
     - U_t(n + x - t)
     - 19
     - U_x(n + y - x)
   * - 20
     - U_z(n + y - z)
     - 21
     - U_t(n + y - t)
     - 22
     - U_x(n + z - x)
     - 23
     - U_y(n + z - y)
   * - 24
     - U_t(n + z - t)
     - 25
     - U_x(n + t - x)
     - 26
     - U_y(n + t - y)
     - 27
     - U_z(n + t - z)
   * - 28
     - U_y(n - x)
     - 29
     - U_z(n - x)
     - 30
     - U_t(n - x)
     - 31
     - U_x(n - y)
   * - 32
     - U_z(n - y)
     - 33
     - U_t(n - y)
     - 34
     - U_x(n - z)
     - 35
     - U_y(n - z)
   * - 36
     - U_t(n - z)
     - 37
     - U_x(n - t)
     - 38
     - U_y(n - t)
     - 39
     - U_z(n - t)
   * - 40
     - U_x(n - x)
     - 41
     - U_y(n - y)
     - 42
     - U_z(n - z)
     - 43
     - U_t(n - t)

Configuration
-------------

You configure the unit with a set of nine packets: one ``PKT_CFG_GLOBAL``, one ``PKT_CFG_OWNERS`` for each partition 0 to 5, and a ``PKT_CFG_COMMIT``. The first eight may come in any order. A set is complete when a global packet and an owners packet for every partition have been taken since reset or the last accepted commit. A later packet of the same kind and partition replaces the earlier one.

.. list-table::
   :header-rows: 1
   :widths: 22 13 65

   * - Field
     - Packet, bits
     - Meaning
   * - Weight
     - global, [15:0]
     - Smearing weight rho, unsigned, value = integer / 2^16. Its upper bound is in :doc:`engine`.
   * - Sweep count
     - global, [23:16]
     - Sweeps in a run, 1 to 255.
   * - Extent bits
     - global, [27:24]
     - Bit mu is 1 for an extent of 4 in dimension mu, 0 for 2.
   * - Owner table
     - owners, [59:0]
     - Owners of the 20 neighbours of partition p.

An accepted commit makes the set pending, and ``seq_status`` shows it. The next accepted ``seq_start`` applies it. A configuration that arrives during a run therefore never changes that run, and the weight, extents and owner tables seen by the partitions only change while no sweep runs. After reset the configuration holds the reset values given in :doc:`top`, so you must commit a set before the first ``seq_start``.

Runs and sweeps
---------------

A run goes through these steps:

1. The fabric sends a configuration set, unless the applied one is kept.
2. The fabric loads the field with one ``PKT_LINK_LOAD`` for every link of every partition, 4 x sites a partition (1,024 at 4x4x4x4).
3. The chip sequencer pulses ``seq_start``. If a set is pending it is applied, ``seq_error`` is cleared and ``seq_busy`` rises.
4. A sweep starts when all six partitions report ``ctl_loaded``. Step 2 may also follow step 3, because link loads are taken until the sweep starts.
5. During the sweep the partitions exchange halo links, the unit and the fabric exchange halo requests and responses, and every smeared link leaves as a ``PKT_SMEARED``.
6. When all six partitions are done and all 6 x 4 x sites smeared packets of the sweep have entered the output FIFO, the unit sends ``PKT_SWEEP_DONE`` and pulses ``seq_sweep_done``.
7. The fabric reloads the field with the smeared links, and the next sweep starts when every partition is loaded again.
8. After the sweep-done of the last sweep ``seq_busy`` falls. Loads for the final reload are still taken, and they count for the next run.

A ``seq_start`` is accepted only while no run is in progress. The ``seq_sweep_done`` pulse and the ``PKT_SWEEP_DONE`` packet are in different clock domains, so the fabric may see the packet before or after the pulse.

Link loads are taken in the reload phase, which starts at reset and at each sweep-done packet and ends when the next sweep starts. A link load outside it is dropped and sets ``seq_error``. The top passes a taken load to the ``xb_in`` port of the partition with ``load`` = 1.

Halo traffic
------------

A partition requests every link that it needs from outside its sub-lattice ahead of use. It reserves a halo slot before the request leaves, so it always takes the response. Responses may arrive in any order and are matched by slot. The site and direction in a request are in the coordinates of the owner.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Requester to owner
     - Path
   * - Partition to partition
     - ``xb_req_out`` of the requester, the crossbar, ``xb_req_in`` of the owner. The owner answers on ``xb_rsp_out`` with the tag of the request, and the crossbar delivers the link to ``xb_in`` of the requester with ``load`` = 0 and the slot.
   * - Partition to fabric
     - Owner 6 in the tag makes the top send ``PKT_HALO_REQ`` on ``fab_out``. The fabric answers with ``PKT_HALO_RSP``, which the top delivers to ``xb_in`` of the requester.
   * - Fabric to partition
     - ``PKT_HALO_REQ`` on ``fab_in`` enters the 4-entry request queue that the top keeps for that partition and reaches its ``xb_req_in`` with requester 6. The answer leaves on ``fab_out`` as ``PKT_HALO_RSP``.

A partition answers ``xb_req_in`` from its banks from the cycle in which ``ctl_loaded`` first rises after reset or after a reload, until it takes the first link load of the next reload. Requests that arrive outside that window are held. The window spans the sweep and the time between its sweep-done and the first reload load, when the banks still hold the pre-sweep links.

Fabric rules
------------

The unit relies on the fabric for the following:

1. It keeps at most 4 of its own halo requests outstanding for each partition. A request is outstanding until its ``PKT_HALO_RSP`` has been taken from ``fab_out``.
2. It answers every ``PKT_HALO_REQ`` from the unit with the pre-sweep link of the current sweep, in any order.
3. It sends link loads only in the reload phase, after ``PKT_SWEEP_DONE`` from the unit or after reset, and loads each link of each partition exactly once per reload.
4. It forwards another unit's halo request for this unit's links only after it has sent this unit its last link load for that sweep.
5. It keeps taking ``fab_out``. It may hold ``fab_out_ready`` low for a while, but never until the unit takes a packet on ``fab_in``.
6. It sends no configuration packet while a committed set is pending, and only complete sets.
7. It sends only site addresses that are valid for the applied extents.
8. When a run changes the extents, it sends the link loads of that run only after the ``seq_start`` that applies the new set. Loads taken earlier count against the old geometry.
9. It sends the first link load of a reload to a partition only after every ``PKT_HALO_RSP`` for that partition's links of the old field has been taken.

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Halo requests of two partitions to one owner in one cycle
     - The crossbar passes one and holds the other. Both are answered. The order is free.
   * - Halo requests of a partition and of the fabric to one owner in one cycle
     - As above. The order is free.
   * - Two requests for the same link
     - Both get the same pre-sweep link, because no bank is written during a sweep. The order is free.
   * - A halo request and the operand fetch of the owner on one bank
     - Both read the same link. The order is free (bank arbitration is in :doc:`partition`).
   * - A halo response and a link load for one partition in one cycle
     - Does not occur under the fabric rules, since loads follow the sweep-done packet and every response of the sweep arrives before it. If they meet, ``xb_in`` takes one after the other. The order is free.
   * - Halo responses from a partition and from the fabric to one requester in one cycle
     - ``xb_in`` takes one after the other. The order is free.
   * - Smeared links of several partitions in one cycle
     - The write-back channel takes them one after the other. The order of ``PKT_SMEARED`` packets is free.
   * - ``PKT_SMEARED``, ``PKT_HALO_REQ``, ``PKT_HALO_RSP`` and ``PKT_SWEEP_DONE`` waiting for ``fab_out``
     - The order is free, except that ``PKT_SWEEP_DONE`` follows every ``PKT_SMEARED`` of its sweep.
   * - A configuration packet while a committed set is pending
     - Dropped, and ``seq_error`` is set. The pending set is unchanged.
   * - A commit of an incomplete set
     - Dropped, and ``seq_error`` is set. The packets taken so far are kept.
   * - A configuration packet during a run, with no set pending
     - Taken into the next set. The run goes on with the applied set.
   * - A configuration packet in the cycle in which ``seq_start`` applies a pending set
     - ``seq_start`` is handled first, and the packet becomes the first of a new set.
   * - ``seq_start`` while a run is in progress
     - Ignored. ``seq_error`` and a pending set are unchanged.
   * - ``seq_start`` with no set pending
     - Accepted. The applied configuration is kept.
   * - ``seq_start`` before the partitions are loaded
     - Accepted. The first sweep starts when all six are loaded.
   * - A link load before the sweep-done packet
     - Dropped, and ``seq_error`` is set.
   * - A repeated link load within one reload
     - The later link is stored, and the load is counted again, so ``ctl_loaded`` can rise while a link is missing. The fabric must not repeat a load.
   * - A halo request to a partition that is not loaded
     - Held until the partition is loaded, then answered with the newly loaded link. A fabric request waits in its queue in the top, so later fabric packets still pass.
   * - A fifth outstanding fabric request to one partition
     - Breaks rule 1. It waits at the head of the input FIFO until the queue has room, and ``fab_in`` stalls behind it.

Resets
------

Each reset pin is asynchronous and active low. Its minimum low time is 16 ns, for ``core_rst_n`` and ``fabric_rst_n`` alike, alone or together. That is 23 core cycles and 16 fabric cycles, which covers the synchronizers, the registered partition reset and the handshake of each clock-crossing FIFO with room to spare. The two clocks may have any ratio. At other periods the minimum is 23 ``core_clk`` cycles and 16 ``fabric_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Resets the core logic of the top (configuration, decoder, barrier, crossbar, sequencer interface) and, through ``part_rst_n``, every partition, whose banks are then unloaded. Both sides of both FIFOs are cleared, and packets in them are lost. ``seq_busy``, ``seq_error`` and ``seq_sweep_done`` are 0. An offered ``fab_out`` packet is held until the fabric takes it.
   * - ``fabric_rst_n`` alone
     - Resets the fabric-side registers, so an offered ``fab_out`` packet is withdrawn. Both FIFOs are cleared. The core domain is reset as by ``core_rst_n``, and after that ``seq_error`` is 1. Status bits 4 and 5 keep their values. A new ``seq_start`` and a full reload are needed.
   * - Both
     - As both rows together. Afterwards ``seq_error`` follows the pin released last: 1 for ``fabric_rst_n`` and 0 for ``core_rst_n``. If the two rise within two core cycles of each other, either value is correct.

No port takes a transfer while the logic behind it is in reset:

* ``fab_in_ready`` is 0 during either reset and until both sides of the FIFOs have left reset. It falls at the first ``fabric_clk`` edge after the fabric side sees the reset, and the FIFO pointers are reset one cycle later, so a transfer taken at that edge completes.
* ``fab_out_valid`` changes only at a ``fabric_clk`` edge, never asynchronously.
* ``seq_start`` is ignored while the core domain is in reset.
* Inside, while ``part_rst_n`` is low, every valid and ready output of the partition is 0 from the next ``core_clk`` edge.

Each internal reset is released two edges of its own clock after its pin, or both pins, are high. The release cycles of each port are given in :doc:`top`. With ``scan_mode`` at 1 every internal reset follows its pin.

Partition ports
---------------

Every port of ``ssu_part`` is registered inside the partition, and all of them sit on its spine edge. All are on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 12 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Clock.
   * - ``part_rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered in the top. Low for at least 23 ``core_clk`` cycles.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - The eight chains of the partition. The RTL ties ``scan_out`` to 0 until the chains are inserted.
   * - ``xb_req_out_valid``, ``_ready``, ``_tag``
     - out, in, out
     - 1, 1, 28
     - Halo requests sent. The tag carries the owner from the owner table, the own partition number as requester, the neighbour index, the site and direction in the coordinates of the owner, and the halo slot.
   * - ``xb_req_in_valid``, ``_ready``, ``_tag``
     - in, out, in
     - 1, 1, 28
     - Halo requests received, from partitions or from the fabric (requester 6).
   * - ``xb_rsp_out_valid``, ``_ready``, ``_tag``, ``_link``
     - out, in, out, out
     - 1, 1, 28, 192
     - Answers to received requests, with the tag of the request unchanged.
   * - ``xb_in_valid``, ``_ready``, ``_tag``, ``_link``
     - in, out, in, in
     - 1, 1, 18, 192
     - Link loads (``load`` = 1) and halo responses (``load`` = 0).
   * - ``xb_wb_out_valid``, ``_ready``, ``_tag``, ``_link``
     - out, in, out, out
     - 1, 1, 10, 192
     - Smeared links.
   * - ``ctl_part_id``
     - in
     - 3
     - Partition number 0 to 5, constant.
   * - ``ctl_extent``
     - in
     - 4
     - Extent bits.
   * - ``ctl_weight``
     - in
     - 16
     - Smearing weight.
   * - ``ctl_owner``
     - in
     - 60
     - Owner table.
   * - ``ctl_start``
     - in
     - 1
     - One-cycle pulse that starts a sweep.
   * - ``ctl_loaded``
     - out
     - 1
     - 4 x sites link loads have been taken since reset or the last ``ctl_start`` that started a sweep. Cleared by a ``ctl_start`` that starts a sweep.
   * - ``ctl_done``
     - out
     - 1
     - Since the last ``ctl_start``, every link of the sub-lattice has been smeared and has left on ``xb_wb_out``. Cleared by a ``ctl_start`` that starts a sweep, and by reset.
   * - ``ctl_busy``
     - out
     - 1
     - A sweep is running.
   * - ``ctl_status``
     - out
     - 8
     - Status and error bits, listed in :doc:`partition`.

``ctl_extent``, ``ctl_weight`` and ``ctl_owner`` are stable during a sweep. Link loads reach a partition only while no sweep runs. A partition starts a site in the engine only when four write-back entries are reserved for its links, so back-pressure on ``xb_wb_out`` stalls the engine and never loses a link.

The tags are packed with their first field at the top:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Tag
     - Fields and bits
   * - ``halo_tag_t``, 28 bits
     - owner [27:25], requester [24:22], neighbour [21:17], site [16:9], direction [8:7], slot [6:0]
   * - ``in_tag_t``, 18 bits
     - load [17], site [16:9], direction [8:7], slot [6:0]
   * - ``wb_tag_t``, 10 bits
     - site [9:2], direction [1:0]

Slot bit 6 selects one of the two halo buffers and bits [5:0] the entry.
