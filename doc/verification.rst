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

``signoff run signoff/tfu.toml --only coverage,mutants`` at commit 34d0236 passed both checks.
No line or branch of the RTL is left uncovered, and every drawn mutant but three was caught.
The sign-off's ``mutants/mutants.csv`` describes the three survivors, and ``tests/mutants/survivor_NN.patch`` puts each one back into a copy of ``rtl/``.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what catches it
   * - 27
     - ``rtl/tfu_srgb.sv:34``, bit 4 of the sRGB unit's input exponent stuck at 0 in ``exponent - 5'd10``
     - nothing can, because a proof shows that no output changes (``tests/mutants/prove_survivor_27.sh``)
   * - 29
     - ``rtl/tfu_pass_sched.sv:149``, the next value of ``pass_valid`` stuck at 1 whenever the registered reset is high, so the pass register reads valid at every edge after reset and not only while the pipeline holds
     - the clock-gate check in ``tb/tfu_bind_checks.sv``, at the first edge after reset
   * - 95
     - ``rtl/tfu_stage_ram.sv:33``, ``g_ram[6].u_ram.last_read`` stuck at 0, so that SRAM does not read again while the pipeline holds
     - the bench's texel check through the SRAM model, and the read check in ``tb/tfu_bind_checks.sv`` at the first held edge where a waiting word is not read again

The lane linearizes only UNORM channels, so it never gives its sRGB units bit 14 with ``linearize`` high.
On every other input the unit with mutant 27 equals the original.
The proof takes three steps.

#. SymbiYosys proves of the lane that ``linearize_5`` high implies bit 14 low at all three sRGB inputs (``tests/mutants/tfu_lane_srgb_input.sv``).
   The property holds at every cycle after the shortest reset from any start, and at every cycle from a start of zeros.
#. The equivalence checker finds a difference between the mutated and the original unit on free inputs, which shows that the copy holds the mutant.
#. Behind ``tfu_srgb_reachable`` (``tests/mutants/tfu_srgb_inputs.sv``), which passes exactly the inputs of the first step, the equivalence checker proves the mutated unit equal to the original with each as the golden.

The equivalence checker alone, on the whole lane from reset, gave no answer in 600 s, because without the first step it finds no relation between the registers.

The two checks in ``tb/tfu_bind_checks.sv`` are bound to the SRAM macro and to the kit's clock gate.
These cells keep their names in the RTL, in the flattened RTL of the mutant runs and in netlists.
The checks read the bench's clock, reset and cycle model, which the bench already compares with ``req_ready`` and ``tex_valid``.
The clock-gate check follows :doc:`plan`, "Clock plan".
The lane controls' gates open only for a pass, and the pass register's data gate only when a pass issues.
The read check covers all eight SRAMs and follows :doc:`plan`, "Hold and output buffer", together with review finding R1.
The SRAM model enforces the same rule.
It inverts its read data a cycle and a half after a read unless the read clock rises again, so a word used too late is wrong in every bit.

One weakness remains.
The sign-off refuses a bind in the design's own bench (``bench/inside``), so the bound checks run as an extra bench.
That bench counts for coverage and mutants but not at a release.
At a release the design's own bench alone decides, and it catches 95 through the SRAM model but not 29, so 29 survives there.
No test at the ports can catch 29, because every port that the specification defines stays the same and the bench's twelve runs pass with it.
It is not equivalent either, because it changes which word the crossbar selects while no pass is in flight, and a lane takes that word in during a reset.
The SRAM model and the read check enforce the read-data rule of :doc:`plan`, "Staging buffer".

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``tests/mutants/run_bench.sh`` and ``tests/mutants/run_bench.sh --binds``
     - 12 passed and 0 failed, without and with the bound checks
   * - ``tests/mutants/run_bench.sh --patch tests/mutants/survivor_95.patch``
     - 6 fail by the texel check, in ``random`` (both seeds), ``ready_phase``, ``ready_toggle``, ``reset_traffic`` and ``reset_stall``
   * - ``tests/mutants/run_bench.sh --binds --patch tests/mutants/survivor_95.patch``
     - The same 6 fail by the read check. ``test=ready_phase`` fails at edge 737, the first held edge after the read at 736. With the patch moved to each of the eight SRAMs, ``+test=random +seed=1`` fails at that SRAM.
   * - ``tests/mutants/run_bench.sh --binds --patch tests/mutants/survivor_29.patch``
     - 12 fail by the clock-gate check at edge 5, and without ``--binds`` all 12 pass
   * - ``tests/mutants/prove_survivor_27.sh``
     - 5 passed and 0 failed
   * - ``signoff run signoff/tfu.toml --only coverage,mutants`` as configured
     - Both pass. Mutant 95 is caught by ``test=reset_stall``, and 27 and 29 survive.
   * - ``signoff run signoff/tfu.toml --only design,bench,coverage,mutants`` with the extra bench
     - All four pass and 27 is the only survivor (29 of 30 and 20 of 20 caught). The design's own bench alone catches 28 of 30 and 20 of 20.
   * - ``signoff run signoff/tfu.toml --only gatesim`` with the new SRAM model
     - 24 of 24 runs pass on the synthesized and the final netlist

``run_bench.sh`` runs the bench in the project's simulator (``SIMULATE_CHECK``), and the sign-off runs it in Verilator.
The twelve runs with the bound checks take about 6 s there, and the proof of 27 takes about 30 s.
The sign-off rows were run at commit 728f03f with these files added.
The last two ran from a copy of the tree whose ``signoff/tfu.toml`` has the extra bench.
The script rows were run again at commit 8e3aed5, which has the same RTL and bench.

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
