Partition
=========

The partition ``ssu_part`` smears the links of one sub-lattice. It holds the field in eight link banks, gathers the 44 operand links of each site from the banks and from halo links of other sub-lattices, passes them to the engine ``smear_engine`` (see :doc:`engine`) and sends the smeared links out through a write-back FIFO. While it does this it answers the halo requests of other partitions and of the fabric from its banks. Its ports are listed in :doc:`interface`.

``MULTIPLIERS`` is a parameter of ``ssu_part`` with a default of 2, and it is passed to the engine unchanged.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Contents
   * - Control
     - ``sweep_control``
     - Registers of the ``ctl_`` inputs, load count, ``ctl_loaded``, ``ctl_busy``, ``ctl_done`` and ``ctl_status``.
   * - Link input
     - ``link_input``
     - Port registers of ``xb_in``. A link load is written to the bank of its direction, a halo response to its reserved halo slot. One write-data register serves both.
   * - Link banks
     - ``link_banks``, ``link_bank``
     - Per direction one ``sram_256x128`` (elements 0 to 3) and one ``sram_256x64`` (elements 4 and 5) at the site address, their address register, their bank output register and the arbitration of the four banks.
   * - Halo buffers
     - ``halo_store``
     - Two ``sram_64x256`` windows and the halo output register. An entry holds the link in bits [191:0] and the site and direction of its response in bits [201:192].
   * - Halo request
     - ``halo_request``
     - Walks the sweep one site ahead of the fetch, reserves a window, sends a request for every remote slot on ``xb_req_out`` and counts the responses outstanding in each window.
   * - Link fetch
     - ``link_fetch``
     - Walks the sweep, reserves write-back entries, reads the 44 links of each site from the banks and the halo window and feeds the engine through the operand register.
   * - Halo service
     - ``halo_service``
     - Takes requests on ``xb_req_in``, reads the banks in cycles that the fetch and the link loads leave free and answers on ``xb_rsp_out``.
   * - Write-back
     - ``writeback_fifo``
     - A FIFO of smeared links in one ``sram_64x256``, drained to ``xb_wb_out``, with the count of reserved entries.
   * - Shared pieces
     - ``site_walker``, ``site_step``, ``slot_decode``, ``link_locator``, ``pair_queue``, ``port_queue``
     - Site and slot walk, the neighbour and owner of an operand slot, a two-entry queue and the output port queue.

The partition contains 11 SRAM macros: 4 ``fakeram_256x128``, 4 ``fakeram_256x64`` and 3 ``fakeram7_64x256``. Every macro is reached through its wrapper in ``rtl/memory``, its ``ce_in`` is asserted only in a cycle in which it is read or written, and it is always written as a full word.

Sweep
-----

A sweep starts with a ``ctl_start`` pulse while ``ctl_busy`` is low. It clears the load count and the sticky status bits, raises ``ctl_busy`` and starts both walkers at the first site. Sites are visited in the order of :doc:`interface`, x fastest over the valid coordinates, and the slots of a site in the order 0 to 43.

For every slot the locator applies the slot's offset to the site coordinates. A coordinate that steps past the extent wraps modulo the extent and selects a neighbour index: face 2 mu or 2 mu + 1 when one coordinate wraps, edge-diagonal 8 + 3 mu + k when the backward staple link leaves in +mu and -nu at once. The owner table then gives the owner. The slot is local when no coordinate wraps or when the owner is the partition itself, and local slots are read from the banks at the wrapped address. All other slots are remote.

The sweep ends when both walkers have passed the last site, the engine reports ``idle`` and 4 x sites links have left on ``xb_wb_out``. ``ctl_busy`` then falls and ``ctl_done`` rises. ``ctl_done`` stays high until the next ``ctl_start`` or reset.

Halo windows
------------

Each halo buffer holds the remote links of one site, in the entry of their operand slot. The halo slot of a request is therefore {buffer, operand slot}, so a window never needs more than 44 of its 64 entries. Sites use the two buffers in turn.

The request walker takes a buffer only when the fetch has released it, and only then does it send the requests of its site, so every response has its slot reserved before the request leaves. A response decrements the count of its window. The fetch starts a site when its window is complete, which means that the request walker has passed all 44 slots of the site and no response is outstanding, and it releases the window after issuing the site's last read. While the engine works on one site, the fetch loads the next into the engine and the request walker fills the window of the site after that. A halo response therefore has the time of one engine site, about 412 cycles at four multipliers, to arrive before it delays the engine.

Every remote slot is requested again for each site that reads it, without merging. At 4x4x4x4 with no neighbour owned by the partition itself that is 3,136 requests a sweep, where the sweep needs 1,984 distinct halo links. A site has at most 28 remote slots, so its requests take at most 56 cycles of the request port.

Fetch and read path
-------------------

The fetch issues one read a cycle while the operand queue has room for every read in flight. The read path is registered at every step:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 1
     - The address register of the bank or halo buffer is loaded (read issue).
   * - 2
     - The SRAM reads.
   * - 3
     - The bank output register or the halo output register takes the data.
   * - 4
     - The selected link enters the operand register, a two-entry queue that drives the load port of the engine.

A stored link thus reaches the operand register 3 cycles after its read issues. With two operand entries and three reads in flight the fetch delivers two links every five cycles, so the 44 links of a site take about 110 cycles while the engine takes one link a cycle. The fetch runs while the engine computes the previous site, because the engine keeps a second operand buffer. The third row of every link is rebuilt inside the engine.

The fetch starts a site only when four write-back entries can be reserved for it. The reservation count rises by four at the start of a site and falls by one when a smeared link leaves on ``xb_wb_out``. A site waits while the count is above 60, so the FIFO and its port queue never overflow and the engine result is always taken (``result_ready`` is high outside reset).

Bank arbitration
----------------

Each direction bank serves one access a cycle. When several units want the same bank in one cycle, the order is fixed:

#. A link load writes the bank.
#. The fetch reads it.
#. The halo service reads it.

The unit that loses waits at its issue stage and tries again in the next cycle. Nothing is lost, because no read has left the issue stage. In particular, when a halo request and an operand read meet on one bank in one cycle, the operand read goes first and the halo read follows one cycle later or as soon as the bank is free. Both return the same pre-sweep link, because no bank is written during a sweep. Requests of different banks proceed in the same cycle.

Halo writes and halo reads never meet on one buffer, because the fetch reads a window only when nothing is outstanding in it and the request walker refills it only after the release. A response that names a window with nothing outstanding is dropped and flagged in ``ctl_status`` bit 0.

Link loads and the served window
--------------------------------

Every transfer on ``xb_in`` with ``load`` = 1 writes both macros of the direction's bank at the site address and increments the load count, which saturates at 1,024. ``ctl_loaded`` is high while the count is at least 4 x sites of the current extents (64 to 1,024), and ``ctl_start`` clears the count.

Loads are counted, not matched to links. A repeated load of one link stores the later value and counts a second time, so ``ctl_loaded`` can rise while another link is still missing. A load that arrives during a sweep is written and counted as well, and sets ``ctl_status`` bit 2. A load in the cycle of the ``ctl_start`` that starts a sweep is written but not counted, and sets no status bit. The top drops such loads, so the partition does not guard its banks against them.

The partition answers ``xb_req_in`` while its field is complete. That window opens when ``ctl_loaded`` rises and closes at the first link load taken while ``ctl_loaded`` and ``ctl_busy`` are both low, which is the first load of the next reload. A stray load during a sweep leaves the window open, so that the neighbours can finish their sweep. The window therefore spans the sweep, in which ``ctl_loaded`` is already low again. Requests that arrive outside the window are held in the request queue, and ``xb_req_in_ready`` falls once the queue is full, so the crossbar holds the rest. ``ctl_status`` bit 5 shows a held request.

Ports
-----

Every port is registered inside the partition. Inputs go straight into flip-flops, in some cases through one gate that combines them with the partition's own registered ready or valid. Outputs come from flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behaviour
   * - ``xb_in``
     - ``xb_in_ready`` is high from the end of reset on, so a link load or a halo response is taken in every cycle.
   * - ``xb_req_in``
     - A two-entry queue behind the port register. ``xb_req_in_ready`` is raised only while the queue has room for a transfer already in the port register and one more.
   * - ``xb_req_out``, ``xb_rsp_out``, ``xb_wb_out``
     - The head of a two-entry queue drives the port. Valid and data are held until the transfer. Because the transfer is seen through a register, valid is low for one cycle after each transfer, so an output port carries at most one transfer every two cycles.
   * - ``ctl_part_id``, ``ctl_extent``, ``ctl_weight``, ``ctl_owner``, ``ctl_start``
     - Sampled every cycle. The configuration must be stable from ``ctl_start`` until ``ctl_done``.
   * - ``part_rst_n``
     - Registered once, then used as the synchronous reset of the control state. The valid and ready registers of the ports also see the pin, so they are 0 from the first edge of a reset and rise with the rest of the logic, two edges after the pin rises. With ``scan_mode`` at 1 the reset follows the pin.
   * - ``scan_out``
     - Tied to 0 in the RTL. The flow inserts the chains.

Status
------

Bits 0 to 3 of ``ctl_status`` are sticky and are cleared by reset and by a ``ctl_start`` that starts a sweep. Bits 4 to 7 show the present state.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - Meaning
   * - 0
     - A halo response named a window with no response outstanding. It was dropped.
   * - 1
     - A halo link read from a window did not carry the site and direction that the fetch expected.
   * - 2
     - A link load arrived during a sweep.
   * - 3
     - ``ctl_start`` arrived during a sweep and was ignored.
   * - 4
     - The field is complete and halo requests are answered.
   * - 5
     - A received halo request is held because the field is not complete.
   * - 6
     - The next site waits for write-back entries.
   * - 7
     - The engine is idle.

Clock gating
------------

The wide registers that load only on an event have their own ``clock_gate``, with ``scan_en`` as the test enable: the bank and halo output registers, the entries of every two-entry queue, the ``xb_in`` and ``xb_req_in`` port registers (gated by the incoming valid), the shared write-data register and the write-back entry register.

Verification
------------

The unit testbench ``tests/part/part_tb.sv`` plays the crossbar, the neighbours and the fabric around one partition. It loads the field in random order, answers every halo request from the field of the owning sub-lattice after a random delay, sends halo requests of its own before, during and after loading, holds back the three output ports at random, and in the first sweep holds ``xb_wb_out`` for at least 6,000 cycles and until a site has waited for write-back entries. It checks every smeared link, every halo response and its timing against the field, the number of halo requests, the operand links that reach the engine and the control and status outputs. Each case runs two sweeps with a reload, in the second with one repeated load, then a stray halo response, a third sweep on the same banks and a reset in the middle of a fourth sweep followed by a full reload and sweep.

``tests/part/smear_engine.sv`` can stand in for the engine in the testbench. It checks each operand link at the load port against the expected list, stalls the load port at random and returns a hash of the 44 links as the four results after a random latency. With the engine itself the testbench compares every smeared link with the engine model. ``tests/part/make_cases.py`` writes the cases into ``tests/cases/part``, and with ``--engine real`` it writes the results of the engine model into the ``*_engine`` folders.

Run every case with::

   python3 tests/part/make_cases.py
   python3 tests/part/make_cases.py --engine real
   tests/part/run_verilator.sh substitute
   tests/part/run_verilator.sh engine

The file lists ``tests/part/part_tb.f`` and ``tests/part/part_engine_tb.f`` run in the four-state simulator as well. The testbench uses its own models of the two bank macros and of the clock gate cell, because the kit model of a bank ORs a write into the old word.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 18 30

   * - Case
     - Geometry and owners
     - Halo requests a sweep
     - Options
     - Result
   * - ``full``
     - 4x4x4x4, partition 2, all neighbours remote
     - 3,136
     - seed 1
     - pass with both engines in Verilator, with the substitute in the four-state simulator
   * - ``small``
     - 2x2x2x2, partition 0, two faces owned by itself
     - 288
     - response delay up to 300 cycles
     - pass with both engines in both simulators, also from a random start state
   * - ``slab``
     - 4x2x4x2, partition 5, one face owned by itself
     - 1,068
     - 60% back-pressure
     - pass with both engines in both simulators, with the engine also from a random start state

The testbench fails when an expected result or operand is corrupted, and when the diagonal owner, the bank priority, the write-back reservation limit, the release of the served window or the reset of the port registers is broken in the RTL.

With the engine at four multipliers the partition took 818 cycles a site in these runs, set by the engine. The fetch took about 106 cycles for the 44 links of a site.

Size
----

The figures come from synthesis at 689 ps against the SS LVT and SLVT libraries with the macros as black boxes, before placement, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - Cells
     - Registers
     - Area (um2, macros included)
   * - ``ssu_part`` without the engine
     - 7,746
     - 3,607
     - 14,189
   * - ``ssu_part`` with the engine, ``MULTIPLIERS`` = 4
     - 147,278
     - 30,433
     - 32,058

The 11 macros take 12,808 um2 of these areas. Without the engine, synthesis meets the clock by its estimate of the layout, and the slowest paths are the site walkers and the outstanding-response counts of the request unit, at 11 gate levels.
