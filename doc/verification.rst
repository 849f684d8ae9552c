Verification
============

The design is checked against a bit-exact Python model (``model/tfu_model.py``) and a self-checking testbench (``tb/tfu_tb.sv``), both written from :doc:`plan` and :doc:`interface` apart from the RTL.
The bench drives only the top's ports, and its own reference functions (``tb/tfu_ref_pkg.sv``) compute every expected beat.
It also reads the model's generated cases in ``tests/cases/``, so the model and the bench's reference are compared on every directed case.

Testbench runs
--------------

Every run checks each beat exactly once, in order, against the reference, and compares ``tex_valid`` and ``req_ready`` in every cycle with a cycle model of the queue, the passes in flight and the output buffer.
That cycle model follows the latency rule of :doc:`interface` and the hold rule of :doc:`plan`, so every run checks latency under its own ``tex_ready`` pattern.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - review finding
   * - ``test=formats``
     - the 3,570 directed cases of every format code, every UNORM8 code and every RG16 code with sRGB
     -
   * - ``test=random +seed=1``, ``+seed=2``
     - random fills, requests, descriptors, configuration packets and ``tex_ready``
     - R7
   * - ``test=conflicts``
     - requests of 2 to 16 passes, latency exactly 10 plus the passes
     -
   * - ``test=config``
     - descriptors rewritten under queued and in-flight requests
     -
   * - ``test=fill_race``
     - a fill of a requested line at the same edge, one edge before and one edge after the request
     - R2
   * - ``test=ready_phase``
     - ``tex_ready`` low for one cycle at every phase of a steady stream
     - R1
   * - ``test=ready_toggle``
     - ``tex_ready`` toggling every cycle, then random
     - R4
   * - ``test=reset_traffic``
     - reset in mid-traffic with transfers offered at the reset edge, during reset, at release and at the first accepting edge
     - R5
   * - ``test=reset_stall``
     - a two-cycle reset while the output buffers are full and the pipeline holds
     - R6
   * - ``test=latency``
     - a single-pass request 1 to 6 cycles behind a four-pass one (latencies 14, 13, 12, 11, 11, 11)
     - R3
   * - ``test=workload``
     - steady conflict-free RGBA8 quads, then steady two-pass quads of 64-bit texels, with ``tex_ready`` high
     - R3, R4

The workload prints ``FIGURE lane_throughput_pct 100.0`` and ``FIGURE latency_cycles 13``, against the specification's bounds of at least 95 and at most 13.
All twelve runs simulate in about one second, and the bench check takes about 40 s with its build.

Coverage and mutants
--------------------

``signoff run signoff/tfu.toml --only coverage,mutants`` at commit 34d0236 passed both: no line or branch of the RTL is left uncovered, and every drawn mutant but three was caught.
The three survivors are listed here because no test at the ports can catch them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 27
     - bit 4 of the sRGB unit's input exponent stuck at 0
     - the sRGB input is an UNORM value in [0, 1], so the exponent never reaches 16 outside the 1.0 case, which is handled apart
   * - 29
     - ``pass_valid`` held at 1 while the pipeline holds
     - it changes only clock-gate enables of registers whose contents are not used while the pipeline holds
   * - 95
     - an SRAM's ``last_read`` stuck at 0, so it does not read again while the pipeline holds
     - the SRAM model keeps its read data while its read clock is gated, so the missed read is invisible; the real macro's read data is specified as valid only in the cycle after a read, which a model that sees only its own pins cannot enforce

Survivor 95 is a weakness of the verification, not of the design: review finding R1 is covered by ``test=ready_phase`` against a model that is more lenient than the macro.

Unit harnesses and the model
----------------------------

``tests/unit/run.sh`` runs unit harnesses against vectors from the model: the sRGB unit over all 15,361 FP16 inputs in [0, 1], the lane over every code of the 8-, 10- and 16-bit channel formats, RGB9E5 and RG11B10 and a sample of FP32, and the tile at both values of ``LANES_PER_TILE`` with random traffic, holds and resets.
``tests/unit/run_top_smoke.sh`` checks the top's single-pass and two-pass latency.
``python3 model/test_model.py`` checks the model against independent references (exact rationals, NumPy's FP32 narrowing) and against the worked examples of the specification.

Not checked
-----------

``scan_out`` in functional mode, and sRGB inputs that no UNORM code can produce, are not driven through the RTL by the bench.
The whole design is built at ``LANES_PER_TILE`` = 2.
``tests/lanes/run_one_lane.sh`` builds it again from a copy of the package at one lane and runs all twelve bench runs, which pass, with the workload at ``lane_throughput_pct 50.0`` and ``latency_cycles 13`` as the one-lane rule gives.
