r23: the wrong flow of the edge detector trial
===============================================

Review row R41 left one point open. In a trial of the sequencer, the four edge detector flops of ``rtl/ofe_seq.sv``
(``start_seen``, ``stop_seen``, ``clear_done_seen`` and ``clear_err_seen``) followed their pulses through the core
reset instead of being reset to 1. The trial took a ``START`` first sampled at the fifth ``clk`` edge after ``rst_n``
rose, but the job then wrote a wrong flow at level 4, pixel (0, 0), in the bench run ``busy``. This record traces that
flow. The cause is in the testbench's ``busy`` scenario. The RTL computed the job it was given correctly.

Trial
-----

The trial is release 1.3's sources (the frozen RTL and bench with the release's two patches) with the reset branch of
the four flops removed, so that they take ``cfg_start``, ``cfg_stop``, ``cfg_clear_done`` and ``cfg_clear_err`` at
every edge (lines 92 to 104 of ``ofe_seq.sv``). A second form, with the four flops reset to 0, also took the ``START``
at edge 5 and gave the same error lines in the ``busy`` run. The trace below used the first form. In the trial's copy
of the bench, the sweep's check was changed to expect a ``START`` from edge 5 on. Without that change the run stops 32
cycles after its first error, before the job writes anything. The run used the plusargs of ``busy`` (``+test=busy
+case=mean_tie +seed=6``)::

  busy: START at core edge 5: STATUS 0x00000001, 17 read bursts
  ERROR 86984.073 ns cycle 103307 memory: flow byte 0x41200 written as 32, expected 6a (level 4 pixel x 0 y 0)
  ERROR 86984.073 ns cycle 103307 memory: flow byte 0x41202 written as 0a, expected c2 (level 4 pixel x 0 y 0)
  ERROR 86984.073 ns cycle 103307 memory: flow byte 0x41204 written as 32, expected 6a (level 4 pixel x 1 y 0)

Cause
-----

A trace module, run as a second top beside the bench, printed the sequencer 50 ps after each ``clk`` edge, counting
edges from the rise of ``rst_n``. Values printed after edge N are the ones that edge N+1 samples. The states are
``SEQ_IDLE`` 0, ``SEQ_SIZE`` 1, ``SEQ_TILES`` 2 and ``SEQ_RUN`` 3, and ``level`` 3 is pyramid level 4. The two middle
fields give the configuration registers and the job copy (size, level-1 flow base, seam base)::

  trace edge 4: rst 0 cfg_start 1 start_seen 0 job_begin 1 state 0 level 3 level_start 0 | IMG_SIZE 64x64 FLOW_BASE_1 000f0000 SEAM_BASE 000e0000 | job 256x128 00011500 00001000 | lvl_w 256 lvl_h 128 tiles 8x4
  trace edge 5: rst 0 cfg_start 1 start_seen 1 job_begin 0 state 1 level 3 level_start 0 | IMG_SIZE 64x64 FLOW_BASE_1 000f0000 SEAM_BASE 000e0000 | job 64x64 000f0000 000e0000 | lvl_w 256 lvl_h 128 tiles 8x4
  trace edge 6: rst 0 cfg_start 0 start_seen 1 job_begin 0 state 2 level 3 level_start 0 | IMG_SIZE 64x64 FLOW_BASE_1 000f0000 SEAM_BASE 000e0000 | job 64x64 000f0000 000e0000 | lvl_w 8 lvl_h 8 tiles 8x4
  trace edge 7: rst 0 cfg_start 0 start_seen 0 job_begin 0 state 3 level 3 level_start 1 | IMG_SIZE 64x64 FLOW_BASE_1 000f0000 SEAM_BASE 000e0000 | job 64x64 000f0000 000e0000 | lvl_w 8 lvl_h 8 tiles 1x1

The core's ``rst`` fell after edge 4. Every core unit takes that same ``rst`` from the one synchronizer
``u_rst_sync_core`` (``schorl_ofe.sv``, lines 70 to 76), so no unit was still in reset. At edge 5, ``job_begin`` (line
120) opened ``u_job_gate``, and the job copy (lines 134 to 145) took the configuration registers. ``SEQ_SIZE`` then
sized level 4 through ``u_level_gate`` (lines 225 to 247), and ``SEQ_TILES`` set the tile counts (lines 249 to 254).
Every one of these steps matched the registers. The registers, however, did not hold the case's values. To show that a
running job ignores them, the ``busy`` scenario writes ``IMG_SIZE`` 0x0040_0040, ``FLOW_BASE_1`` 0x000F_0000 and
``SEAM_BASE`` 0x000E_0000 while its first job runs (``test_busy_requests``, lines 899 to 901 of release 1.3's
``schorl_ofe_tb.sv``). It never writes the case back before the sweep's ``START`` (line 919). ``start_at_core_edge``
runs a job that the sweep started to its end (lines 1253 to 1257), and the memory model checks every flow byte against
the case as it is written. The interface description (Job, Requests that meet) requires that a register write while
``BUSY`` is 1 is used by the next job. The trial's job was therefore a 64 x 64 job, whose level 4 is 8 x 8 pixels
instead of 32 x 16 and lies at the same flow address. Its first flow write is the first byte that the memory model
compares.

Release 1.3 loses the ``START`` at edge 5, so its ``busy`` run never starts that job and passes. The fault stays
hidden in the testbench until a sweep ``START`` of the ``busy`` run is taken: such a job is judged against a
configuration that it did not run.

Three runs confirm this:

- The trial's bench copy kept running after errors, stored every written byte (the memory model normally drops a
  byte outside the case's flow fields) and dumped the memory after the job. The reference model, run on the case's
  registers with the three writes applied, gives a 64 x 64 job with a clamp count of 147. All four of the RTL's
  flow fields equal the model's byte for byte, and ``CLAMP_COUNT`` read 147 (the case expects 340). The seam buffer
  differed in 90 bytes. Its contents are scratch (interface description, Memory buffers), and a passing job of the
  case also differs from the model there (352 bytes), so it is not compared.
- With the case's registers written again before the sweep's ``START``, the trial took the ``START`` at edge 5 and
  the run passed.
- On release 1.3 with the sweep's ``START`` moved to edge 6, which the interface allows, and no write-back, the same
  bytes were wrong at the same pixel.

::

  level 4: 8x8 flow at 0x41200, 0 bytes differ from the model
  level 1: 64x64 flow at 0xf0000, 0 bytes differ from the model
  ERROR 86989.967 ns cycle 103314 memory: flow byte 0x41200 written as 32, expected 6a (level 4 pixel x 0 y 0)

.. list-table::
   :header-rows: 1

   * - RTL
     - ``START`` sampled at
     - Registers at the ``START``
     - Result of the ``busy`` run
   * - Trial
     - Edge 5
     - As left by the writes while busy
     - Wrong flow from level 4, pixel (0, 0), BENCH FAIL
   * - Trial
     - Edge 5
     - Case written again
     - 174,080 flow bytes compared, 0 differ, BENCH PASS
   * - Trial, memory kept and dumped
     - Edge 5
     - As left by the writes while busy
     - Levels 4 to 1 equal the model for a 64 x 64 job, ``CLAMP_COUNT`` 147
   * - Release 1.3
     - Edge 5 (locked bench)
     - As left by the writes while busy
     - ``START`` lost, BENCH PASS
   * - Release 1.3
     - Edge 6
     - As left by the writes while busy
     - Same wrong bytes at level 4, pixel (0, 0), BENCH FAIL
   * - Release 1.3
     - Edge 6
     - Case written again
     - 174,080 flow bytes compared, 0 differ, BENCH PASS

Starts that the interface allows
--------------------------------

Because the wrong flow came from the configuration, the question for release 1.3 is whether an allowed ``START`` can
hand the job anything other than the registers as they stand, or find a unit that is not ready. Each case below ran on
release 1.3's unmodified RTL, on a copy of the bench with a scenario added. Every job that was taken ran to its end,
and all of its flow bytes were compared with the case. The back-to-back scenarios reset the core and restore both
random streams before each pass, so that every pass repeats the first job to the same edge. A calibration pass finds
the end of that job, and the later passes place the ``START``'s first sample from two edges before the end to four
after it. An end edge that moved would have failed the pass, and none did.

.. list-table::
   :header-rows: 1

   * - Case
     - What was run
     - Result
   * - (a) ``cfg_rst_n`` alone
     - After a finished job, a one-period configuration reset. The first register write was offered at the fifth
       ``cfg_clk`` edge and was taken at the sixth (checked). All of the case's registers were written again, then
       ``START`` (cases ``small`` and ``sizes``).
     - Not reached. 0 flow bytes differ. The configuration reset reaches only the configuration unit, and
       ``cfg_start`` is cleared at the same ``cfg_clk`` edge as the registers. The core copies the job one ``clk``
       edge after a ``cfg_clk`` edge, at which no register changes, so it cannot take a half-reset copy.
   * - (b) ``rst_n`` in mid-job, ``START`` at the first allowed edge
     - Run ``core_reset`` with the sweep order 1, 2, 3, 4, 7, 8, 6. The reset for edge 6 cut the edge-8 job, which had
       issued at least 19 read bursts, with the memory side reset too. The edge-6 job ran to its end.
     - Not reached. ``START`` taken at edge 6, 37,268 flow bytes compared, 0 differ. The registers are kept
       through ``rst_n``, and every core unit leaves reset at edge 4 on the same ``rst``. The trial RTL took a
       ``START`` at edge 5 after the same mid-job reset, also with 0 bytes different.
   * - (c) Back to back after ``DONE``
     - 8 runs (``small`` and ``sizes``, seeds 21 to 23, read round trips of 1, 24, 25 and 27 cycles), 48 passes.
     - Not reached. A ``START`` first sampled at the end edge or before it is ignored (``BUSY`` is still 1 there).
       From the next edge on it is taken (27 jobs, first samples 1 to 4 edges after the end), and every job
       compared with 0 bytes different.
   * - (c) Back to back after ``STOP``
     - 3 runs of ``sizes`` (seeds 21 to 23), ``STOP`` with a write burst half sent, 18 passes.
     - Not reached. The ``START`` is ignored up to the drain's end edge and taken from the next edge
       (10 jobs), with 0 bytes different.
   * - (c) Back to back after a read error
     - 4 runs (``small`` with the error at burst 100, ``sizes`` at burst 300), 24 passes.
     - Not reached. The ``START`` is ignored up to the drain's end edge and taken from the next edge
       (15 jobs), with 0 bytes different.

No case reaches the wrong state, so no RTL change is needed. The configuration that a job runs with is always the
registers as they stand at its ``START``. This is the state that the ``busy`` scenario gets wrong, and the interface
defines it for all three cases. After ``cfg_rst_n`` the registers hold their reset values, which are not a supported
image size. Through ``rst_n`` and between jobs they keep whatever was last written, including writes made while
``BUSY`` was 1. The ``busy`` scenario should therefore write the case's registers again (one call of ``program_case``
before ``start_at_core_edge(5, 1)``) before the sweep's ``START`` can be taken. In release 1.3 this changes nothing,
because that ``START`` is lost.

Not run
-------

The scenarios above ran on copies of the locked testbench in a build folder and are not kept in the repository. None
of the cases failed, so no test was added. The sign-off's own bench run and gate-level simulation were not run,
because no design file changed. The following were not tried:

- ``START`` as the first write after ``cfg_rst_n`` with the registers at their reset values (image size 0, which
  the interface does not support)
- a ``START`` written as ``cfg_rst_n`` falls (the interface drops that write)
- ``STOP`` in ``SEQ_SIZE`` or ``SEQ_TILES`` followed at once by ``START``
- a write error instead of a read error in the back-to-back sweep
- even offsets after a read error on ``small``, and odd offsets after a finished job on ``small`` with a read round
  trip of 24 to 27 cycles (each parity was covered by the other runs of that case)

Two first attempts of the ``STOP`` sweep on ``small`` did not set up: that case never had a write burst half sent
during read traffic. They were run again on ``sizes``.
