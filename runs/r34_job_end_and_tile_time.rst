Run r34: job end after the last write and tile time under other motions
=======================================================================

Run r34 measured two figures of the interface description (Job) and the specification (Throughput) on release 1.4's
RTL with the fix of its stop and error paths (commit 40b3ccc), in bench runs with cases generated beside the committed
ones. The cases and a second top module that watches the port were kept out of ``tests/cases`` and the bench, because
they only serve these figures. They are given here in full, so that the run can be repeated.

Cases, made with the case generator's own ``Case``, ``uniform_motion`` and ``generate`` (motion in 1/256 pixel)::

  import gen_cases as g
  CASES = {
      "tall36": g.Case("tall36", 32, 36, 1006, g.uniform_motion(320, -192), "u = 1.25, v = -0.75 pixels"),
      "tall33": g.Case("tall33", 32, 33, 1006, g.uniform_motion(320, -192), "u = 1.25, v = -0.75 pixels"),
      "tall65": g.Case("tall65", 96, 65, 1006, g.uniform_motion(320, -192), "u = 1.25, v = -0.75 pixels"),
      "uniform75": g.Case("uniform75", 384, 128, 1001, g.uniform_motion(1920, 0), "u = 7.5, v = 0 pixels",
                          image_padding=16, flow_padding=32),
      "diag75": g.Case("diag75", 384, 128, 1001, g.uniform_motion(1920, 1920), "u = v = 7.5 pixels",
                       image_padding=16, flow_padding=32),
      "anti75": g.Case("anti75", 384, 128, 1001, g.uniform_motion(1920, -1920), "u = 7.5, v = -7.5 pixels",
                       image_padding=16, flow_padding=32),
  }
  for case in CASES.values():
      g.generate(case, OUT)

Monitor, compiled as a second top (``--top doc_monitor``) beside the bench::

  // Job end against the last write response
  module doc_monitor;
    longint edges = 0;
    longint last_b = -1;
    bit done_seen = 0;
    always @(posedge schorl_ofe_tb.clk) begin
      edges++;
      if (schorl_ofe_tb.m_axi_bvalid === 1'b1 && schorl_ofe_tb.m_axi_bready === 1'b1)
        last_b = edges;
      if (schorl_ofe_tb.dut.st_done === 1'b1 && !done_seen) begin
        done_seen = 1;
        $display("MEASURE %t st_done set at clk edge %0d, last B handshake at edge %0d, %0d edges after it",
                 $realtime, edges - 1, last_b, edges - 1 - last_b);
      end
      if (schorl_ofe_tb.dut.st_done !== 1'b1)
        done_seen = 0;
    end
  endmodule

Each run is the simulator on the bench, the RTL and the monitor, with ``+case_dir`` at the generated cases:
``+test=NAME +case=NAME +seed=13`` for the tall cases (the bench's default 24-cycle read round trip and 15% stalls), and
the workload run's own plusargs (``+read_latency=400 +stall=10 +seed=1``) for the 384x128 cases. Every run ended with
``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Case
     - Plusargs
     - Result
   * - 32x36
     - ``+seed=13``
     - ``DONE`` 1,616 edges after the last write response
   * - 32x36
     - ``+seed=14 +stall=0``
     - 1,618 edges
   * - 32x36
     - ``+read_latency=400 +stall=10 +seed=1``
     - 1,428 edges
   * - 32x33
     - ``+seed=13``
     - 1,813 edges
   * - 96x65
     - ``+seed=13``
     - 1,745 edges
   * - Workload (``tests/cases``)
     - the workload run's
     - 2 edges; ``tile_cycles`` 2,050, ``job_tile_cycles`` 2,232
   * - ``u`` 7.5, ``v`` 0
     - the workload run's
     - ``tile_cycles`` 2,050 (no window of a row steps by more than 32 pixels)
   * - ``u = v = 7.5``
     - the workload run's
     - ``tile_cycles`` 2,131, ``job_tile_cycles`` 2,287; 3 of 44 windows step by 48 pixels
   * - ``u`` 7.5, ``v`` -7.5
     - the workload run's
     - ``tile_cycles`` 2,184, ``job_tile_cycles`` 2,323; 5 windows step by 48 pixels

The window steps were counted from the model's tile records (``wx`` of each level-1 tile) for the same cases. A
uniform motion of 7.5 pixels in ``u`` alone gives the workload's tile time here, because the window's offset ``mu``
is 7 in every interior tile and never crosses 8 modulo 16. The end of a job follows its last write by the vote's work
on block rows below the image, so it depends on ``H1`` modulo 32 and, through the last reads, on the read round trip.

Not run: gate-level simulation of these cases, and any motion other than the ones listed.
