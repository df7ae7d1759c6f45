Design review
=============

The plan was reviewed against the requirements before design work began, and again after the protocol details were fixed. Each row gives a case that failed on the plan as it then stood, the fix now in :doc:`plan` and :doc:`interface`, and the run that covers it. Testbench runs are named by their plusargs. R0 was found while the plan was written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R0
     - An in-place sweep at 4x4x4x4 must hold 256 smeared links in lexicographic order (200 in wavefront order) until their last staple reads, against 64 write-back entries. A neighbour partition also reads faces that were already rewritten.
     - serious
     - Sweeps are out of place. Banks are read-only during a sweep and the fabric reloads between sweeps.
     - ``test=multi``, ``multi_2222`` against the model
   * - R1
     - Counting the weight, e^(-iu), e^(2iu) and 1/(9u^2 - w^2) products gives 457 multiplies a link, 114.25 cycles at four multipliers, and the reload adds 8.7, which is 123 against 120.
     - serious
     - The four links of a site are processed together (412 multiplies, about 112 cycles with the reload), and ``cycles_per_link`` is measured from sweep start to sweep start.
     - ``test=workload`` figure, one-site schedule in :doc:`engine`
   * - R2
     - A refused configuration packet at the head of the input FIFO blocks a halo response behind it, the partition waits for the response, the barrier for the partition, and ``fab_in_ready`` stays low. An early link load or a surplus fabric request blocks the same way.
     - serious
     - Every incoming kind is always taken. Extra configuration and early loads are dropped with ``seq_error``, fabric requests have a credit of 4 a partition and responses go to reserved slots.
     - ``test=config``, protocol deadlock check
   * - R3
     - A 2x2x2x2 configuration arriving in sweep 1 of a three-sweep 4x4x4x4 run, applied at the reload, makes the barrier expect 64 loads and start sweep 2 with 960 still coming.
     - serious
     - Configuration is applied only at ``seq_start``.
     - ``test=config``
   * - R4
     - After ``core_rst_n`` falls, a synchronized flag lowers ``fab_in_ready`` only after about 2.5 ns, so three packets are taken into logic in reset and lost. A fabric reset jumps the write pointer to 0 in one edge and the core side can pop a stale entry.
     - serious
     - Each side of each FIFO has its own synchronizer, cleared asynchronously by either pin, gating ready, valid, push and pop at once.
     - ``test=resets``
   * - R5
     - With ``fab_out_ready`` low, each partition fills its 64 write-back entries in about 4.8 us and the next finished link has nowhere to go.
     - minor
     - A site starts only when write-back entries are reserved for its links.
     - ``test=backpressure``
   * - R6
     - With ``fab_out_ready`` low for about 1,500 cycles, a smeared link blocks the shared data output, no halo response can leave and every engine stops. A fabric that couples its input to its output then deadlocks.
     - serious
     - Write-back has its own crossbar channel, and the fabric keeps taking ``fab_out`` whatever ``fab_in`` does.
     - ``test=backpressure``, protocol model
   * - R7
     - The backward staple reads U_nu(n + mu - nu), which at a corner lies in the sub-lattice at (+mu, -nu). Asked from the +mu face neighbour it returns the wrong link, 32 wrong staples a sweep on a 1x1x2x3 arrangement and up to 192 in general.
     - serious
     - The owner table names 8 face and 12 edge-diagonal neighbours, and the halo windows are sized for about 1,984 halo links a sweep.
     - ``test=span``, ``span_2222``
   * - R8
     - Single bank columns on three edges of a 177 x 152 um partition need 504 um of edge against 126 um an edge, and two banks are left over.
     - serious
     - Four 126 um bank columns and a fifth buffer column, with the outline derived from them (about 175 x 155 um).
     - First floorplan run and the floorplan check
   * - R9
     - A 64x256 buffer turned by 90 degrees puts 517 M4 pins at a 48 nm pitch on a horizontal edge, where V4 cuts need 58 nm, and about half lose access.
     - serious
     - SRAMs are placed in R0, MX, MY or R180 only.
     - Floorplan check (orientation), router pin access
   * - R10
     - With bumps 50 um apart in alternating rails, each rail's bumps are 70 to 100 um apart, and one feed point a bump reads about 5.4% against the top's share.
     - serious
     - A 35 um checkerboard (each rail 50 um apart), each bump modelled as points under its pad, and the 3% split as 0.8% and 2.2%.
     - IR check at both levels
   * - R11
     - A partition of about 52,000 cells needs about 300 ps of insertion against 280 ps, and the trunk to ``u_part5`` costs 308 to 333 ps against 300 ps.
     - serious
     - 300 ps for a partition from the middle of its spine edge, 330 ps for the trunk, SLVT clock buffers allowed, insertion measured from the ``core_clk`` pin.
     - Clock tree records of both levels, flat timing
   * - R12
     - A reloaded unit can request a neighbour unit's links before that unit has been reloaded, and read the previous sweep's values.
     - serious
     - The fabric forwards a request for a unit's links only after that unit's last link load of the sweep, and a partition holds requests until it is loaded.
     - ``test=multi``, protocol model
   * - R13
     - With back-pressure in the last cycles of a sweep, the sweep-done packet can overtake smeared links still in the partitions or the crossbar.
     - serious
     - The barrier counts smeared packets into the output FIFO and sends sweep-done only after 6 x 4 x sites of them.
     - ``test=backpressure``, protocol model
   * - R14
     - A core reset alone can change ``fab_in_ready`` or ``fab_out_valid`` asynchronously and break a transfer that the fabric is completing.
     - serious
     - Both come only from ``fabric_clk`` flip-flops without asynchronous clear. Ready falls at a fabric edge before the FIFO resets, and an offered output packet is held until taken.
     - ``test=resets``
   * - R15
     - A fabric reset alone loses packets in flight while the core side waits for them forever.
     - serious
     - It aborts the core domain as a core reset does and sets ``seq_error``. A new ``seq_start`` and a full reload are needed.
     - ``test=resets``
   * - R16
     - Weight, sweep count, extents and six owner tables do not fit one 192-bit payload.
     - serious
     - A set of ``PKT_CFG_GLOBAL``, six ``PKT_CFG_OWNERS`` and ``PKT_CFG_COMMIT``. Only complete sets are applied, at ``seq_start``, and ``seq_status`` shows a pending set.
     - ``test=config``
