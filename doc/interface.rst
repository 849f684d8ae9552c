Interface
=========

The block has one clock, ``clk``, and one synchronous active-low reset, ``rst_n``.
Every transfer is a valid/ready handshake that completes at a rising edge of ``clk`` where both are high.
Every input is registered where it enters, except ``tex_ready``, which also pops the output buffers in its own cycle.
``fill_ready``, ``req_ready`` and ``tex_valid`` come straight from registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - meaning
   * - ``clk``
     - 1
     - in
     - south
     - clock, 943 ps
   * - ``rst_n``
     - 1
     - in
     - south
     - synchronous reset, active low
   * - ``fill_valid``
     - 1
     - in
     - south
     - a cache line return is offered
   * - ``fill_line``
     - 7
     - in
     - south
     - staged line to write
   * - ``fill_data``
     - 512
     - in
     - south
     - the line, byte ``j`` in bits ``8j+7:8j``
   * - ``fill_ready``
     - 1
     - out
     - south
     - high whenever the block is out of reset
   * - ``req_valid``
     - 1
     - in
     - south
     - a request or configuration packet is offered
   * - ``req_config``
     - 1
     - in
     - south
     - the packet writes a descriptor
   * - ``req_data``
     - 288
     - in
     - south
     - sixteen texel fields, or one descriptor
   * - ``req_ready``
     - 1
     - out
     - south
     - the two-entry request queue can take a packet
   * - ``tex_valid``
     - 1
     - out
     - north
     - a beat of sixteen texels is offered
   * - ``tex_data``
     - 1024
     - out
     - north
     - texel ``i`` in bits ``64i+63:64i``, R in the low 16 bits
   * - ``tex_ready``
     - 1
     - in
     - north
     - the lerp trees take the beat
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - 20
     - in
     - south
     - scan chain inputs
   * - ``scan_out``
     - 20
     - out
     - south
     - scan chain outputs

Field layouts of ``req_data`` and the formats are in :doc:`plan`.

Transfers
---------

A fill is accepted at every edge where ``fill_valid`` and ``fill_ready`` are high, and its line is written one edge later.
Fills are never refused outside reset.

A packet is accepted at every edge where ``req_valid`` and ``req_ready`` are high.
Packets are served in the order accepted, requests and configuration packets alike.
``req_ready`` is high in a cycle exactly when the queue holds at most one packet after the edge that starts it, so a stream of single-pass requests is accepted at every edge.
The packet at the head counts in the queue until its last slot issues.

Each request gives exactly one beat, in the order of acceptance.
A configuration packet gives none.
``tex_valid`` stays high and ``tex_data`` stays unchanged until the beat is taken.

Latency
-------

A request's latency is the number of edges from the edge that accepted it to the edge at which its beat is taken.
Let the head of the queue issue one slot at each edge: a request takes one slot for each of its passes, and a configuration packet one slot.
A request accepted at edge ``a`` issues its first pass at edge ``max(a + 1, f + 1)``, where ``f`` is the edge of the last slot of the packet ahead of it (or minus infinity).
If its last pass issues at edge ``e``, its beat is taken at edge ``e + 10`` when nothing holds it back.
So a lone request of ``P`` passes has a latency of ``10 + P``, and a request that waits behind others adds the slots still ahead of it.
In steady streams of single-pass requests the latency is 11, and in steady streams of two-pass requests it is 13.

Backpressure delays beats but never drops, repeats or reorders them.
Each slot that the pipeline holds adds one cycle to every request still in flight or queued.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill of line L accepted at the same edge as a request naming L, or earlier
     - the request reads the new data
   * - fill of line L accepted at the edge at which the beat of a request naming L is taken, or later
     - allowed: that request is unaffected
   * - fill of line L accepted after a request naming L, up to and excluding the edge at which that request's beat is taken
     - breaks the refill rule: the texels of that request read from L are undefined, and every other texel and request is unaffected
   * - two fills of one line
     - the later one wins
   * - configuration packet and requests accepted before it, queued or in flight
     - those requests use the old descriptor
   * - configuration packet and requests accepted after it
     - those requests use the new descriptor, even when they were already queued behind it
   * - two texels of one request in one SRAM on different lines
     - served in later passes, lowest texel index first; the output is the same as for one pass
   * - texels of one request on the same line and SRAM
     - served together
   * - ``tex_ready`` low in any cycle
     - the beat stays offered; the pipeline holds once the output buffer is full, and the request queue fills and lowers ``req_ready``

Reset
-----

.. list-table::
   :header-rows: 1

   * - edge
     - outcome
   * - first edge ``R`` that samples ``rst_n`` low
     - ``req_ready``, ``fill_ready`` and ``tex_valid`` fall after ``R``; fills and packets accepted at ``R`` are discarded, with all queued and in-flight work; a beat taken at ``R`` is delivered
   * - edges while ``rst_n`` is low
     - no transfer on any port
   * - first edge ``H`` that samples ``rst_n`` high
     - the logic leaves reset; the ready outputs stay low
   * - ``H + 1``
     - ``req_ready`` and ``fill_ready`` rise after this edge
   * - ``H + 2``
     - first edge that can accept a fill or a packet

``rst_n`` must be held low for at least two cycles.
After reset the descriptor table holds zeros and the staged lines are undefined, so the cache fills every line again before it is requested.
