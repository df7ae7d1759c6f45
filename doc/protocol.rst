Halo and reload protocol models
===============================

The halo request, halo response, link-load, sweep-done and barrier protocol
is checked in two small Murphi models before its RTL is relied on. The
message model follows every packet and crossbar transfer of two partitions,
the top and the fabric through two sweeps and the reloads around them. The
pipeline model follows one partition cycle by cycle through the tables that
are read in one cycle and written in a later one: the halo slot table and
the write-back reservation count.

Both models are in ``model/protocol`` and are run by its Makefile with the
rumur checker. They are not part of CI.

Running the models
------------------

Install the checker from the Debian package ``rumur``, then run both models:

.. code-block:: sh

   make -C model/protocol model

The Makefile generates each checker, compiles it with ``-O2 -mcx16`` and runs
it on two threads. Output goes to ``build/protocol/none/`` (one ``.log`` per
model, with the counterexample trace if there is one). A model passes when
the checker finds no error, and it fails if it runs past 300 s.

To see a property fail, set ``FAULT`` to the name of a broken rule from the
table in `Broken rules`_:

.. code-block:: sh

   make -C model/protocol model FAULT=early_done

That run passes only if the checker reports an error, and its output goes to
``build/protocol/early_done/``. A model that has no rule of that name is
skipped.

Message model
-------------

``halo_messages.m`` holds two partitions of the unit, the top's decoder,
crossbar, output FIFO and barrier, and the fabric. The fabric holds its copy
of the field, reloads the unit after each sweep-done packet, answers the
partitions' requests for a fabric-held link, and forwards the requests of a
second unit that reads this unit's links in its own sweeps.

Each link carries a version number instead of data. The initial field is
version 0 and sweep *k* writes version *k*, so a staple read in sweep *k*
must return version *k* - 1.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Item
     - Modelled
   * - Partitions
     - 2, each owning 2 links (one per site)
   * - Sweeps in the run
     - 2, then the final reload
   * - Halo reads per partition and sweep
     - 3: link 1 of the other partition (site 0), its own link 0 through
       the crossbar (site 1) and a fabric-held link (site 1)
   * - Halo slots per partition
     - 2
   * - Reads of the second unit per sweep
     - link 0 of each partition, through ``fab_in``
   * - Queues (``xb_req_in``, ``xb_in``, write-back buffer, fabric request
       queue, input and output FIFOs)
     - 2 entries each
   * - Crossbar write-back stage
     - 1 register per partition

Every step of the model is one transfer. A message arriving where its
receiver does not expect it stops the check with an error, and so do a load
outside the reload phase, a response for a slot that waits for none, and an
overflow of the fabric request queue. The fabric takes ``fab_out`` in any
order with the other rules, so the check covers back-pressure of any length
on ``fab_out`` and on ``fab_in``. It never makes taking ``fab_out`` depend on
``fab_in``.

Pipeline model
--------------

``part_pipeline.m`` is one partition in one sweep, one rule per core_clk
cycle. The inputs chosen each cycle are ``xb_req_out_ready``,
``xb_wb_out_ready`` and which outstanding request, if any, is answered. A
request can be answered in any order, at least two cycles after it left.

.. list-table:: Sizes and timing of the pipeline model
   :header-rows: 1

   * - Item
     - Modelled
   * - Sites
     - 3, each with one halo operand and two smeared links
   * - Halo slots
     - 2
   * - Write-back buffer
     - 3 entries, 2 reserved before a site starts
   * - Slot reservation
     - written at the clock edge of the cycle that picks the slot
   * - Response path
     - ``xb_in`` register, then the halo buffer write, slot full at the
       same edge
   * - Halo read
     - issued when the slot is full and the site holds its entries, data in
       the operand register one cycle later, slot freed then
   * - ``xb_wb_out``
     - one output register, loaded from the buffer in the cycle it empties

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - The fabric accepts a smeared link only with version *k* in sweep *k*,
       once per link and sweep. A partition's own link, every halo link it
       uses and every link returned to the second unit must have the
       pre-sweep version.
   * - Data
     - A loaded partition between sweeps holds exactly the field of the
       last sweep-done. The halo buffer read returns the site that was
       requested into that slot.
   * - Order
     - Sweep-done reaches the fabric only after every smeared link of that
       sweep. Link loads are decoded only in the reload phase, and never
       reach a partition during a sweep.
   * - Resources
     - A halo slot holds one request at a time. Write-back entries are
       conserved and never overfilled. ``ctl_done`` rises only after the
       last smeared link has left on ``xb_wb_out``.
   * - Deadlock freedom
     - From every reachable state the run can still complete (checked as
       liveness), and no state has no enabled rule.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - Message model
     - 3,302,248
     - 16,034,067
     - 94 to 110 s
     - pass
   * - Pipeline model
     - 180
     - 941
     - under 1 s
     - pass

About three quarters of the message model's run time is the liveness
proof. Exploration alone takes about 24 s.

Findings and decisions
----------------------

**Requests held while ctl_loaded is low deadlock the first sweep.** The
partition was to answer ``xb_req_in`` only while ``ctl_loaded`` is 1, and
``ctl_start`` clears ``ctl_loaded``. Every halo request of the sweep is then
held, no site receives its halo links, and the unit stops (found after 484
states). The
barrier needs ``ctl_loaded`` cleared by ``ctl_start``, so the two meanings
must be split. The decision is that the partition serves ``xb_req_in`` in a
window of its own, from ``ctl_loaded`` rising until the first link load of
the next reload, and the top orders fabric requests behind link loads as
described next.

**A fabric request can pass the link loads in the top.** After sweep-done 1
the fabric sends the four link loads and then, as its rule allows, a halo
request of the second unit's sweep 2 for link 0 of partition 0. The loads
wait in ``xb_in`` of partition 0 while the request goes through the fabric
request queue and ``xb_req_in``, and partition 0 answers it from its banks
before the loads are written. The second unit receives version 0 where it
needs version 1. A hold inside the partition that starts at its first link
load does not help, because the request arrives before that load. The
decision is that the top holds the fabric request queue of partition *p*
from the time the decoder takes a link load for *p* until *p* reports
``ctl_loaded`` (or ``ctl_start`` is sent), and holds it from reset until the
first load completes. Because the decoder handles ``fab_in`` in order, every
request that the fabric sends after a load is held. The model has no hold in
the partition, and the result does not depend on one. The RTL keeps the
partition's served window as well, and holds requests outside it.

**Sweep-done must count the smeared packets.** With the barrier waiting
only for ``ctl_done`` of both partitions, the last smeared link can still sit
in the crossbar's write-back stage when the sweep-done packet enters the
output FIFO, and the fabric reloads a link it has not yet received. The
barrier must count the 6 x 4 x sites PKT_SMEARED packets of the sweep.

**Both fabric rules are needed.** A fabric that forwards a request before its
last link load of the sweep returns a pre-reload link to the second unit
even with the top's hold, because the request is decoded before the load
that would start the hold. The model also makes the fabric reload the unit
only after the second unit has received every link it reads from the old
field. The sweep count of the second unit is tied to this unit's sweep-done
packets through that rule and through the fabric-held link, which it
publishes only after this unit has finished the sweep that reads the old
value.

**ctl_loaded must be cleared by ctl_start.** If the load count is kept, the
barrier sees every partition loaded right after sweep-done and starts the
next sweep on the old field.

**Slot and count updates must land in the cycle that decides them.** In the
pipeline model a slot picked in one cycle and marked reserved in the next
is picked again by the following request (3 states). A write-back free count
updated for a drain or a site start, but not both in the same cycle, loses
the site's reservation and the buffer overfills. ``ctl_done`` taken from an
empty buffer rises while the last smeared link is still in the ``xb_wb_out``
register. The pipeline must therefore mark the slot in the pick cycle, add
and subtract in one update of the free count, and include the output
register in ``ctl_done``.

**Freeing a halo slot when its read is issued is also safe.** A new response
can reach the slot no earlier than the pick, the request register and the
crossbar round trip, which is longer than the one cycle of the read. The
model frees the slot when the operand is captured. A variant that frees it at
issue also passed, with the response latency set to 2 and to 0 cycles. That
variant is not kept in the Makefile.

Broken rules
------------

Each property was seen to fail with one of these rules. The state counts of
failing runs vary slightly with thread timing.

.. list-table::
   :header-rows: 1

   * - ``FAULT``
     - Broken rule
     - Checker result
   * - ``early_done``
     - Sweep-done without the smeared-packet count
     - sweep-done before a smeared link
   * - ``loaded_gate``
     - Partition answers only while ``ctl_loaded`` is 1
     - deadlock
   * - ``early_forward``
     - Fabric forwards before its last link load
     - second unit read a link that is not pre-sweep
   * - ``no_top_hold``
     - Top passes fabric requests during a reload
     - request answered from an unloaded bank (or, once past reset, second
       unit read a link that is not pre-sweep)
   * - ``early_load``
     - Fabric sends a link load during a sweep
     - link load outside the reload phase
   * - ``no_count_clear``
     - ``ctl_start`` does not clear the load count
     - a loaded partition holds the current field (fails)
   * - ``repeat_write_back``
     - Crossbar sends a smeared link twice
     - link smeared twice in one sweep
   * - ``no_reserve``
     - Partition sends a request without a free slot
     - halo slots hold at most one request each (fails)
   * - ``late_reserve``
     - Slot marked reserved one cycle after the pick
     - one slot picked for two requests
   * - ``split_counter``
     - Free count takes either the drain or the start
     - entries in use stay within the buffer (fails)
   * - ``done_at_empty``
     - ``ctl_done`` ignores the ``xb_wb_out`` register
     - done only after every smeared link has left (fails)

Testbench cases
---------------

Each counterexample gives one case for the top-level testbench. Every case
checks the outputs against the reference model.

.. list-table::
   :header-rows: 1

   * - Case
     - What you drive
     - What you check
   * - Halo traffic at the first sweep
     - A two-sweep run on a lattice where every partition reads face links
       of another partition and of itself through the wrap.
     - Both sweeps end with PKT_SWEEP_DONE and every smeared link matches.
   * - Request behind the reload
     - After a sweep-done, send partition *p*'s link loads last and a
       PKT_HALO_REQ for the last loaded link of *p* right after the last
       PKT_LINK_LOAD, with no gap. Repeat for the first loaded link of *p*
       and for each *p*.
     - The PKT_HALO_RSP carries the newly loaded link.
   * - Sweep-done behind held write-back
     - Hold ``fab_out_ready`` low from before the last site of a sweep
       finishes for at least 100 fabric cycles, then release it.
     - PKT_SWEEP_DONE leaves after all 6 x 4 x sites PKT_SMEARED packets.
   * - Second sweep needs a reload
     - A two-sweep run where the fabric delays its first link load by 1,000
       cycles after PKT_SWEEP_DONE.
     - No ``ctl_start`` and no second sweep before every partition is
       reloaded, and the second sweep's smeared links match.
   * - Early link load
     - A PKT_LINK_LOAD during a sweep.
     - It is dropped, ``seq_error`` is set and the run completes.
   * - Halo slot reuse
     - A run whose halo responses from the fabric return in reverse order
       of their requests, with back-to-back requests from the partition.
     - Every smeared link matches.
   * - Write-back under back-pressure
     - ``fab_out_ready`` toggling every cycle and held low for long spells
       during a sweep.
     - No smeared link is lost or repeated, and ``ctl_done`` never rises
       before the partition's last link has left.

What the models leave out
-------------------------

The models are cut down to two partitions of two links, one other unit and
two sweeps, so the message model stays under two minutes. They leave out:

* four further partitions and the geometry. Sites, directions and the 44
  operand slots are reduced to two links a partition and three halo reads.
* configuration packets and ``seq_start``. The run is started once and the
  configuration is fixed.
* resets. Neither model resets in mid-traffic.
* the clock-domain crossing. The input and output FIFOs are two-entry queues
  in one clock.
* the double-buffered halo window, the bank port shared by the engine, the
  halo service and the link loads, and the engine's latency.
* more than one outstanding request from the second unit to a partition.
  The fabric's request credit (4 a partition, modelled as 2) is checked by
  an assertion that this traffic never reaches.
* the partition's served window. In the models the partition answers
  ``xb_req_in`` at any time. The RTL holds requests from the first link load
  of a reload until ``ctl_loaded`` rises, and shows them in ``ctl_status``
  bit 5.
* the load counter and ``ctl_loaded`` in the pipeline model. The counter is
  written only by ``xb_in`` and cleared only by ``ctl_start``, which the
  barrier sends only while no link load is in flight, so it has no window
  between a read and a later write.

Changes to the interface
------------------------

The model's decisions change two rules of the partition and top interface:

* The partition answers ``xb_req_in`` from ``ctl_loaded`` rising until the
  first link load of the next reload, so its window spans the sweep in which
  ``ctl_loaded`` is already 0 again. It holds requests outside that window.
* The top holds the fabric's halo requests to partition *p* from reset, and
  from each decoded PKT_LINK_LOAD for *p*, until *p* reports ``ctl_loaded``.
